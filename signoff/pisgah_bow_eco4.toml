include = "signoff/pisgah_bow.limits.toml"
design = "designs/pisgah_bow_eco4.json"

# The top of release 1.7: the routed top of release 1.4 kept around the partition laid out again with eco4,
# repaired with its timing views, with the clock trim that brings every scheduled sink within its offset.
[files]
synth = "build/pisgah_bow_eco4/1_synth.v"
odb = "build/pisgah_bow_eco4/6_final.odb"
gds = "build/pisgah_bow_eco4/6_final.gds"

[frozen]
start = "build/pisgah_bow_spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's function is unchanged and the chip floorplan uses its pins and outline; only the clock trim of its scheduled sinks moves or adds clock buffers"

# OUTLINE
# Release 1.3's die (92.556 x 420.660 um), so that a chip floorplan built on its abstract takes this one.
[[goal]]
figure = "die_area_um2"
min = 38934.5
max = 38934.7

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
lef = "build/bow_slice_eco4/views/bow_slice.lef"
lib = { slow = "build/bow_slice_eco4/views/bow_slice_SS.lib", typical = "build/bow_slice_eco4/views/bow_slice_TT.lib", fast = "build/bow_slice_eco4/views/bow_slice_FF.lib" }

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

# Each partition's scan_in[1] is fed by the lead-in through the top's slice input registers, stitched after
# placement. The partition reads scan_in only while scan_en is 1, so the functional comparison holds the pin.
[[inserted]]
hold = { "u_slice*/scan_in[1]" = 0 }
stage = "layout"
reason = "scan lead-in from the slice input registers into each partition's chain, stitched after placement in place of the scan_in port"

# CLOCK CROSSINGS
# Test mode passes the reset ports around their synchronizers, so the reset entries name the functional mode.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ser_n"]
to = ["u_core_reset_sync.stage", "u_ser_reset_sync.stage"]
reason = "reset ports into their three-flop reset synchronizers, asserted asynchronously and released on the domain's own clock"

# The partitions synchronize their own resets, and their runs check those synchronizers as reset crossings.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_slc*_n"]
to = ["u_slice*.rst_core_n", "u_slice*.rst_slc_n"]
reason = "reset ports taken straight to the partitions' reset pins, each of which leads in functional mode only to the partition's own three-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_ctrl.write_gray", "u_fifo_ctrl.write_count[7]", "u_fifo_ctrl.sent_gray", "u_fifo_ctrl.sent_count[7]"]
reason = "shared write position and sent count of the eight lane FIFOs in an 8-bit Gray code, whose top bit synthesis shares with the binary count. A clear moves a position only while the other side is frozen, and that side resumes only once it has synchronized the cleared value."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_ctrl.flush_request", "u_fifo_ctrl.write_ack", "u_fifo_ctrl.read_hold"]
reason = "levels of the reset handshake between the FIFOs' write and read sides, each held until the other side has answered"

[[crossing]]
scheme = "static"
from = [
  "u_slice*.sts_rdata[19]", "u_slice*.sts_rdata[20]", "u_slice*.sts_rdata[21]", "u_slice*.sts_rdata[22]", "u_slice*.sts_rdata[23]",
  "u_slice*.sts_rdata[24]", "u_slice*.sts_rdata[25]", "u_slice*.sts_rdata[26]", "u_slice*.sts_rdata[27]", "u_slice*.sts_rdata[28]",
  "u_slice*.sts_rdata[29]", "u_slice*.sts_rdata[30]", "u_slice*.sts_rdata[31]",
]
to = ["u_status.st_data"]
reason = "reserved partition status bits 31:19, tied to 0 inside the partition, so its timing view gives them no clock"

# MUTANTS
# The partition is a hardened block with its own bench, and its modules are mutated in its own sign-off
# run (signoff/bow_slice.toml). Here they are simulated as written, so that the top's draw falls on the
# top's own logic.
[[mutants.keep]]
module = "bow_slice"
reason = "hardened partition with its own bench, mutated in its own sign-off run"
