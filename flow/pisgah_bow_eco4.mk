# Release 1.7: the routed top of release 1.4, which releases 1.5 and 1.6 kept too, around the partition laid out
# again with eco4. Its own synthesis of the patched copy must equal release 1.4's, and the partition's abstract
# the released one.
# The ECO rounds then repair it with the new partition's timing views and trim its clock tree, with every
# scheduled pin judged at SS and FF.
include flow/pisgah_bow_spares.mk

# PARTITION
PARTITION_SUFFIX := _eco4
PARTITION_SETTINGS := REVISION=eco4 METAL_ECO= SPARES= FUNC_ECO= TOP_OUTLINE=
PARTITION_VIEWS := build/bow_slice_eco4/views
PARTITION_LEF := $(PARTITION_VIEWS)/bow_slice.lef
FLOW_EXTRA_LEFS := $(MACRO_LEFS) $(PARTITION_LEF)
FLOW_EXTRA_LIBS_SS := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_SS.lib
FLOW_EXTRA_LIBS_TT := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_TT.lib
FLOW_EXTRA_LIBS_FF := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_FF.lib
FLOW_EXTRA_GDS = build/bow_slice_eco4/6_final.gds
PARTITION_HANDOFF := build/bow_slice_eco4/handoff

# LEVEL KEPT, WITH ECO ROUNDS
# Release 1.4's routed top before fill stands in for routing (flow/func_eco_top.mk). Its placement is release
# 1.4's, which the floorplan check reads.
KEEP_ROUTED := build/pisgah_bow_spares/6_3_eco.odb
KEEP_ROUTED_SYNTH := build/pisgah_bow_spares/1_synth.v
KEEP_ROUTED_LEF := build/bow_slice_spares/views/bow_slice.lef
FLOORPLAN_CHECK_DB = build/pisgah_bow_spares/4_place.odb

# ECO
# The trim reads the new partition's clock figures, and brings every scheduled pin within ECO_CLOCK_OFFSET_AIM
# ps of its target at SS and at FF, with the project's clock figures checking each round at both corners
# (specification, Clock trim on the routed top).
ECO_CLOCK_PARTITION_REPORT := build/bow_slice_eco4/reports/clock_SS.txt
ECO_CLOCK_OFFSET_CORNERS := SS FF
ECO_CLOCK_OFFSET_AIM := 5
ECO_ROUNDS := 3
