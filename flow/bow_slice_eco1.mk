# The functional ECO builds the partition's patched synthesis with the released settings, and starts its layout
# from the released final database.
FLOW_SDC := constraints/bow_slice.func.sdc
FUNC_ECO_START := build/bow_slice/6_final.odb
FUNC_ECO_NETLIST := build/bow_slice/1_synth.v
# The ECO rounds route again only the nets that their repairs touched.
ECO_REROUTE := incremental
# The ECO rounds repair with a session of their own, which keeps every released cell in place.
FUNC_ECO_REPAIR := flow/scripts/func_eco_repair.tcl
# Setup margin in ps for sizing and buffering the new cones on placement parasitics before they are routed.
# With 40 ps the repair reached released paths and stopped with RSZ-3006 on a net that it must not touch.
FUNC_ECO_SETUP_MARGIN := 20
FUNC_ECO_EXTRACT := flow/scripts/func_eco_extract.tcl
