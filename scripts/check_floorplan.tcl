# Floorplan and scan targets of a placed level
#
# Holds the placed database and the flow settings to the targets of the
# specification: core utilization, keep-outs, pin sides, macro
# orientation, scan chains and routing layers. CHECK_FAULTS names a script
# that edits the design first, to show that the check fails.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set faults [dict create]

if {[env_var_exists_and_non_empty CHECK_FAULTS]} {
  source $::env(CHECK_FAULTS)
}

# Targets by level. The top has no utilization target of its own: its
# outline follows from the partitions and the bank row instead.
set chain_target 4
if {$level eq "tcb_port"} {
  # Placed cells stand at 58% less the growth that the tree and the
  # repairs bring by routing: 10% in the first routed partition, 7% in the
  # release build of the idle-power RTL (54.8% placed, 58.8% routed)
  set growth 7
  set utilization_target [expr {58.0 * 100 / (100 + $growth)}]
  set utilization_tolerance 2.0
  set top_layer M5
  set first_chain 0
  set settings [list CORE_UTILIZATION 58 CELL_GROWTH $growth SCAN_CHAINS $chain_target \
    MAX_ROUTING_LAYER $top_layer]
} else {
  set utilization_target ""
  set top_layer M7
  set first_chain 32
  set aspect_target 2.0
  set channel_limit 12.0
  set settings [list SCAN_CHAINS $chain_target SCAN_FIRST_CHAIN $first_chain MAX_ROUTING_LAYER $top_layer]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Settings
foreach {name target} $settings {
  if {![info exists ::env($name)] || $::env($name) ne $target} {
    dict lappend faults "setting off its target" "$name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $target"
  }
}

# Utilization: standard cells over the core, taps and end caps aside
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match {CORE*} [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "Check: %.1f um2 of cells in %.1f um2 of free core, %.1f%% utilization" $cell_area [expr {$core_area - $macro_area}] $utilization]
if {$utilization_target ne "" && abs($utilization - $utilization_target) > $utilization_tolerance} {
  dict lappend faults "utilization off its target" [format "%.1f%%, target %.1f%%" $utilization $utilization_target]
}

# Top outline: 2:1, with narrow channels between the partitions of a row
# and no cell in them
if {$level ne "tcb_port"} {
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "Check: die %.3f x %.3f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
  if {abs($aspect - $aspect_target) > 0.01} {
    dict lappend faults "outline off its aspect" [format "%.3f:1, target %.0f:1" $aspect $aspect_target]
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcb_port"} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set row_box [[lindex $row 0] getBBox]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {$channel > $channel_limit} {
        dict lappend faults "channel too wide" [format "%.3f um between %s and %s" $channel [$west getName] [$east getName]]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMin] < [$row_box yMax] && [$cell yMax] > [$row_box yMin]} {
        dict lappend faults "cell in a partition row" [$inst getName]
      }
    }
  }
}

# Keep-outs: no cell within a macro's halo
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      dict lappend faults "cell in a keep-out" "[$inst getName] near [$macro getName]"
    }
  }
}

# Pin sides
set die [$block getDieArea]
proc pin_edge {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} {
    return top
  } elseif {[$box yMin] == [$die yMin]} {
    return bottom
  } elseif {[$box xMin] == [$die xMin]} {
    return left
  } elseif {[$box xMax] == [$die xMax]} {
    return right
  }
  return none
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] eq "POWER" || [$port getSigType] eq "GROUND"} {
    continue
  }
  if {[llength [$port getBPins]] == 0} {
    dict lappend faults "pin not placed" $name
    continue
  }
  set edge [pin_edge $port]
  if {$level eq "tcb_port"} {
    if {[regexp {^(lane_data|lane_frame|rx_clk)_([0-3])} $name match kind lane]} {
      set side top
      set box [[lindex [$port getBPins] 0] getBBox]
      set quarter [expr {[$die dx] / 4}]
      if {[$box xMin] < $lane * $quarter || [$box xMax] > ($lane + 1) * $quarter} {
        dict lappend faults "lane pin outside its quarter" $name
      }
    } else {
      set side bottom
    }
  } else {
    if {[regexp {^(lane_data|lane_frame|rx_clk)_([0-9]+)} $name match kind lane]} {
      set side [expr {$lane < 16 ? "top" : "bottom"}]
    } elseif {[string match {hist_*} $name]} {
      set side right
    } else {
      set side left
    }
  }
  if {$edge ne $side} {
    dict lappend faults "pin on the wrong edge" "$name on the $edge edge, not the $side edge"
  }
}

