# Routed top: the RAM clock buffers sized to their arrival target, then
# thresholds by slack on the extracted wires
#
# The repairs leave more SLVT cells than the specification's 25% allows.
# SLVT cells with setup slack to spare go to LVT, and what still misses
# setup afterwards gets faster thresholds. The kit's flavors of a cell
# differ only in their implant layers, so the routing stays as it is.

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../common/modes.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extraction reaches the timer only through a SPEF. Without this step
# the swaps were judged on placement estimates, which read the stream
# paths into the queues 12.7 ps kinder than the final extraction.
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set_mode func

# RAM clock buffers
# Each RAM's clock buffer is its nearest leaf's twin, often a BUFx2, and
# drives the RAM's two clock pins (50 fF) with a slow edge, which brought
# core_clk to the RAMs up to 625.2 ps after the root against the
# specification's 595 ps. Sized after the tree, the buffers met that, but
# the earlier RAM edge gave the later repairs another outcome elsewhere
# (runs/top_eco_timing.rst). Here, on the routed layout, a buffer whose RAM
# sees the edge after RAM_CLOCK_TARGET at the slow corner steps up in size
# until it doesn't. Only these cells move, and their nets are routed again.
proc ram_latency {index} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets ram_clock_$index] -filter "direction == input"] {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
      error "ECO: no core_clk arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, ($early + $late) / 2.0)}]
  }
  return $latest
}

set ram_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set ram_buffers [dict create]
for {set index 0} {[$block findInst ram_clock_buffer_$index] ne "NULL"} {incr index} {
  dict set ram_buffers $index [$block findInst ram_clock_buffer_$index]
}
if {[dict size $ram_buffers] == 0} {
  error "ECO: no RAM clock buffers"
}
set ram_before [tcl::mathfunc::max {*}[lmap index [dict keys $ram_buffers] {ram_latency $index}]]
global_route -start_incremental
set resized {}
while 1 {
  set stepped 0
  dict for {index inst} $ram_buffers {
    if {[ram_latency $index] <= $::env(RAM_CLOCK_TARGET)} {
      continue
    }
    regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] match size flavor
    set step [lsearch -exact $ram_sizes $size]
    if {$step < 0 || $step == [llength $ram_sizes] - 1} {
      continue
    }
    if {![$inst swapMaster [$db findMaster [lindex $ram_sizes $step+1]$flavor]]} {
      error "ECO: [$inst getName] takes no [lindex $ram_sizes $step+1]$flavor"
    }
    if {$inst ni $resized} {
      lappend resized $inst
    }
    incr stepped
  }
  if {!$stepped} {
    break
  }
}
set ram_after [tcl::mathfunc::max {*}[lmap index [dict keys $ram_buffers] {ram_latency $index}]]
puts [format "ECO: RAM clocks, %d buffers larger, latest RAM %.1f ps (was %.1f), target %s ps" \
  [llength $resized] $ram_after $ram_before $::env(RAM_CLOCK_TARGET)]

if {[llength $resized] > 0} {
  # Every other cell keeps its place while the larger buffers are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  if {![design_is_routed]} {
    error "ECO: the RAM clock nets are left unrouted"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  puts [format "ECO: RAM clocks routed again on %d nets, latest RAM %.1f ps" [llength $nets] \
    [tcl::mathfunc::max {*}[lmap index [dict keys $ram_buffers] {ram_latency $index}]]]
} else {
  global_route -end_incremental
}

# SLVT share, counted as the layout figures count it
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match {*_SL} [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc output_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$value eq "" || $value eq "INF"} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc swap_flavor {inst from to} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set old [[$inst getMaster] getName]
  set name [regsub "_ASAP7_75t_${from}\$" $old "_ASAP7_75t_${to}"]
  if {$name eq $old} {
    return 0
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

set start_slack [sta::worst_slack -max]
set start_share [slvt_share $block]
puts [format "ECO: setup %.1f ps, SLVT %.1f%% of the cells" $start_slack $start_share]

# SLVT to LVT, the cells with most room first, no more than the share
# asks for. A cell that then leaves its path under the margin goes back.
proc slvt_cells {block} {
  set cells 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match {*_SL} [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $cells $slvt]
}

set share_target 23.5
set keep_margin 15.0
set least_slack 30.0
for {set round 1} {$round <= 4} {incr round} {
  lassign [slvt_cells $block] cells slvt
  set excess [expr {[llength $slvt] - int($share_target * $cells / 100.0)}]
  if {$excess <= 0} {
    break
  }
  set candidates {}
  foreach inst $slvt {
    set slack [output_slack $inst]
    if {$slack ne "" && $slack > $least_slack} {
      lappend candidates [list $inst $slack]
    }
  }
  set swapped {}
  foreach item [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$excess - 1}]] {
    set inst [lindex $item 0]
    if {[swap_flavor $inst SL L]} {
      lappend swapped $inst
    }
  }
  set restored 0
  foreach inst $swapped {
    set slack [output_slack $inst]
    if {$slack ne "" && $slack < $keep_margin && [swap_flavor $inst L SL]} {
      incr restored
    }
  }
  puts [format "ECO: round %d, %d cells to LVT, %d back, setup %.1f ps, SLVT %.1f%%" \
    $round [llength $swapped] $restored [sta::worst_slack -max] [slvt_share $block]]
}

