# Threshold mix, utilization, channels and routing layers of the routed levels

foreach name {CHECK_LEFS CHECK_PORT_DEF CHECK_TOP_DEF REPORT_DIR UTILIZATION_TARGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_PORT_DEF) $::env(CHECK_TOP_DEF)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}

# Limits
set slvt_limit 25.0
set utilization_limit 58.0
set utilization_tolerance 2.0
set channel_limit 12.0
set top_layers {tcb_port M5 bassoon_tcb M7}

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc apply_faults {} {
  if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    uplevel #0 [list source $::env(CHECK_FAULTS)]
  }
}
proc say {text} {
  puts $text
  puts $::summary $text
}
set misses 0
proc judge {what figure limit verdict} {
  if {!$verdict} {
    incr ::misses
  }
  say [format "%-46s  %10s  %10s  %s" $what $figure $limit [expr {$verdict ? "PASS" : "FAIL"}]]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# Logic cells of a block and how many are SLVT, with their area in um2;
# taps, fill and decap cells are left out, as are macros
proc cell_counts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match {*_SL} [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $area]
}

# Routing layers of the signal wires, as shapes per layer
proc signal_layers {block top_layer} {
  set top_level [[[[$block getDataBase] getTech] findLayer $top_layer] getRoutingLevel]
  set shapes [dict create]
  set above 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [odb::dbWirePathShape_layer_get $shape]
        dict incr shapes [$layer getName]
        if {[$layer getRoutingLevel] > $top_level} {
          incr above
        }
      }
    }
  }
  return [list $shapes $above]
}

say [format "%-46s  %10s  %10s  %s" figure measured limit verdict]

# Partition
read_def $::env(CHECK_PORT_DEF)
apply_faults
set block [ord::get_db_block]
if {[$block getName] ne "tcb_port"} {
  error "$::env(CHECK_PORT_DEF) holds [$block getName], not tcb_port"
}
lassign [cell_counts $block] port_cells port_slvt port_area
if {!$port_cells} {
  error "the partition has no logic cells"
}
set share [expr {100.0 * $port_slvt / $port_cells}]
judge "SLVT share, tcb_port" [format "%.1f%%" $share] [format "%.0f%%" $slvt_limit] [expr {$share <= $slvt_limit}]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "the partition has no core area"
}
set utilization [expr {100.0 * $port_area / $core_area}]
judge "utilization, floorplan target" "$::env(UTILIZATION_TARGET)%" [format "%.0f%%" $utilization_limit] \
  [expr {$::env(UTILIZATION_TARGET) == $utilization_limit}]
judge [format "utilization, placed (%.1f of %.1f um2)" $port_area $core_area] [format "%.1f%%" $utilization] \
  [format "%.0f+-%.0f%%" $utilization_limit $utilization_tolerance] \
  [expr {abs($utilization - $utilization_limit) <= $utilization_tolerance}]

lassign [signal_layers $block [dict get $top_layers tcb_port]] shapes above
if {![dict size $shapes]} {
  error "the partition has no routed signal wires"
}
say "  tcb_port signal shapes by layer: $shapes"
judge "signal shapes above M5, tcb_port" $above 0 [expr {$above == 0}]

# Top: the channels between the partitions of each row, and the whole block
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(CHECK_TOP_DEF)
apply_faults
set block [ord::get_db_block]
if {[$block getName] ne "bassoon_tcb"} {
  error "$::env(CHECK_TOP_DEF) holds [$block getName], not bassoon_tcb"
}
lassign [cell_counts $block] top_cells top_slvt top_area
set share [expr {100.0 * $top_slvt / $top_cells}]
judge "SLVT share, bassoon_tcb own cells" [format "%.1f%%" $share] [format "%.0f%%" $slvt_limit] [expr {$share <= $slvt_limit}]

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcb_port"} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set instances [llength [concat {*}[dict values $rows]]]
if {$instances != 8} {
  error "the top places $instances partitions, not 8"
}
set share [expr {100.0 * ($top_slvt + $instances * $port_slvt) / ($top_cells + $instances * $port_cells)}]
judge "SLVT share, whole block" [format "%.1f%%" $share] [format "%.0f%%" $slvt_limit] [expr {$share <= $slvt_limit}]

dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    judge "channel [$west getName] to [$east getName] (um)" [format "%.3f" $channel] \
      [format "%.0f" $channel_limit] [expr {$channel <= $channel_limit}]
  }
}

lassign [signal_layers $block [dict get $top_layers bassoon_tcb]] shapes above
if {![dict size $shapes]} {
  error "the top has no routed signal wires"
}
say "  bassoon_tcb signal shapes by layer: $shapes"
judge "signal shapes above M7, bassoon_tcb" $above 0 [expr {$above == 0}]

if {$misses} {
  say "layout figures: FAIL, $misses figures miss"
  close $summary
  exit 1
}
say "layout figures: PASS"
close $summary
