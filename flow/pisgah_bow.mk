# PARTITION AND MACRO VIEWS
# The partition's abstract and timing views come from its own run. Until its abstract exists, an outline of
# the plan's estimate (52 x 104 um, pins on the sides that the plan gives) stands in.
PARTITION_VIEWS := build/bow_slice/views
PARTITION_ESTIMATE := $(BUILD)/bow_slice_estimate.lef
PARTITION_LEF := $(firstword $(wildcard $(PARTITION_VIEWS)/bow_slice.lef) $(PARTITION_ESTIMATE))
MACRO_LEFS := $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS := $(KIT_LIB_SOURCE)/fakeregfile_64x64.lib $(KIT_LIB_SOURCE)/fakeregfile_128x64.lib
FLOW_EXTRA_LEFS := $(MACRO_LEFS) $(PARTITION_LEF)
FLOW_EXTRA_LIBS_SS := $(MACRO_LIBS) $(wildcard $(PARTITION_VIEWS)/bow_slice_SS.lib)
FLOW_EXTRA_LIBS_TT := $(MACRO_LIBS) $(wildcard $(PARTITION_VIEWS)/bow_slice_TT.lib)
FLOW_EXTRA_LIBS_FF := $(MACRO_LIBS) $(wildcard $(PARTITION_VIEWS)/bow_slice_FF.lib)

# Only the base top uses the estimate. A variant names its partition's views in its own settings, and an estimate
# left in its build folder would be read with the DEF when the GDS is written.
ifeq ($(PARTITION_LEF)$(REVISION)$(SPARES)$(LEVEL_OUTLINE)$(FUNC_ECO),$(PARTITION_ESTIMATE))
$(shell mkdir -p $(BUILD) && $(PYTHON) flow/py/estimate_lef_pisgah_bow.py $(PARTITION_ESTIMATE))
endif

# SYNTHESIS
# The partition is hardened on its own, so the top keeps it as a black box.
SYNTH_CLOCK_PERIOD_PS := 833
SYNTH_ABC_DRIVER = BUFx2_ASAP7_75t_$(KIT_VT_TAG)
SYNTH_ABC_LOAD_FF := 3.9
SYNTH_BLACKBOXES := bow_slice
SYNTH_KEEP_UNITS := 1
SYNTH_PARAMETERS :=
SYNTH_EXTRA_LIBS := $(MACRO_LIBS)
SYNTH_EXTRA_FILES :=

# FLOORPLAN
# The die is derived from the partition outline and the bands east of it in floorplan_pisgah_bow.tcl.
# West strip: rows for the port buffers and slice clock muxes, wide enough for the stock tap insertion.
# Halo: a keep-out around every partition and macro, no narrower than the tap insertion's own row cut (2 um).
# Channel: between stacked partitions, their two halos. Nothing of the top's crosses a band at its west end.
# Encoder segment: rows between the deskew and FIFO macro columns of each band.
# South strip: rows for the configuration decode and status under slice 0.
FLOORPLAN_CORE_MARGIN := 1.08
FLOORPLAN_HALO := 2.16
FLOORPLAN_WEST_STRIP := 14.04
FLOORPLAN_CHANNEL := 4.32
FLOORPLAN_ENCODER_SEGMENT := 14.04
FLOORPLAN_SOUTH_STRIP := 12.96
FLOORPLAN_STATUS_BOX := south
FLOORPLAN_NORTH_STRIP := 2.16
FLOORPLAN_PIN_LAYER := M4
FLOORPLAN_SOUTH_PIN_LAYER := M5
# Registers placed by script: the read-pointer copies beside each band's raddr_in pins, the deskew control
# beside clk_core, configuration and status in the south strip east of the partitions.
FLOORPLAN_POINTER_WIDTH := 7.56
FLOORPLAN_POINTER_HEIGHT := 8.1
FLOORPLAN_CONTROL_HEIGHT := 10.8
FLOORPLAN_EXTRA_FILES := flow/py/pins.py $(PARTITION_LEF) flow/scripts/floorplan_pisgah_bow_registers.tcl
# The floorplan check reads the legal placement, because global placement leaves cells over the halos.
FLOORPLAN_CHECK_DB = $(BUILD)/4_place.odb

# SCAN
# Four chains of the top's own on scan_in[19:16] and scan_out[19:16]. The partitions' chains pass through.
SCAN_IN := scan_in
SCAN_OUT := scan_out
SCAN_ENABLE := scan_en
SCAN_BITS := 16 17 18 19
# The clock of each chain, as the SDC times its scan ports.
SCAN_BIT_DOMAINS := 16=clk_core 17=clk_core 18=clk_core 19=clk_ser
SCAN_SYNC_FIRST := *.meta*
SCAN_CLOCK_PINS := CLK A A1
# One boustrophedon over the die, cut into the chains.
SCAN_ORDER := snake
# The slice input registers lead into each partition's first clk_slc chain, so that no chain leaves
# its clock domain.
SCAN_LEAD_IN := clk_slc0=u_slice0/scan_in[1] clk_slc1=u_slice1/scan_in[1] clk_slc2=u_slice2/scan_in[1] \
  clk_slc3=u_slice3/scan_in[1]
