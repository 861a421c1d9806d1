# Top after the tree: RAM clocks on the register tree, the register
# branch delayed toward the partitions' registers, then the shared repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RAM clock pins beside the nearest leaf of their bank's ungated register
# tree. A RAM clock pin takes 25 fF, as much as sixty flops, so each RAM
# gets a buffer of its own, the leaf's twin on the net that drives the
# leaf, and sees the edge with the leaf's registers.

# A leaf is ungated when no clock gate but the bank group's root gate lies
# between it and the clock mux. The tree builder puts buffers behind the
# gates too, so the driver of a register's clock pin alone does not tell.
proc ungated {inst} {
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match {*_root_gate.*} [$inst getName]]} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return [expr {![string match ICG* [[$inst getMaster] getName]]}]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^(g_bank\\?\[[0-9]+\\?\]\.u_hist_bank\.)} [$inst getName] match bank]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![ungated [$driver getInst]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend leaves $bank [list [$driver getInst] $x $y]
}

set ram_pins [dict create]
foreach item $::ram_clock_pins {
  lassign $item name pin
  dict lappend ram_pins $name $pin
}
set index 0
dict for {name pins} $ram_pins {
  set inst [$block findInst $name]
  regexp {^(g_bank\\?\[[0-9]+\\?\]\.u_hist_bank\.)} $name match bank
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [dict get $leaves $bank] {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf_buffer
      set best $distance
    }
  }
  set twin [odb::dbInst_create $block [$nearest getMaster] ram_clock_buffer_$index]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$nearest findITerm A] getNet]
  set ram_clock [odb::dbNet_create $block ram_clock_$index]
  $ram_clock setSigType CLOCK
  [$twin findITerm Y] connect $ram_clock
  foreach pin $pins {
    [$inst findITerm $pin] connect $ram_clock
  }
  incr index
}
global_connect
puts "RAM clocks: [llength $::ram_clock_pins] clock pins on $index buffers beside the register tree"

# Clocks as built, at the slow corner
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_latency {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "Clock delay: no core_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# The partitions' registers see the edge after their pin's arrival plus
# the latency inside the partition. The view gives the earliest and the
# latest register as its clock tree paths, by the slew at the pin, and
# we take the middle of the two at the sharpest slew. A view taken before
# the partition's tree gives zero.
set stream [open $::env(PARTITION_VIEWS)/tcb_port_slow.lib]
set view [read $stream]
close $stream
set inside 0.0
set start [string first {pin("core_clk")} $view]
if {$start >= 0} {
  set core_pin [string range $view $start [string first {pin(} $view [expr {$start + 4}]]]
  set ends {}
  foreach kind {min max} {
    if {[regexp "${kind}_clock_tree_path;\[^v\]*values\\(\"(\[-0-9.\]+)" $core_pin match first]} {
      lappend ends $first
    }
  }
  if {[llength $ends] == 2} {
    set inside [expr {([lindex $ends 0] + [lindex $ends 1]) / 2}]
  }
}

proc partition_mean {block inside} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcb_port"} {
      set sum [expr {$sum + [rise_latency [$inst getName]/core_clk] + $inside}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The top's register branch starts at the clock mux, the first cell behind
# the core_clk port that is neither a tree cell nor a partition
set front [list [[$block findBTerm core_clk] getNet]]
set mux ""
while {$mux eq "" && [llength $front] > 0} {
  set next_front {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend next_front [[$inst findITerm Y] getNet]
      } elseif {$mux eq ""} {
        set mux $inst
      }
    }
  }
  set front $next_front
}
if {$mux eq ""} {
  error "Clock delay: no clock mux behind core_clk"
}
set branch [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y

# Delay cells between the mux and the branch, one at a time, until the
# top's registers sit on the partitions' mean arrival
set target [partition_mean $block $inside]
set top_mean [mean_clock_arrival core_clk slow]
puts [format "Clock delay: partition registers at %.1f ps (%.1f ps inside), top registers at %.1f ps" \
  $target $inside $top_mean]
set added 0
while {$target - $top_mean > $::env(CLOCK_DELAY_TOLERANCE) && $added < 40} {
  set cell [insert_buffer -net [$branch getName] -buffer_cell $::env(CLOCK_DELAY_CELL) \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name clock_delay -net_name clock_delay_net]
  set_dont_touch $cell
  incr added
  estimate_parasitics -placement
  set target [partition_mean $block $inside]
  set top_mean [mean_clock_arrival core_clk slow]
}
puts [format "Clock delay: %d cells, partition registers at %.1f ps, top registers at %.1f ps" \
  $added $target $top_mean]
detailed_placement

# Shift: the partitions' registers see scan_clk after their pin's arrival
# plus their own latency in shift, which the functional view can't carry,
# so the view step writes it beside the view. Delay cells ahead of the
# mux's scan_clk input bring the top's registers to them, in shift alone.
set stream [open $::env(PARTITION_VIEWS)/tcb_port_shift_latency.txt]
if {![regexp {scan_clk ([0-9.]+)} [read $stream] match scan_inside]} {
  error "Clock delay: no scan_clk latency beside the partition's views"
}
close $stream
source [file join [file dirname [info script]] ../common/modes.tcl]
set_mode shift

proc scan_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene shift_slow -digits 6 $pin]
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "Clock delay: no scan_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc partition_scan_mean {block inside} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcb_port"} {
      set sum [expr {$sum + [scan_arrival [$inst getName]/scan_clk] + $inside}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set scan_pin [$mux findITerm B1]
set target [partition_scan_mean $block $scan_inside]
set top_mean [mean_clock_arrival scan_clk shift_slow]
puts [format "Clock delay: partition registers at %.1f ps in shift (%.1f ps inside), top registers at %.1f ps" \
  $target $scan_inside $top_mean]
set added 0
while {$target - $top_mean > $::env(CLOCK_DELAY_TOLERANCE) && $added < 40} {
  set cell [insert_buffer -load_pins [list [$mux getName]/B1] -buffer_cell $::env(CLOCK_DELAY_CELL) \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name scan_clock_delay -net_name scan_clock_delay_net]
  set_dont_touch $cell
  incr added
  estimate_parasitics -placement
  set target [partition_scan_mean $block $scan_inside]
  set top_mean [mean_clock_arrival scan_clk shift_slow]
}
puts [format "Clock delay: %d cells in shift, partition registers at %.1f ps, top registers at %.1f ps" \
  $added $target $top_mean]
set_mode func
detailed_placement

# Hold repair may take the kit's delay cells here, which the dont-use
# list bars with the other xp cells. Each lane input needs about 100 ps
# at the fast corner before the partition's input registers, seven BUFx2
# where HB4xp67 takes three.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

source [file join [file dirname [info script]] ../common/post_cts.tcl]
