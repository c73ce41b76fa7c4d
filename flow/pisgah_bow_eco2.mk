# Release 1.5: the top of release 1.4 kept as it is around the partition's metal fix, with that partition's
# timing views, GDS and hand-off. Its own synthesis of the patched copy must equal release 1.4's.
include flow/pisgah_bow_spares.mk

# PARTITION
PARTITION_SUFFIX := _eco2
PARTITION_SETTINGS := METAL_ECO=eco2 SPARES=1 FUNC_ECO= TOP_OUTLINE=
PARTITION_VIEWS := build/bow_slice_eco2/views
PARTITION_LEF := $(PARTITION_VIEWS)/bow_slice.lef
FLOW_EXTRA_LEFS := $(MACRO_LEFS) $(PARTITION_LEF)
FLOW_EXTRA_LIBS_SS := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_SS.lib
FLOW_EXTRA_LIBS_TT := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_TT.lib
FLOW_EXTRA_LIBS_FF := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_FF.lib
FLOW_EXTRA_GDS = build/bow_slice_eco2/6_final.gds
PARTITION_HANDOFF := build/bow_slice_eco2/handoff

# LEVEL KEPT
FUNC_ECO_KEEP := build/pisgah_bow_spares/6_3_eco.odb
FUNC_ECO_KEEP_SYNTH := build/pisgah_bow_spares/1_synth.v
FUNC_ECO_RELEASE_LEF := build/bow_slice_spares/views/bow_slice.lef
FLOORPLAN_CHECK_DB = build/pisgah_bow_spares/4_place.odb
