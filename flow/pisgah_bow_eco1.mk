# The top around the partition's functional ECO keeps its own released database, and takes the ECO'd
# partition's timing views, GDS and hand-off Liberty.
PARTITION_VIEWS := build/bow_slice_eco1/views
PARTITION_LEF := $(PARTITION_VIEWS)/bow_slice.lef
FLOW_EXTRA_LEFS := $(MACRO_LEFS) $(PARTITION_LEF)
FLOW_EXTRA_LIBS_SS := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_SS.lib
FLOW_EXTRA_LIBS_TT := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_TT.lib
FLOW_EXTRA_LIBS_FF := $(MACRO_LIBS) $(PARTITION_VIEWS)/bow_slice_FF.lib
FLOW_EXTRA_GDS = build/bow_slice_eco1/6_final.gds
PARTITION_HANDOFF := build/bow_slice_eco1/handoff
FLOW_SDC := constraints/pisgah_bow.func.sdc
FUNC_ECO_KEEP := build/pisgah_bow/6_3_eco.odb
FUNC_ECO_KEEP_SYNTH := build/pisgah_bow/1_synth.v
FUNC_ECO_RELEASE_LEF := build/bow_slice/views/bow_slice.lef
# Its placement is the release's.
FLOORPLAN_CHECK_DB = build/pisgah_bow/4_place.odb
