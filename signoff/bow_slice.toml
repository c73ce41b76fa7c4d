include = "signoff/bow_slice.limits.toml"
design = "designs/bow_slice.json"

[files]
synth = "build/bow_slice/1_synth.v"
odb = "build/bow_slice/6_final.odb"
gds = "build/bow_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bow_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bow_slice.shift.sdc"]

# TEST CLOCK ON THE CORE PORT
# In shift mode the scan clock reaches clk_core through the top's clk_core branch, and the shift SDC names
# that copy apart so that the clk_core ports count from their own tree. Its limits are clk_test's.
[[timing.clock]]
name = "clk_test_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# PORT BUDGETS
# Derived from the top's budgets and its placed paths to and from the partition (constraints/bow_slice.func.sdc).
[[timing.port]]
name = "sl_data*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "eb_*"
output_ns = [-0.045, 0.12]
load_ff = 10

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.75]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.75]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the functional ones after synthesis and the chains are stitched after placement"

# OUTLINE
# The partition's die at RTL freeze, 48.816 x 97.632 um (doc/specification.rst, RTL freeze and outlines).
[[goal]]
figure = "die_area_um2"
max = 4766.1
