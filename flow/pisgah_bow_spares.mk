# The base revision of release 1.4: the compact top of release 1.3 laid out again around the partition of the
# same revision, with spare cells placed after global placement.
include flow/pisgah_bow_compact.mk

# PARTITION
PARTITION_SUFFIX := _spares
PARTITION_SETTINGS := SPARES=1 FUNC_ECO= TOP_OUTLINE=
PARTITION_VIEWS := build/bow_slice_spares/views
PARTITION_LEF := $(PARTITION_VIEWS)/bow_slice.lef
FLOW_EXTRA_LEFS := $(MACRO_LEFS) $(PARTITION_LEF)
FLOW_EXTRA_LIBS_SS := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_SS.lib
FLOW_EXTRA_LIBS_TT := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_TT.lib
FLOW_EXTRA_LIBS_FF := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_FF.lib
FLOW_EXTRA_GDS = build/bow_slice_spares/6_final.gds
FLOORPLAN_EXTRA_FILES := flow/py/pins.py $(PARTITION_LEF) flow/scripts/floorplan_pisgah_bow_registers.tcl
PARTITION_HANDOFF := build/bow_slice_spares/handoff
# The partition's own chain report gives the clock of each chain that a lead-in joins.
SCAN_PARTITION_REPORT := build/bow_slice_spares/reports/scan_chains.txt
# The top's RTL is release 1.2's, whose synthesis release 1.3 used. A release run builds no earlier release,
# so the synthesis is not compared with a released netlist here.
SYNTH_RELEASED :=

# CLOCK TREE
CTS_SKEW_SCHEDULE := flow/pisgah_bow_spares.skew.csv
ECO_CLOCK_PARTITION_REPORT := build/bow_slice_spares/reports/clock_SS.txt

# SPARE CELLS
# The same group as the partition's (specification, Floorplan, Spare cells), in each region that holds the
# top's logic: the west strip, each band's encoder segment, under and over each FIFO pair, the deskew
# control between slices 1 and 2, and the configuration and status box. Each group's two flip-flops take the two clocks of most registers around it.
SPARES_CELL_SUFFIX = _ASAP7_75t_$(KIT_VT_TAG)
SPARES_KINDS := INVx1:3 NAND2x1:2 NOR2x1:2 NAND3x1:2 NOR3x1:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 XOR2x2:1 XNOR2x2:1 \
  AO22x1:1 BUFx2:1 BUFx4:1 TIEHIx1:1 TIELOx1:1
SPARES_FLOPS := SDFHx1:local SDFHx1:local
SPARES_TIE_LO := TIELOx1
SPARES_TIE_HI := TIEHIx1
SPARES_REGIONS := west:3 encoder:4 fifo:2 control:1 status:2
SPARES_GROUP_WIDTH := 4.32
SPARES_REACH_UM := 22
SPARES_SYNCHRONIZERS := u_core_reset_sync u_ser_reset_sync

# ECO
# The clock trim counts a lifted leaf's wire on the sinks' side of its added buffer only, the design repair
# keeps the delay cells that hold repair may use off long wires and repairs slew with a margin, so that the
# first round's reroute leaves no timing miss (specification, Clock trim on the routed top).
ECO_CLOCK_BUFFER_WIRE := sinks
ECO_SLEW_MARGIN := 30
ECO_DESIGN_DONT_USE := $(CTS_HOLD_CELLS)
# The register-file inputs that the partitions drive get 20 ps of hold margin in the repair, because the reroute
# moves a partition's clk_core pin with its trunk's coupling, and flat timing reads such paths about 5 ps worse
# than the partition's views.
ECO_LOAD_HOLD_MARGIN := 20
# The round's reroute can move clock sinks past the trim's window (clk_core skew 67.6 ps at SS after one round
# of the second release run), so each round is also checked by the project's clock figures at SS, and a miss
# starts the next round, whose trim works on the rerouted extraction.
ECO_CHECK_CLOCK := 1
