read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(FLOW_EXTRA_LEFS)] {
  read_lef $lef
}
source flow/scripts/load.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN_TOP)

write_db $::env(BUILD)/2_1_link.odb
