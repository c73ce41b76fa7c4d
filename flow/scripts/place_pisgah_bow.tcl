# LONG NETS AT THE PARTITIONS' EAST EDGE
# Configuration, reset and scan nets run between the south strip and the partitions' east pins, up to
# 330 um. The placer's buffers on them stood a band apart or were missing (an INVx3 drove 336 um to four
# partitions, 0.45 ns of slew once extracted), and the estimates before routing passed them. They are
# rebuilt here as repeater chains by plan: one repeater in every band that a net passes, at the height of
# the net's partition pin in its band, just east of the partitions' halo, where every band has free rows.
# A load hangs on the chain stage nearest to it. Repair then sizes the repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($::env(REPEATER_SPAN) * $dbu)}]
set repeater_master [[ord::get_db] findMaster $::env(REPEATER_CELL)]
if {$repeater_master eq "NULL"} {
  error "repeaters: no cell $::env(REPEATER_CELL)"
}

# BANDS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bow_slice"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
set band_pitch [expr {[[[lindex $partitions 1] getBBox] yMin] - [[[lindex $partitions 0] getBBox] yMin]}]
set channel_x [expr {[[[lindex $partitions 0] getBBox] xMax] + round(($::env(FLOORPLAN_HALO) + 0.5) * $dbu)}]

proc is_partition_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "bow_slice"}]
}

proc pin_y {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [$object getAvgXY] found x y
  return $y
}

# NETS OF THE PLAN
# Nets on an east pin of a partition whose pins span more than REPEATER_SPAN. The constant test nets and
# the clocks stay as they are.
set constant_ports [list $::env(SCAN_ENABLE) test_mode]
proc plan_nets {} {
  global block span_limit constant_ports channel_x
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set skip 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $constant_ports} {
        set skip 1
      }
    }
    if {$skip} continue
    set east 0
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend ys $y
      if {[is_partition_pin $iterm] && $x > $channel_x - 4 * $::dbu} {
        set east 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ys [pin_y $bterm]
    }
    if {!$east || [llength $ys] < 2} continue
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_limit} {
      lappend nets $net
    }
  }
  return $nets
}

# OLD BUFFERS
# The placer's buffers on these nets are taken out first, so that each net runs from its own driver. A
# partition pin's net can reach the far band through several of them, so a tree of placer buffers counts
# as one net.
proc placer_buffer {iterm} {
  set inst [$iterm getInst]
  return [expr {[string match "place*" [$inst getName]] && [string match "BUF*" [[$inst getMaster] getName]]}]
}
set removed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[is_partition_pin $iterm] && $x > $channel_x - 4 * $dbu} {
      set east 1
    }
  }
  if {!$east} continue
  set tree [list $net]
  set buffers {}
  set ys {}
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set member [lindex $tree $index]
    foreach iterm [$member getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend ys $y
      if {![placer_buffer $iterm]} continue
      set inst [$iterm getInst]
      if {[$inst getName] in $buffers} continue
      lappend buffers [$inst getName]
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && ![$other_net isSpecial] && $other_net ni $tree} {
          lappend tree $other_net
        }
      }
    }
    foreach bterm [$member getBTerms] {
      lappend ys [pin_y $bterm]
    }
  }
  if {[llength $buffers] && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_limit} {
    lappend removed {*}$buffers
  }
}
set removed [lsort -unique $removed]
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "repeaters: [llength $removed] placement buffers taken out"

# CHAINS
set chains 0
set repeaters 0
set port_nets 0
foreach net [plan_nets] {
  # The plan runs after the port buffers, so a net that still reaches a port is left as it is: moving a port
  # onto a chain stage made loops through the port buffers.
  if {[llength [$net getBTerms]]} {
    incr port_nets
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_y [pin_y $driver]
  set loads {}
  set anchor ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lappend loads [list [pin_y $iterm] $iterm]
    if {$anchor eq "" && [is_partition_pin $iterm]} {
      set anchor [pin_y $iterm]
    }
  }
  if {$anchor eq ""} {
    set anchor $driver_y
  }
  set far 0
  set direction 1
  foreach load $loads {
    set distance [expr {abs([lindex $load 0] - $driver_y)}]
    if {$distance > $far} {
      set far $distance
      set direction [expr {[lindex $load 0] > $driver_y ? 1 : -1}]
    }
  }

  # Stage heights: the anchor's height in every band between the driver and the farthest load, at least half
  # a band from the driver.
  set heights {}
  for {set k -4} {$k <= 4} {incr k} {
    set y [expr {$anchor + $k * $band_pitch}]
    set distance [expr {($y - $driver_y) * $direction}]
    if {$distance >= $band_pitch / 2 && $distance <= $far} {
      lappend heights $y
    }
  }
  if {![llength $heights]} continue
  set heights [lsort -integer -increasing [lmap y $heights {expr {abs($y - $driver_y)}}]]
  set heights [lmap distance $heights {expr {$driver_y + $direction * $distance}}]
  # A partition's output cell is small and sits inside its halo, so a chain that it drives starts with a
  # repeater at its pin: the partition then drives a few microns, not a band.
  if {[is_partition_pin $driver]} {
    set heights [linsert $heights 0 $driver_y]
  }

  # Stage 0 is the driver's own net.
  set stages [list [list $driver_y $net]]
  set index 0
  set upstream $net
  foreach y $heights {
    set name [string map {\\ "" [ _ ] _ . _ / _} [$net getName]]_$index
    set repeater [odb::dbInst_create $block $repeater_master repeater_$name]
    set stage_net [odb::dbNet_create $block repeater_net_$name]
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $stage_net
    $repeater setLocation $channel_x $y
    $repeater setPlacementStatus PLACED
    lappend stages [list $y $stage_net]
    set upstream $stage_net
    incr index
    incr repeaters
  }
  foreach load $loads {
    lassign $load y pin
    set best ""
    foreach stage $stages {
      lassign $stage stage_y stage_net
      if {$best eq "" || abs($stage_y - $y) < $best_distance} {
        set best $stage_net
        set best_distance [expr {abs($stage_y - $y)}]
      }
    }
    if {$best ne $net} {
      $pin disconnect
      $pin connect $best
    }
  }
  incr chains
}
puts "repeaters: $repeaters on $chains nets; $port_nets nets on a port left alone"
