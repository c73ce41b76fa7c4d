+test=lags +seed=2 +ppm=-300
+test=resets +seed=11 +ppm=280 +verilator+rand+reset+2 +verilator+seed+11
+test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
