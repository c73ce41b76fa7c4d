include = "signoff/pisgah_bow.limits.toml"
design = "designs/pisgah_bow.json"

[files]
synth = "build/pisgah_bow/1_synth.v"
odb = "build/pisgah_bow/6_final.odb"
gds = "build/pisgah_bow/6_final.gds"

# TEST CLOCK BRANCHES
# In shift mode the scan clock passes each functional clock mux into that clock's tree, and the shift SDC
# names each branch at its mux so that the ports count from their own trees. Their limits are clk_test's.
[[timing.clock]]
name = "clk_test_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[mode]]
name = "func"
sdc = ["constraints/pisgah_bow.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pisgah_bow.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "bow_slice"
lef = "build/bow_slice/views/bow_slice.lef"
lib = { slow = "build/bow_slice/views/bow_slice_SS.lib", typical = "build/bow_slice/views/bow_slice_TT.lib", fast = "build/bow_slice/views/bow_slice_FF.lib" }

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.5]

# In shift mode the functional ports keep their functional budgets against clk_test.
[[timing.port]]
name = "slc*_data*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "ln*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "st_*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the functional ones after synthesis and the chains are stitched after placement"

# MUTANTS
# The partition is a hardened block with its own bench, and its modules are mutated in its own sign-off
# run (signoff/bow_slice.toml). Here they are simulated as written, so that the top's draw falls on the
# top's own logic.
[[mutants.keep]]
module = "bow_slice"
reason = "hardened partition with its own bench, mutated in its own sign-off run"