# Macro orientation: partitions upright in the north row and mirrored
# about the x axis in the south row. A bank's RAM 0 is mirrored about y
# and RAM 1 upright, RAM 0 to the west, so that the pins of both face the
# bank pipeline between them.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {[$master getName] eq "tcb_port"} {
    set allowed [expr {[[$inst getBBox] yMin] > $middle ? "R0" : "MX"}]
  } elseif {[regexp {^(.*)g_ram\\?\[([01])\\?\]\.} [$inst getName] match bank ram]} {
    set allowed [expr {$ram == 0 ? "MY" : "R0"}]
    dict set banks $bank $ram $inst
  } else {
    set allowed {R0 MY}
  }
  if {[lsearch -exact $allowed $orient] < 0} {
    dict lappend faults "macro orientation" "[$inst getName] is $orient, not [join $allowed { or }]"
  }
}
dict for {bank rams} $banks {
  if {[dict size $rams] != 2} {
    dict lappend faults "bank without two RAMs" $bank
  } elseif {[[[dict get $rams 0] getBBox] xMax] > [[[dict get $rams 1] getBBox] xMin]} {
    dict lappend faults "RAM pins away from the bank pipeline" "$bank RAM 0 not west of RAM 1"
  }
}

# Scan chains: follow each scan input through buffers and scan flops to
# its scan output, and count every register once

# The next scan flop or the scan output behind a net, through buffers
# and inverters that placement and repair may have put on the way. A hop
# across the top's band can take a dozen of them.
proc scan_successor {net out_net} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach net $front {
      if {$net eq $out_net} {
        return output
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {SDF*} $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
    }
    set front $next_front
  }
  return ""
}

set stitched [dict create]
for {set chain $first_chain} {$chain < $first_chain + $chain_target} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    dict lappend faults "scan ports missing" "chain $chain"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set step [scan_successor $net [$out getNet]]
    if {$step eq "output"} {
      break
    }
    if {$step eq "" || [dict exists $stitched [$step getName]]} {
      dict lappend faults "chain broken" "chain $chain after $length flops at net [$net getName]"
      break
    }
    dict incr stitched [$step getName]
    set last $step
    incr length
    set net [[$step findITerm QN] getNet]
  }
  puts "Check: chain $chain has $length flops"
  if {$last ne "" && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]]} {
    dict lappend faults "chain ends on a synchronizer first stage" "chain $chain at [$last getName]"
  }
}

# The partitions' chains pass through the top: scan_in[4p+k] to pin
# scan_in[k] of u_port_p, its scan_out[k] to scan_out[4p+k]
proc reaches {net target} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach net $front {
      if {$net eq $target} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
    }
    set front $next_front
  }
  return 0
}
if {$level ne "tcb_port"} {
  for {set port 0} {$port < 8} {incr port} {
    set partition [$block findInst u_port_$port]
    for {set bit 0} {$bit < 4} {incr bit} {
      set chain [expr {4 * $port + $bit}]
      set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set pin_in [[$partition findITerm "scan_in\[$bit\]"] getNet]
      set pin_out [[$partition findITerm "scan_out\[$bit\]"] getNet]
      set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
      if {![reaches $scan_in $pin_in] || ![reaches $pin_out $scan_out]} {
        dict lappend faults "chain broken" "chain $chain does not pass through u_port_$port as its chain $bit"
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match {ICG*} [$master getName]] && ![$master isBlock]} {
    set count [expr {[dict exists $stitched [$inst getName]] ? [dict get $stitched [$inst getName]] : 0}]
    if {$count != 1} {
      dict lappend faults "register not in exactly one chain" "[$inst getName] in $count"
    }
  }
}

# Routing layers: signal pins and supply wires stay at or below the top layer
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        dict lappend faults "pin above the top layer" "[$port getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict lappend faults "supply wire above the top layer" "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}

dict for {kind details} $faults {
  puts "Check: $kind ([llength $details])"
  foreach detail [lrange $details 0 9] {
    puts "Check:   $detail"
  }
}
if {[dict size $faults] > 0} {
  puts "Check: $level misses the floorplan and scan targets"
  exit 1
}
puts "Check: $level meets the floorplan and scan targets"
