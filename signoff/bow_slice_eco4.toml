include = "signoff/bow_slice.limits.toml"
design = "designs/bow_slice_eco4.json"

# The partition of release 1.7: laid out again from synthesis of the patched copy with eco4, with the settings
# and spare cells of release 1.4's base revision, on the same outline, pins and pin order.
[files]
synth = "build/bow_slice_eco4/1_synth.v"
odb = "build/bow_slice_eco4/6_final.odb"
gds = "build/bow_slice_eco4/6_final.gds"

[frozen]
start = "build/bow_slice_spares/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition of release 1.4 laid out again, whose abstract releases 1.5 and 1.6 kept byte for byte: its ports, pins, pin order and outline stay as the top uses them, so that the top keeps its routed database"

[[mode]]
name = "func"
sdc = ["constraints/bow_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bow_slice.shift.sdc"]

# OUTLINE
# Release 1.3's die (48.816 x 97.632 um) from below as well; the locked limit holds it from above.
[[goal]]
figure = "die_area_um2"
min = 4765.9

# SETUP MARGIN
# The release's own goal: the margin that the functional ECO of release 1.2 spent comes back, at least 10 ps
# at SS in both modes.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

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
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the functional ones after synthesis and the chains are stitched after placement"

# CLOCK CROSSINGS
# Test mode passes the reset ports around their synchronizers, so the reset entries name the functional mode.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_slc_n", "rst_core_n"]
to = ["u_slc_reset.stage", "u_core_reset.stage"]
reason = "reset ports into their three-flop reset synchronizers, asserted asynchronously and released on the domain's own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_slc_reset.stage[2]", "u_core_reset.stage[2]"]
reason = "each side's synchronized reset enters the other domain through the two-flop synchronizer in crossing_flush, which stops that side and later flushes its crossing registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray", "u_buffer.read_gray"]
reason = "elastic-buffer write and read positions in the middle codes of the 5-bit reflected Gray code, so that every step and the wrap change one bit. A reset flush moves a position only once the peer side has stopped, and both sides restart from the same first code."

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.u_receive.acknowledge"]
reason = "request and acknowledge toggles of the configuration transfer. A new request is launched only once the last acknowledge has been synchronized."

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_receive.result_toggle", "u_config.u_receive.empty_toggle"]
reason = "toggles that announce a training result, or the slice side's answer after a reset, which the core side detects as a change after the synchronizer. Successive changes are a training or a reset apart."

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_*_event.toggle"]
reason = "CRC, sequence, lock-loss and overflow events carried as toggles and counted by an edge detector after the synchronizer. Events of one kind are at least two clk_slc cycles apart, so no change is missed."

[[crossing]]
scheme = "synchroniser"
from = ["u_frame.frame_lock", "g_wire[*].u_align.locked", "u_config.u_receive.prbs_errors"]
reason = "frame lock, per-wire lock and sticky live-check flags read as status levels. Every bit is a flag of its own, so the bits of one register need not change in the same core cycle."

[[crossing]]
scheme = "qualified"
from = ["u_config.bundle"]
reason = "configuration bundle, loaded with the request toggle and held until the acknowledge returns. The slice side takes it only on a change of the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_config.u_receive.result_failed"]
to = ["u_config.failed_wires"]
reason = "failed-wire flags of a training, loaded with the result toggle and held until its next change. The core side takes them only on a change of the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_buffer.entry"]
to = ["u_buffer.eb_data", "u_buffer.eb_marker"]
reason = "elastic-buffer entries, written on the clk_slc edge that moves the Gray write position past them. The read side selects and loads an entry only once the synchronized write position shows it written."

# RESERVED REGISTER BITS
[[allow]]
what = "constant_output"
names = [
  "sts_rdata[19]", "sts_rdata[20]", "sts_rdata[21]", "sts_rdata[22]", "sts_rdata[23]", "sts_rdata[24]", "sts_rdata[25]",
  "sts_rdata[26]", "sts_rdata[27]", "sts_rdata[28]", "sts_rdata[29]", "sts_rdata[30]", "sts_rdata[31]",
]
reason = "no partition register is wider than 19 bits (FAILED, PRBS_ERRORS and WIRE_LOCK), so status bits 31:19 always read 0 (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
  "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
  "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the writable fields are CONTROL bits 3:0 and MAP bits 4:0, so write data bits 31:5 are not stored (doc/interface.rst, Registers)"
