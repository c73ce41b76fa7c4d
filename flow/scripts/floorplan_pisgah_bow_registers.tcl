set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(FLOORPLAN_HALO) * $dbu)}]
set row [expr {round($::env(KIT_ROW_HEIGHT) * $dbu)}]
set core [$block getCoreArea]

# BLOCKS BY POSITION
set partitions {}
set deskew {}
set fifos {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bow_slice { lappend partitions $inst }
    fakeregfile_64x64 { lappend deskew $inst }
    fakeregfile_128x64 { lappend fifos $inst }
  }
}
proc by_y {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
}
set partitions [by_y $partitions]
set deskew [by_y $deskew]
set fifos [by_y $fifos]
if {[llength $partitions] != 4 || [llength $deskew] != 8 || [llength $fifos] != 8} {
  error "registers: found [llength $partitions] partitions, [llength $deskew] deskew and [llength $fifos] FIFO macros"
}
set encoder_x0 [expr {[[[lindex $deskew 0] getBBox] xMax] + $halo}]

proc on_rows {y} {
  return [expr {round(double($y - [$::core yMin]) / $::row) * $::row + [$::core yMin]}]
}

# The registers whose names match are spread over the box's rows on free sites and held FIRM through
# global placement, which then pulls their logic to them. The placer's regions were tried first and
# stopped it (GPL-0304): each region counted every macro of the die as its own fixed area. The tree stage
# releases the registers.
proc fence {name box pattern {exclude ""}} {
  lassign $box x0 y0 x1 y1
  set registers {}
  foreach inst [$::block getInsts] {
    set instance [$inst getName]
    if {[regexp $pattern $instance] && ($exclude eq "" || ![regexp $exclude $instance])} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "registers: $name matches no instance"
  }
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]

  # Rows inside the box, with the sites that taps and other placed cells already take.
  set rows {}
  foreach row [$::block getRows] {
    set box_row [$row getBBox]
    if {[$box_row yMin] >= $y0 && [$box_row yMax] <= $y1 && [$box_row xMin] < $x1 && [$box_row xMax] > $x0} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  if {![llength $rows]} {
    error "registers: $name box holds no row"
  }
  set taken {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box_inst [$inst getBBox]
    if {[$box_inst xMax] <= $x0 || [$box_inst xMin] >= $x1 || [$box_inst yMax] <= $y0 || [$box_inst yMin] >= $y1} continue
    lappend taken [list [$box_inst xMin] [$box_inst yMin] [$box_inst xMax] [$box_inst yMax]]
  }

  # Round robin over the rows, each row's registers spread evenly across the box.
  set row_count [llength $rows]
  set per_row [expr {int(ceil([llength $registers] / double($row_count)))}]
  set pitch [expr {($x1 - $x0) / double($per_row)}]
  set index 0
  foreach inst $registers {
    set row [lindex $rows [expr {$index % $row_count}]]
    set slot [expr {$index / $row_count}]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set y [[$row getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    set left [expr {max($x0 + $slot * $pitch, $origin)}]
    set right [expr {min($x1, [[$row getBBox] xMax])}]
    set x [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
    while {1} {
      set clash 0
      foreach box_taken $taken {
        lassign $box_taken tx0 ty0 tx1 ty1
        if {$ty0 < $y + 1 && $ty1 > $y + 1 && $tx0 < $x + $width && $tx1 > $x} {
          set clash 1
          break
        }
      }
      if {!$clash} break
      incr x $site
    }
    if {$x + $width > $right} {
      error "registers: [$inst getName] finds no free site in its row of the $name box"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]
    incr index
  }
  puts [format "registers %s: %d in %.2f x %.2f um at (%.2f, %.2f), %d rows" $name [llength $registers] \
    [expr {($x1 - $x0) / double($::dbu)}] [expr {($y1 - $y0) / double($::dbu)}] \
    [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] $row_count]
  puts $::register_report [format "%s %d %.3f %.3f %.3f %.3f %s" $name [llength $registers] \
    [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] \
    [expr {$y1 / double($::dbu)}] $pattern]
}
set register_report [open $::env(REPORTS)/floorplan_registers.txt w]
puts $register_report "group registers x0_um y0_um x1_um y1_um pattern"

# READ POINTER COPIES
# Each band's copy sits in the encoder segment beside its deskew pair's raddr_in pins, so that the
# pointer's next value reaches both macros of the band within the cycle.
set pointer_width [expr {round($::env(FLOORPLAN_POINTER_WIDTH) * $dbu)}]
set pointer_height [expr {round($::env(FLOORPLAN_POINTER_HEIGHT) * $dbu)}]
foreach band {0 1 2 3} {
  set sum 0
  set pins 0
  foreach macro [lrange $deskew [expr {2 * $band}] [expr {2 * $band + 1}]] {
    foreach iterm [$macro getITerms] {
      if {[string match {raddr_in*} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
    }
  }
  set centre [on_rows [expr {$sum / $pins}]]
  fence pointer$band [list $encoder_x0 [expr {$centre - $pointer_height / 2}] \
    [expr {$encoder_x0 + $pointer_width}] [expr {$centre + $pointer_height / 2}]] "^u_deskew_ctrl\\.u_pointer$band\\."
}

# DESKEW CONTROL
# At the band boundary between slices 1 and 2, where the pin placement puts clk_core, across the encoder
# segment and FIFO column.
set clock_y [on_rows [expr {([[[lindex $partitions 1] getBBox] yMax] + [[[lindex $partitions 2] getBBox] yMin]) / 2}]]
set control_height [expr {round($::env(FLOORPLAN_CONTROL_HEIGHT) * $dbu)}]
fence deskew_ctrl [list $encoder_x0 [expr {$clock_y - $control_height / 2}] [$core xMax] \
  [expr {$clock_y + $control_height / 2}]] {^u_deskew_ctrl\.} {^u_deskew_ctrl\.u_pointer}

# CONFIGURATION AND STATUS
# East of slice 0, either in the south strip under its band, or with a south strip too narrow for them, in
# the band under its FIFO pair, between the partition's halo and the FIFO column.
set partition_box [[lindex $partitions 0] getBBox]
if {$::env(FLOORPLAN_STATUS_BOX) eq "band"} {
  set fifo_box [[lindex $fifos 0] getBBox]
  fence config_status [list [expr {[$partition_box xMax] + 2 * $halo}] [$core yMin] [expr {[$fifo_box xMin] - $halo}] \
    [on_rows [expr {[$fifo_box yMin] - $halo}]]] {^u_(config|status)\.}
} else {
  fence config_status [list [expr {[$partition_box xMax] + 2 * $halo}] [$core yMin] [$core xMax] \
    [on_rows [expr {[$partition_box yMin] - $halo}]]] {^u_(config|status)\.}
}
close $register_report
