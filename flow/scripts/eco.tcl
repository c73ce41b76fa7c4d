# One session a mode: functional setup and hold first, then the chains' hold in the shift SDC.
set mode $::env(ECO_MODE)
set db $::env(ECO_INPUT)
source flow/scripts/load.tcl

# HOLD CELLS
# A level may free delay cells that the kit's list bars, for hold repair at macro pins.
if {[info exists ::env(CTS_HOLD_CELLS)] && $::env(CTS_HOLD_CELLS) ne ""} {
  unset_dont_use $::env(CTS_HOLD_CELLS)
}
set hold_options {}
if {[info exists ::env(CTS_HOLD_BUFFER_PERCENT)]} {
  set hold_options [list -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)]
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FLOW_SDC)
} else {
  read_sdc $::env(FLOW_SHIFT_SDC)
}
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(CTS_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
set_global_routing_layer_adjustment $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) $::env(ROUTE_ADJUSTMENT)

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
set stage eco_${mode}_before
set parasitics extracted
source flow/scripts/timing_report.tcl

# ECO ROUND
# Hold and setup misses left after routing are repaired on the routed database. Only the nets whose
# pins change are rerouted, and the placer moves only the new cells.
set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max]
if {$hold < $::env(ECO_HOLD_TARGET) || ($mode eq "func" && $setup < $::env(ECO_SETUP_TARGET))} {
  set block [ord::get_db_block]
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options -verbose
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }

  # Only new cells move: every cell of the routed database is locked while they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $before [$inst getName]] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  source flow/scripts/supply_connect.tcl

  # Cells that are new, moved or resized, for the report. A detailed route of only their nets over the
  # routed database left about 190,000 violations on the partition, so every signal wire is taken off and
  # the whole block is routed again on the updated guides.
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      incr touched
    }
  }
  puts "eco: [llength $locked] cells held, $touched cells new, moved or resized"
  if {$touched == 0} {
    # Repair changed nothing, so the routed wiring stands as it is.
    global_route -end_incremental -allow_congestion
    filler_placement $::env(KIT_FILL_CELLS)
    source flow/scripts/supply_connect.tcl
  } else {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    # The incremental global route reports congestion where the old routes stood; its report is kept for
    # reading, and the detailed route settles the wiring.
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS)/eco_${mode}_congestion.rpt
    detailed_route \
      -output_drc $::env(REPORTS)/eco_${mode}_drc.rpt \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -or_seed $::env(ROUTE_SEED) \
      -verbose 1
    filler_placement $::env(KIT_FILL_CELLS)
    source flow/scripts/supply_connect.tcl
  }
  check_placement -verbose
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
}

set stage eco_$mode
source flow/scripts/timing_report.tcl

write_db $::env(ECO_OUTPUT)