SCAN_PARTITION_REPORT := build/bow_slice/reports/scan_chains.txt
SCAN_PARTITION_DOMAIN := clk_slc

# POWER GRID
# Straps on M5 and M6 over the top's rows, M7 straps over everything, joined to the partitions' M6 pins.
PDN_PIN_LAYER := M7
PDN_STRAP_PITCH := 5.4
PDN_TOP_WIDTH := 0.544
PDN_TOP_PITCH := 10.8
PDN_TOP_OFFSET := 2.7
PDN_FEED_PITCH := 21.6

# PLACEMENT
PLACE_DENSITY := 0.60
PLACE_TIMING_DRIVEN := 1
PLACE_ROUTABILITY_DRIVEN := 1
PLACE_OCV_DERATE := 0.05
PLACE_TIE_SEPARATION := 0

# REPEATERS
# Nets on the partitions' east pins that span more than REPEATER_SPAN get a repeater in every band that
# they pass (flow/scripts/place_pisgah_bow.tcl).
REPEATER_SPAN := 60
REPEATER_CELL := BUFx12f_ASAP7_75t_R

# ROUTING
ROUTE_TOP_LAYER := M7

# GDS
# The partitions' own GDS, and no layout for the kit's fake register files.
FLOW_EXTRA_GDS = build/bow_slice/6_final.gds
FINAL_GDS_ALLOW_EMPTY := fake.*

# CLOCK TREE
# The clk_ser sinks stand in a narrow column along the FIFO macros, which the builder's clustering cut into
# leaves of up to 230 um. They are grouped into leaves of the tree's leaf cell by band before the tree.
# After the tree, clk_core leaves longer than the cluster diameter are split, and each slice clock's register
# branch is delayed to the partition's insertion (flow/scripts/cts_pisgah_bow.tcl).
CTS_OWN_LEAF_NETS := ser_clock
CTS_LEAF_BUFFER := BUFx8_ASAP7_75t_L
# Each partition's clk_core pin gets a leaf buffer of its own beside it, so that the tree's long nets to the
# partitions are routed on the clock layers.
CTS_PARTITION_CLOCK_PINS := clk_core
# Useful skew on the groups that the specification names, built after the tree (flow/pisgah_bow.skew.csv).
CTS_SKEW_SCHEDULE := flow/pisgah_bow.skew.csv

# HOLD REPAIR
# Every register-file input needs the macros' 50 ps of hold from a register on the same tree. The kit's
# delay cells give that in one or two cells, where BUFx2 takes four, and the top's repair may grow the
# buffer count further than the default share of the cells.
CTS_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
CTS_HOLD_BUFFER_PERCENT := 40
# Their inputs get delay cells on their own branches before the generic repair (flow/scripts/load_hold.tcl).
CTS_HOLD_LOAD_MASTERS := fakeregfile_64x64 fakeregfile_128x64

# ECO
# The top's reroute after the ECO moved setup by up to 30 ps on the cross-band paths, so its functional round
# repairs setup with more margin than the partition's.
ECO_SETUP_MARGIN := 15

# CLOCK TRIM
# The tree's clk_core leaves are trimmed on each ECO round's extracted parasitics, after its repairs
# (flow/scripts/eco_clock.tcl): every sink, less its scheduled target, into a window of 46 ps under the
# latest register leaf or partition pin, against the specification's 60 ps for the top's share of clk_core
# skew, and no sink later than 340 ps, against its 350 ps of insertion.
ECO_MODES := func shift clock
ECO_CLOCK_TRIM_CLOCK := clk_core
ECO_CLOCK_WINDOW := 46
ECO_CLOCK_INSERTION_LIMIT := 340
ECO_CLOCK_TRIM_MASTERS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
ECO_CLOCK_PARTITION_REPORT := build/bow_slice/reports/clock_SS.txt
# A leaf that also drives one of the builder's dummy loads is taken for a branch and left as it is.
ECO_CLOCK_DUMMY_LOADS := branch

# ECO MISSES
# The top goes on to its final stage when the ECO's last round leaves a miss, so that the release is built
# from the best routed database and sign-off reports what is left.
FLOW_ECO_MISSES := continue

# HAND-OFF
# The top's hand-off SDCs are read back with the register files' Liberty and the partition's hand-off Liberty.
PARTITION_HANDOFF := build/bow_slice/handoff
HANDOFF_EXTRA_LIBS_SS = $(MACRO_LIBS) $(PARTITION_HANDOFF)/bow_slice_SS.lib
HANDOFF_EXTRA_LIBS_FF = $(MACRO_LIBS) $(PARTITION_HANDOFF)/bow_slice_FF.lib

# THREADS
FLOW_THREADS ?= 4
