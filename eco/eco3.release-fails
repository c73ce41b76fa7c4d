+test=lags +seed=2 +ppm=-300
+test=faults_early +seed=3 +ppm=120
+test=faults_late +seed=4 +ppm=-250
+test=sweeps +seed=8 +ppm=200 +phase_ps=5
