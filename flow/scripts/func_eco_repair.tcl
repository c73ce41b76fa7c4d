# One repair session a mode on a functional ECO's routed database, in place of the release's own.
set mode $::env(ECO_MODE)
set db $::env(ECO_INPUT)
source flow/scripts/load.tcl

# HOLD CELLS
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

# EXTRACTED TIMING
# The parasitics come from a session of their own (flow/scripts/func_eco_extract.tcl), so that the wires that
# this session writes are still the router's.
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD)/6_3_eco_${mode}_input.spef
}
set stage eco_${mode}_before
set parasitics extracted
source flow/scripts/timing_report.tcl

# REPAIR
set block [ord::get_db_block]
set touched 0
set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max]
set slew_misses [sta::max_slew_violation_count]
if {$hold < $::env(ECO_HOLD_TARGET) || ($mode eq "func" && ($setup < $::env(ECO_SETUP_TARGET) || $slew_misses))} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  if {$mode eq "func"} {
    repair_design
  }
  if {$mode eq "func" && [info exists ::env(CTS_HOLD_LOAD_MASTERS)]} {
    source flow/scripts/load_hold.tcl
    load_hold_repair $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) FF SS 0
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options -verbose
  if {$mode eq "func"} {
    # Buffering builds its trees from the global routes that the routed database keeps, and those stop it with
    # RSZ-0074 on this database and on the released one alike. Setup is repaired by sizes, swaps and clones,
    # and the round's check finds any slew miss that a larger cell leaves behind.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -verbose
  }

  # LEGALIZATION
  # Every cell of the released database stays locked in place, resized ones too. Cells that the ECO added
  # may move.
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(FUNC_ECO_START)
  set released {}
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set released [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $released [$inst getName]] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  # A resized cell that outgrew its sites goes back to its own master: it must not move.
  set core_rows {}
  foreach inst [$block getInsts] {
    dict lappend core_rows [[$inst getBBox] yMin] $inst
  }
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
      continue
    }
    set master [lindex [dict get $before $name] 1]
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    foreach other [dict get $core_rows [$box yMin]] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr reverted
        break
      }
    }
  }
  puts "ECO legalization: [llength $locked] cells locked, $reverted resized cells back to their own master"
  source flow/scripts/supply_connect.tcl
  check_placement -verbose

  # WIRES
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      incr touched
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  estimate_parasitics -placement
  set parasitics placement
}
puts "eco_${mode}_cells_changed $touched"
set changes [open $::env(ECO_CHANGES) a]
puts $changes "$mode $touched"
close $changes

set stage eco_$mode
source flow/scripts/timing_report.tcl

write_db $::env(ECO_OUTPUT)
