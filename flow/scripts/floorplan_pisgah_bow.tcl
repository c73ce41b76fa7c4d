set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width $::env(KIT_SITE_WIDTH)
set row_height $::env(KIT_ROW_HEIGHT)
set margin $::env(FLOORPLAN_CORE_MARGIN)
set halo $::env(FLOORPLAN_HALO)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc under_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc pin_centre {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc bus_centre {master bus first last} {
  set sum 0.0
  for {set bit $first} {$bit <= $last} {incr bit} {
    set sum [expr {$sum + [pin_centre $master "$bus\[$bit\]"]}]
  }
  return [expr {$sum / ($last - $first + 1)}]
}

# MACROS BY THEIR CONNECTIONS
# A partition is the slice whose port reaches its sl_data through the slice input register, a deskew macro
# belongs to the partition and half word that drive its wdata_in, and a FIFO macro to the lane port that its
# read data reaches first.
set partitions {}
set deskew {}
set fifos {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "bow_slice"} {
    # Back from the pin through the register and any inverter on either side of it.
    set net [[$inst findITerm {sl_data[0]}] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^slc(\d)_data} [$bterm getName] -> slice]} {
          dict set partitions $slice $inst
        }
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set data [$driver findITerm D]
        if {$data eq "NULL"} {
          set data [$driver findITerm A]
        }
        if {$data ne "NULL"} {
          set next [$data getNet]
        }
      }
      set net $next
    }
  }
}
if {[dict size $partitions] != 4} {
  error "found [dict size $partitions] partitions driven from slcN_data, not 4"
}
dict for {slice inst} $partitions {
  set slice_of([$inst getName]) $slice
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    set driver [[[$inst findITerm {wdata_in[0]}] getNet] getFirstOutput]
    set source [$driver getInst]
    if {![info exists slice_of([$source getName])] ||
        ![regexp {^eb_data\[(\d+)\]$} [[$driver getMTerm] getName] -> bit]} {
      error "[$inst getName] is not written from a partition's eb_data"
    }
    dict set deskew $slice_of([$source getName]) [expr {$bit / 64}] $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    set frontier [list [[$inst findITerm {rdata_out[0]}] getNet]]
    set seen {}
    set lane ""
    for {set depth 0} {$depth < 8 && $lane eq "" && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach bterm [$net getBTerms] {
          if {[regexp {^ln(\d)_} [$bterm getName] -> found]} {
            set lane $found
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set sink [$iterm getInst]
          if {[dict exists $seen [$sink getName]]} continue
          dict set seen [$sink getName] 1
          foreach out [$sink getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {$lane eq ""} {
      error "[$inst getName] reaches no lane port"
    }
    dict set fifos $lane $inst
  }
}
if {[dict size $deskew] != 4 || [dict size $fifos] != 8} {
  error "found deskew macros for [dict size $deskew] slices and FIFO macros for [dict size $fifos] lanes"
}

# OUTLINE
# West to east: west strip, partition, the two halos between it and its deskew macros, the deskew column,
# the encoder segment between halos, the FIFO column flush with the core's east edge. South to north: the
# south strip, four partitions with channels between them, the north strip.
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set deskew_master [[dict get $deskew 0 0] getMaster]
set deskew_width [um [$deskew_master getWidth]]
set deskew_height [um [$deskew_master getHeight]]
set fifo_master [[dict get $fifos 0] getMaster]
set fifo_width [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]

# A partition's rows and M4 pins stay on the top's rows and M4 tracks when its corner is on a 2.16 um grid
# (both the 0.27 um row and the 0.048 um M4 pitch divide it).
set block_grid 2.16
set partition_x [on_grid [expr {$margin + $::env(FLOORPLAN_WEST_STRIP) + $halo}] $block_grid]
set deskew_x [on_grid [expr {$partition_x + $partition_width + 2 * $halo}] $site_width]
set encoder_x [on_grid [expr {$deskew_x + $deskew_width + $halo}] $site_width]
set fifo_x [on_grid [expr {$encoder_x + $::env(FLOORPLAN_ENCODER_SEGMENT) + $halo}] $site_width]
set core_width [on_grid [expr {$fifo_x + $fifo_width - $margin}] $site_width]

set band_pitch [on_grid [expr {$partition_height + $::env(FLOORPLAN_CHANNEL)}] $block_grid]
set partition_y0 [on_grid [expr {$margin + $::env(FLOORPLAN_SOUTH_STRIP) + $halo}] $block_grid]
set core_height [on_grid [expr {$partition_y0 - $margin + 3 * $band_pitch + $partition_height + $halo \
  + $::env(FLOORPLAN_NORTH_STRIP)}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(KIT_SITE)
source $::env(KIT_TRACKS)

# PARTITIONS
# Slice 0 at the south, so that the bands run in lane order from the south.
foreach slice {0 1 2 3} {
  set y [expr {$partition_y0 + $slice * $band_pitch}]
  set band_y($slice) $y
  place_macro -macro_name [[dict get $partitions $slice] getName] -location [list $partition_x $y] -orientation R0
}

# DESKEW MACROS
# Mirrored, so that the pins face the encoder segment. Each half word's macro centres its wdata_in pins on the
# partition's eb_data pins of that half, as far as the pair fits in the band with a halo on either side.
set wdata_centre [bus_centre $deskew_master wdata_in 0 63]
set low_target [expr {[bus_centre $partition_master eb_data 0 63] - $wdata_centre}]
set high_target [expr {[bus_centre $partition_master eb_data 64 127] - $wdata_centre}]
set pair_step [on_grid [expr {max($high_target - $low_target, $deskew_height + 2 * $halo)}] $row_height]
set low_offset [expr {min(max(0.0, $low_target), $partition_height - $deskew_height - $pair_step)}]
set low_offset [under_grid $low_offset $row_height]
foreach slice {0 1 2 3} {
  set low_y [expr {$band_y($slice) + $low_offset}]
  place_macro -macro_name [[dict get $deskew $slice 0] getName] -location [list $deskew_x $low_y] -orientation MY
  place_macro -macro_name [[dict get $deskew $slice 1] getName] -location [list $deskew_x [expr {$low_y + $pair_step}]] \
    -orientation MY
}

# FIFO MACROS
# The pair sits at the band's centre, a halo apart, pins west. The upper one is flipped so that each macro's
# read data leaves towards its own pcs_tx rows, below the pair for lane 2s and above it for lane 2s+1.
foreach slice {0 1 2 3} {
  set centre [expr {$band_y($slice) + $partition_height / 2.0}]
  set low_y [on_grid [expr {$centre - $halo - $fifo_height}] $row_height]
  set high_y [expr {$low_y + $fifo_height + 2 * $halo}]
  place_macro -macro_name [[dict get $fifos [expr {2 * $slice}]] getName] -location [list $fifo_x $low_y] \
    -orientation R0
  place_macro -macro_name [[dict get $fifos [expr {2 * $slice + 1}]] getName] -location [list $fifo_x $high_y] \
    -orientation MX
}

# KEEP-OUTS
# A halo of placement blockage around every partition and macro, inside the core. Rows under the blocks and
# their halos are cut, so that the tap insertion sees only the row segments that can hold cells.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max([um [$core xMin]], [um [$box xMin]] - $halo)}] [expr {max([um [$core yMin]], [um [$box yMin]] - $halo)}] \
    [expr {min([um [$core xMax]], [um [$box xMax]] + $halo)}] [expr {min([um [$core yMax]], [um [$box yMax]] + $halo)}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# REPORT
set report [open $::env(REPORTS)/floorplan_blocks.txt w]
puts $report "instance master orientation x_um y_um width_um height_um"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]]
}
close $report
