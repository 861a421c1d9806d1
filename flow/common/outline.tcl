# Partition outline from the cell area after the scan swap
#
# The stock sizing by CORE_UTILIZATION counts the flops before they become
# scan flops, which are a quarter larger. We add that growth first, then
# hand the flow an explicit die and core.

# The stock floorplan step repairs timing without the dont-use list, and
# would take the platform's congested cells
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core rows come in pairs and the width in steps of two sites
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set row_height [expr {2.0 * [$site getHeight] / $dbu}]
set site_width [expr {2.0 * [$site getWidth] / $dbu}]

# The clock tree, repairs and hold buffers add CELL_GROWTH percent to the
# area after the scan swap, and the utilization target counts them
set core_area [expr {$cell_area * (100.0 + $::env(CELL_GROWTH)) / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]

# Once the outline is frozen it no longer follows the cells, and the
# utilization that the cells would give in it is reported instead
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) frozen_width frozen_height
  puts [format "Outline: the cells would ask for a core of %.3f x %.3f um at %s%%; the frozen core of %.3f x %.3f um gives them %.1f%%" \
    $core_width $core_height $::env(CORE_UTILIZATION) $frozen_width $frozen_height \
    [expr {100.0 * $cell_area * (100.0 + $::env(CELL_GROWTH)) / 100.0 / ($frozen_width * $frozen_height)}]]
  set core_width $frozen_width
  set core_height $frozen_height
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells after scan swap %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
