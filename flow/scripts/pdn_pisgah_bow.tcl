# CORE GRID
# Rails under the rows and M5 and M6 straps over the top's own rows, at the partition's pitch. M7 straps run
# over the whole core and are the top's supply pins, where the chip grid's vias land.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH) -offset 0.513
# Each net's M7 straps are set apart by name, so that the feed points below land on their own net.
set ground_offset [expr {$::env(PDN_TOP_OFFSET) + $::env(PDN_TOP_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer M7 -nets $::env(KIT_POWER_NET) -width $::env(PDN_TOP_WIDTH) \
  -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_stripe -grid core -layer M7 -nets $::env(KIT_GROUND_NET) -width $::env(PDN_TOP_WIDTH) \
  -pitch $::env(PDN_TOP_PITCH) -offset $ground_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, under the 45 nm that the deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# BLOCK GRIDS
# Every block is joined from the layer above its own supply pins: the partitions' M6 pins from the M7 straps,
# the register files' M4 pins from the M5 straps.
set block [ord::get_db_block]
set masters_by_layer {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set top_layer ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
          set top_layer $layer
        }
      }
    }
  }
  if {$top_layer eq ""} {
    error "[$master getName] has no power pin"
  }
  dict set masters_by_layer [$top_layer getName] [$master getName] 1
}

set halo $::env(FLOORPLAN_HALO)
set register_files {}
dict for {pin_layer masters} $masters_by_layer {
  set level [[[ord::get_db_tech] findLayer $pin_layer] getRoutingLevel]
  set strap_layer [[[ord::get_db_tech] findRoutingLayer [expr {$level + 1}]] getName]
  define_pdn_grid -name blocks_$pin_layer -voltage_domains CORE -macro -cells [dict keys $masters] \
    -halo [list $halo $halo $halo $halo]
  if {$strap_layer eq "M7"} {
    add_pdn_connect -grid blocks_$pin_layer -layers [list $pin_layer $strap_layer] -cut_pitch {0.34 0.08}
  } else {
    lappend register_files {*}[dict keys $masters]
    # The register files draw their current through 44 M4 rails a net. Straps of their own at a fifth of the
    # core pitch cross each rail several times, where the core's M5 straps crossed it once or twice and
    # left 2.5% of drop at the macros.
    add_pdn_stripe -grid blocks_$pin_layer -layer $strap_layer -width 0.12 -spacing 0.072 \
      -pitch [expr {$::env(PDN_STRAP_PITCH) / 5.0}] -offset 0.3
    # M6 at half the core pitch takes the place of the core's M6 over each macro. Its V5 and V6 arrays, twice
    # as many as the core's, carry the macro current, and it needs both nets' M7 over the macro (below).
    add_pdn_stripe -grid blocks_$pin_layer -layer M6 -width 0.288 -spacing 0.096 \
      -pitch [expr {$::env(PDN_STRAP_PITCH) / 2.0}] -offset 0.513
    add_pdn_connect -grid blocks_$pin_layer -layers [list $pin_layer $strap_layer]
    add_pdn_connect -grid blocks_$pin_layer -layers [list $strap_layer M6]
    add_pdn_connect -grid blocks_$pin_layer -layers {M6 M7} -cut_pitch {0.34 0.08}
  }
}

# COLUMN STRAPS
# The regular M7 pattern crosses each register-file column with one net only (VDD over the FIFOs, VSS over
# the deskew macros). Each column gets a core strap of the other net in its widest free span, so that the
# macros' M6 reaches both nets on M7 without running along M6 to the next column of straps. A west strip
# narrower than the strap pitch is a column too, because its rails would otherwise reach the missing net only
# through M5 at its ends.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set half_width [expr {$::env(PDN_TOP_WIDTH) / 2.0}]
set strap_x {}
foreach net [list $::env(KIT_POWER_NET) $::env(KIT_GROUND_NET)] offset [list $::env(PDN_TOP_OFFSET) $ground_offset] {
  for {set x [expr {$x0 + $offset}]} {$x < $x1} {set x [expr {$x + $::env(PDN_TOP_PITCH)}]} {
    dict lappend strap_x $net $x
  }
}

set columns {}
set west_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $register_files} {
    set edge [expr {[[$inst getBBox] xMin] / double($dbu) - $halo}]
    if {$west_edge eq "" || $edge < $west_edge} {
      set west_edge $edge
    }
  }
  if {[[$inst getMaster] getName] ni $register_files} continue
  set box [$inst getBBox]
  dict set columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] 1
}
if {$west_edge - $x0 < $::env(PDN_TOP_PITCH)} {
  dict set columns [list $x0 $west_edge] 1
}

set column_straps {}
foreach column [dict keys $columns] {
  lassign $column left right
  set covered {}
  set edges [list $left $right]
  dict for {net centres} $strap_x {
    foreach x $centres {
      if {$x - $half_width >= $left && $x + $half_width <= $right} {
        lappend covered $net
        lappend edges [expr {$x - $half_width}] [expr {$x + $half_width}]
      }
    }
  }
  # Widest span between the column's edges and the straps over it
  set edges [lsort -real $edges]
  set widest 0
  foreach {from to} $edges {
    if {$to - $from > $widest} {
      set widest [expr {$to - $from}]
      set centre [expr {($from + $to) / 2.0}]
    }
  }
  foreach net [dict keys $strap_x] {
    if {$net in $covered} continue
    if {$widest < 2 * $::env(PDN_TOP_WIDTH)} {
      error "the register-file column from $left to $right um has no room for a $net strap on M7"
    }
    add_pdn_stripe -grid core -layer M7 -nets $net -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
      -offset [expr {$centre - $x0}] -number_of_straps 1
    lappend column_straps $net $centre
  }
}
foreach {net x} $column_straps {
  dict lappend strap_x $net $x
}

# FEED POINTS
# The chip grid's vias are taken to land on every M7 strap where an M8 strap crosses it, one every
# PDN_FEED_PITCH, starting half a pitch in. The points go to the sign-off configuration's [power] sources.
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set feeds [open $::env(REPORTS)/power_sources.toml w]
dict for {net centres} $strap_x {
  set points {}
  foreach x [lsort -real $centres] {
    for {set y [expr {$y0 + $::env(PDN_FEED_PITCH) / 2.0}]} {$y < $y1} {set y [expr {$y + $::env(PDN_FEED_PITCH)}]} {
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  puts $feeds "sources.$net = \[[join $points {, }]\]"
}
close $feeds
