# PARTITION
# The compact top is built around the partition's functional ECO, from the released top synthesis.
PARTITION_SUFFIX := _eco1
PARTITION_SETTINGS := FUNC_ECO=eco1 TOP_OUTLINE=
PARTITION_VIEWS := build/bow_slice_eco1/views
PARTITION_LEF := $(PARTITION_VIEWS)/bow_slice.lef
FLOW_EXTRA_LEFS := $(MACRO_LEFS) $(PARTITION_LEF)
FLOW_EXTRA_LIBS_SS := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_SS.lib
FLOW_EXTRA_LIBS_TT := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_TT.lib
FLOW_EXTRA_LIBS_FF := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_FF.lib
FLOW_EXTRA_GDS = build/bow_slice_eco1/6_final.gds
FLOW_SDC := constraints/pisgah_bow.func.sdc
SYNTH_RELEASED := build/pisgah_bow/1_synth.v

# FLOORPLAN
# Strips sized by their content (specification, Floorplan). The west strip holds the slice input registers,
# their port and hold buffers and the slice clock muxes in about a third of its rows. The tap insertion's own
# end caps, which are tap cells, stand at both ends of each of its rows. The south strip is as narrow as the
# north strip, and configuration and status move into slice 0's band under its FIFO pair. The encoder segment
# keeps room for the pointer copies' boxes (7.56 um) and fills to about a third.
FLOORPLAN_WEST_STRIP := 3.24
FLOORPLAN_SOUTH_STRIP := 2.16
FLOORPLAN_ENCODER_SEGMENT := 10.8
FLOORPLAN_STATUS_BOX := band
FLOORPLAN_EXTRA_FILES := flow/py/pins.py $(PARTITION_LEF) flow/scripts/floorplan_pisgah_bow_registers.tcl

# CLOCK TREE
CTS_SKEW_SCHEDULE := flow/pisgah_bow_compact.skew.csv
ECO_CLOCK_PARTITION_REPORT := build/bow_slice_eco1/reports/clock_SS.txt
# A leaf that also drives one of the builder's dummy loads is trimmed like any other. Taken for a branch, such a
# leaf (clknet_leaf_89, 20 registers) stayed at 271 ps, 36 ps under the window, and the top's clk_core skew
# came to 83.9 ps at SS.
ECO_CLOCK_DUMMY_LOADS := load

# HAND-OFF
PARTITION_HANDOFF := build/bow_slice_eco1/handoff
