# Rows in the band only, then well taps and end caps
#
# The channels between partitions hold no logic, so every row that comes
# within the macro halo of a partition's height goes. The RAMs cut the
# rest into the bank channels, a halo short of each RAM.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set gap [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcb_port"} {
    lappend partitions [$inst getBBox]
  }
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach partition $partitions {
    if {[$box yMin] < [$partition yMax] + $gap && [$box yMax] > [$partition yMin] - $gap} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "Tapcell: $removed rows next to or under partitions removed"

set tap_cell $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The tap step may skip the short rows of the bank channels. Each such
# row gets one tap at its west end, which covers its 10 um.
set taps_by_y {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}

set added 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_y $y]} {
    foreach tap_x [dict get $taps_by_y $y] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    set tap [odb::dbInst_create $block $tap_master "channel_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "Tapcell: $added taps added in short rows"

# Soft blockages over the port buffer strips. The global placer would
# spread crossbar cells from the crowded middle of the band into these
# free rows, over 70 um away across a partition. The port buffers and
# their hold cells come after global placement, and the legalizer still
# takes them into the strips.
set die [$block getDieArea]
set south [$die yMax]
set north [$die yMin]
foreach partition $partitions {
  set south [expr {min($south, [$partition yMin])}]
  set north [expr {max($north, [$partition yMax])}]
}
foreach {bottom top} [list [$die yMin] $south $north [$die yMax]] {
  set blockage [odb::dbBlockage_create $block [$die xMin] $bottom [$die xMax] $top]
  $blockage setSoft
}
puts "Tapcell: soft blockages over both port buffer strips"
