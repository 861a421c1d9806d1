# Histogram output registers, fixed at the east end of the band
#
# The placer would pull each slice's last stage toward its bank, as far as
# the middle of the die, and the 375 ps output budget then went to the
# wire. The registers that launch the hist ports are therefore placed here,
# ahead of global placement, in the east HIST_OUTPUT_DEPTH um of the band
# where the partitions leave rows free, and fixed. The pin placer then sets
# each hist pin next to its register. This takes the place of a placement
# region, on which the sign-off's legality checker stops with an internal
# error.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Band between the two partition rows
set band_south [$die yMin]
set band_north [$die yMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tcb_port"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_north [expr {min($band_north, [$box yMin])}]
  } else {
    set band_south [expr {max($band_south, [$box yMax])}]
  }
}
set strip_west [expr {[$die xMax] - round($::env(HIST_OUTPUT_DEPTH) * $dbu)}]

# Launching registers, in name order so that a bank's bits stay together
set named {}
foreach inst [get_fanin -to [get_ports hist_*] -startpoints_only -only_cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  lappend named [list [$db_inst getName] $db_inst]
}
set registers [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
if {[llength $registers] < 269} {
  error "Histogram registers: found [llength $registers] registers on the hist ports, expected at least 269"
}

# Rows of the strip, south to north, each with the spans that its fixed
# cells (taps) already take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_south || [$box yMax] > $band_north || [$box xMax] <= $strip_west} {
    continue
  }
  lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] == 0} {
  error "Histogram registers: no row in the east $::env(HIST_OUTPUT_DEPTH) um of the band"
}

proc taken_spans {block box} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![[$inst getMaster] isCoreAutoPlaceable]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin] || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
      continue
    }
    lappend spans [list [$cell xMin] [$cell xMax]]
  }
  return $spans
}

# As many registers a row as the count needs, packed from the east end of
# each row so that they sit next to their pins
set per_row [expr {int(ceil(double([llength $registers]) / [llength $rows]))}]
set index 0
set placed 0
foreach entry $rows {
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set spans [taken_spans $block $box]
  set x [$box xMax]
  set in_row 0
  while {$in_row < $per_row && $index < [llength $registers]} {
    set inst [lindex $registers $index]
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin + (($x - $width - $origin) / $site_width) * $site_width}]
    if {$x < max($strip_west, [$box xMin])} {
      break
    }
    set clash 0
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clash 1
        set x [lindex $span 0]
        break
      }
    }
    if {$clash} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    incr index
    incr in_row
    incr placed
  }
}
if {$placed != [llength $registers]} {
  error "Histogram registers: placed $placed of [llength $registers] in the east $::env(HIST_OUTPUT_DEPTH) um of the band"
}
puts [format "Histogram registers: %d fixed in %d rows of the east %.1f um of the band, up to %d a row" \
  $placed [llength $rows] $::env(HIST_OUTPUT_DEPTH) $per_row]

# Stage registers, halfway between each bank and the east strip. A bank's
# row word crosses up to 400 um of the band to the output registers, which
# is more than one cycle of buffered wire, so the stage that the RTL puts
# in between stands at the middle of that run, in the strip under the RAM
# row, and splits the wire in two.
proc place_near {block inst x y band_south band_north} {
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_south || [$box yMax] > $band_north || [$box xMin] > $x || [$box xMax] < $x + $width} {
      continue
    }
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans {}
    foreach taken $::placed_boxes {
      lassign $taken x_min y_min x_max y_max
      if {$y_min < [$box yMax] && $y_max > [$box yMin] && $x_max > [$box xMin] && $x_min < [$box xMax]} {
        lappend spans [list $x_min $x_max]
      }
    }
    for {set step 0} {$step < 40} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {$origin + (($x - $origin) / $site_width + $sign * $step) * $site_width}]
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set clash 0
        foreach span $spans {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clash 1
            break
          }
        }
        if {!$clash} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus FIRM
          set cell [$inst getBBox]
          lappend ::placed_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
          return 1
        }
      }
    }
  }
  return 0
}

set ::placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] isCoreAutoPlaceable]} {
    set cell [$inst getBBox]
    lappend ::placed_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
}

set stages 0
foreach ram [$block getInsts] {
  if {![[$ram getMaster] isBlock] || ![regexp {^g_bank\\?\[([0-9]+)\\?\]\.u_hist_bank\.g_ram\\?\[0\\?\]\.} [$ram getName] match bank]} {
    continue
  }
  set ram_box [$ram getBBox]
  set x [expr {([$ram_box xMin] + $strip_west) / 2}]
  set y [expr {[$ram_box yMin] - round(4.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![string match "u_hist_out.g_bank?${bank}?.stage_word*" [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    if {![place_near $block $inst $x $y $band_south $band_north]} {
      error "Histogram registers: no room for [$inst getName] near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    incr stages
  }
}
if {$stages != 256} {
  error "Histogram registers: fixed $stages stage registers, not 256"
}
puts "Histogram registers: $stages stage registers fixed halfway between their banks and the east strip"
