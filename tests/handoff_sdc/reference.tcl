define_corners {*}$::env(HANDOFF_CORNERS)
foreach scene $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_$scene) {
    read_liberty -corner $scene $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(CASE_REFERENCE_SDC)

set corners $::env(HANDOFF_CORNERS)
set figures_file $::env(HANDOFF_CHECK_REFERENCE)
source flow/scripts/handoff_sdc_figures.tcl
