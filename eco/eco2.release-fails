+test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
