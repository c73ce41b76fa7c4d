# SCAN-REPLACED CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The die is exactly twice as high as wide. Its width solves (w - 2m)(2w - 2m) = cell area / utilization,
# and is then taken on a step that every routing pitch and the site width divide, whichever of the two
# neighbouring steps comes nearer the utilization once the core is cut to whole sites and rows.
set margin $::env(FLOORPLAN_CORE_MARGIN)
set aspect $::env(FLOORPLAN_ASPECT)
set utilization $::env(FLOORPLAN_UTILIZATION)
set site_width $::env(KIT_SITE_WIDTH)
set row_height $::env(KIT_ROW_HEIGHT)
set step $::env(FLOORPLAN_WIDTH_STEP)

set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $cell_area / $utilization}]
set exact [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set best_error 1.0
foreach candidate [list [expr {floor($exact / $step) * $step}] [expr {ceil($exact / $step) * $step}]] {
  set candidate_core_width [expr {floor(($candidate - 2 * $margin) / $site_width + 1e-6) * $site_width}]
  set candidate_core_height [expr {floor(($aspect * $candidate - 2 * $margin) / $row_height + 1e-6) * $row_height}]
  set error [expr {abs($cell_area / ($candidate_core_width * $candidate_core_height) - $utilization)}]
  if {$error < $best_error} {
    set best_error $error
    set width $candidate
    set core_width $candidate_core_width
    set core_height $candidate_core_height
  }
}
# A width given by FLOORPLAN_DIE_WIDTH (the outline that the limits hold as a goal) stands in for the solved
# one; the core is then cut to whole sites and rows the same way, and the utilization follows the cells.
if {[info exists ::env(FLOORPLAN_DIE_WIDTH)] && $::env(FLOORPLAN_DIE_WIDTH) ne ""} {
  set width $::env(FLOORPLAN_DIE_WIDTH)
  set core_width [expr {floor(($width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
  set core_height [expr {floor(($aspect * $width - 2 * $margin) / $row_height + 1e-6) * $row_height}]
  puts [format "outline fixed at %.3f um wide; the solved width was %.3f um" $width $exact]
}
set height [expr {$aspect * $width}]

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(KIT_SITE)
