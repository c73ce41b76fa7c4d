+test=lags +seed=2 +ppm=-300
