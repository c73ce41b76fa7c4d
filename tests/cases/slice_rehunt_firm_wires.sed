# rtl/slice/frame_sync.sv
# +test=faults_late +seed=4 +ppm=-250
# source eco2
s/assign doubtful = used \& ~firm;/assign doubtful = used \& firm;/
