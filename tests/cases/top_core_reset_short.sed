# tb/pisgah_bow_tb.sv
# +test=core_reset_phase
s/localparam real SWEEP_CORE_NS = 10.0;/localparam real SWEEP_CORE_NS = 1.5;/