# Setup misses by faster thresholds alone. The repair's own threshold
# swaps take every wire off the cells they touch, so the cells on each
# path under the margin are swapped here, its slowest flavor first. The
# registers at the ends swap too, since the partitions' stream outputs reach
# the queues' registers with no logic left to speed up.
proc speed_up {margin} {
  set swapped {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for $pin_name in the database"
      }
      if {[[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
      }
      foreach from {R L} {
        if {[swap_flavor $inst $from SL]} {
          lappend swapped [list $inst $from]
          break
        }
      }
    }
  }

  # A faster cell can break hold on another path through it, in either
  # mode, so a swap that leaves any of its pins under the hold margin goes
  # back
  set short {}
  foreach mode {shift func} {
    set_mode $mode
    foreach item $swapped {
      set hold [hold_slack [lindex $item 0]]
      if {$hold ne "" && $hold < $::env(ECO_HOLD_MARGIN)} {
        lappend short $item
      }
    }
  }
  set undone 0
  foreach item [lsort -unique $short] {
    lassign $item inst from
    if {[swap_flavor $inst SL $from]} {
      incr undone
    }
  }
  return [list [llength $swapped] $undone]
}

proc hold_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$value eq "" || $value eq "INF"} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Each round gains less than the one before; the rounds stop when the
# worst slack gains under 0.5 ps
set previous [sta::worst_slack -max]
for {set round 1} {$round <= 8 && [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {incr round} {
  lassign [speed_up $::env(ECO_SETUP_MARGIN)] count undone
  puts [format "ECO: %d cells to SLVT on the paths under %s ps, %d back for hold, setup %.1f ps, hold %.1f ps" \
    $count $::env(ECO_SETUP_MARGIN) $undone [sta::worst_slack -max] [sta::worst_slack -min]]
  if {$count == $undone || [sta::worst_slack -max] < $previous + 0.5} {
    break
  }
  set previous [sta::worst_slack -max]
}
# Hold misses by slower thresholds
# The repairs met hold on global-route parasitics, and the routed wires
# leave a few paths short, the RAMs' read addresses among them. The cells
# on each path under the hold margin take the next slower flavor, and a
# swap that leaves a setup path through the cell under the margin goes back.
proc worst_hold {} {
  set worst ""
  foreach mode {shift func} {
    set_mode $mode
    set slack [sta::worst_slack -min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slow_down {margin} {
  set swapped {}
  foreach mode {shift func} {
    set_mode $mode
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set pin_name [get_full_name $pin]
        set slash [string last / $pin_name]
        if {$slash < 0} {
          continue
        }
        set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "ECO: no instance for $pin_name in the database"
        }
        if {[[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]
          || [drives_clock $inst] || [lsearch -exact -index 0 $swapped $inst] >= 0} {
          continue
        }
        foreach {from to} {SL L L R} {
          if {[swap_flavor $inst $from $to]} {
            lappend swapped [list $inst $from $to]
            break
          }
        }
      }
    }
  }

  set_mode func
  set undone 0
  foreach item $swapped {
    lassign $item inst from to
    set slack [output_slack $inst]
    if {$slack ne "" && $slack < $::env(ECO_SETUP_MARGIN) && [swap_flavor $inst $to $from]} {
      incr undone
    }
  }
  return [list [llength $swapped] $undone]
}

for {set round 1} {$round <= 4 && [worst_hold] < $::env(ECO_HOLD_MARGIN)} {incr round} {
  lassign [slow_down $::env(ECO_HOLD_MARGIN)] count undone
  set_mode func
  puts [format "ECO: %d cells slower on the paths under %s ps of hold, %d back for setup, setup %.1f ps, hold %.1f ps" \
    $count $::env(ECO_HOLD_MARGIN) $undone [sta::worst_slack -max] [worst_hold]]
  if {$count == $undone} {
    break
  }
}

if {![design_is_routed]} {
  error "ECO: the threshold swaps left nets unrouted"
}
set_mode func
puts [format "ECO: setup %.1f ps (was %.1f), hold %.1f ps, SLVT %.1f%% (was %.1f%%)" \
  [sta::worst_slack -max] $start_slack [worst_hold] [slvt_share $block] $start_share]
