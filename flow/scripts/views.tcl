set db $::env(BUILD)/$::env(VIEWS_STAGE).odb
source flow/scripts/load.tcl
set views $::env(BUILD)/views
set top $::env(DESIGN_TOP)

# SDC WITHOUT DRIVING CELLS
# write_timing_model would count the clock port's driving cell into every arc, so the views are
# written from a copy of the SDC without set_driving_cell.
set source [open $::env(FLOW_SDC) r]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set copy [open $views/$top.views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
# The routed level is read with its extracted parasitics and its tree. CI writes views of the placed
# level, with ideal clocks and estimated wires, for the top's early run.
if {$::env(VIEWS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $views/$top.views.sdc
  read_spef $::env(VIEWS_SPEF)
} else {
  read_sdc $views/$top.views.sdc
  estimate_parasitics -placement
}

# TIMING MODEL OF THIS CORNER
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.tmp.lef
}
