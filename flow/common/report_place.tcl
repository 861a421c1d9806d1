# Timing and area of a saved stage, for the run records
#
# Setup per clock at the slow corner and hold at the fast corner, with the
# constraints' derates and uncertainty. Before the tree the clocks are
# ideal and parasitics come from placement. Given CHECK_SHIFT_SDC, the
# stage has its tree: the clocks are propagated, both modes are timed, and
# the latency of each clock at its registers is given. CHECK_PARASITICS
# names the parasitics: placement (the default), global_routing, or a
# SPEF file of the routed stage.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set tree [env_var_exists_and_non_empty CHECK_SHIFT_SDC]
set parasitics [expr {[env_var_exists_and_non_empty CHECK_PARASITICS] ? $::env(CHECK_PARASITICS) : "placement"}]
proc annotate {parasitics} {
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  } else {
    read_spef $parasitics
  }
}

# Modes: func alone before the tree, func and shift after it. The scenes
# of shift must exist before its constraints measure the clock arrival.
if {$tree} {
  set ::clock_tree_built 1
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
  annotate $parasitics
  read_sdc -mode shift $::env(CHECK_SHIFT_SDC)
  read_sdc -mode func $::env(CHECK_SDC)
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set modes {func {slow fast} shift {shift_slow shift_fast}}
} else {
  read_sdc $::env(CHECK_SDC)
  annotate $parasitics
  set modes {func {slow fast}}
}

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]

proc total_slack {paths} {
  set total 0.0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Setup by clock at the slow corner, hold at the fast corner
dict for {mode scenes} $modes {
  lassign $scenes slow fast
  if {$tree} {
    set_mode $mode
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst_path [find_timing_paths -path_delay max -scenes $slow -path_group $name]
    set worst [expr {[llength $worst_path] ? [format %.1f [get_property $worst_path slack]] : "none"}]
    set paths [find_timing_paths -path_delay max -scenes $slow -path_group $name \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    lassign [total_slack $paths] ignored total
    puts $summary [format "setup %-5s %-10s WNS %8s ps  TNS %10.1f ps  violating endpoints %d" \
      $mode $name $worst $total [llength $paths]]
    report_checks -path_delay max -scenes $slow -path_group $name -group_path_count 3 \
      -format full_clock_expanded -fields {fanout capacitance} -digits 1 > $out/setup_${mode}_$name.txt
  }
  set paths [find_timing_paths -path_delay min -scenes $fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  lassign [total_slack $paths] worst total
  puts $summary [format "hold  %-5s all        WNS %8s ps  TNS %10.1f ps  violating endpoints %d" \
    $mode [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total [llength $paths]]
  report_checks -path_delay min -scenes $fast -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $out/hold_$mode.txt
}

# Slew and load limits, in each mode at every corner
dict for {mode scenes} $modes {
  if {$tree} {
    set_mode $mode
  }
  foreach scene $scenes {
    set report $out/limits_${mode}_$scene.txt
    report_check_types -max_slew -max_capacitance -violators -scenes $scene > $report
    set stream [open $report]
    set pins [regexp -all -line {VIOLATED} [read $stream]]
    close $stream
    puts $summary [format "limits %-5s %-10s slew or load over the limit at %d pins" $mode $scene $pins]
  }
}

# Clock latency at the registers, slow corner, midway between the early
# and late arrival as the derates spread them; clock gates are left out
if {$tree} {
  set_mode func
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      with_output_to_variable text [list report_arrival -scene slow $pin]
      if {[regexp "\\($name \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text match early late]} {
        lappend latencies [expr {($early + $late) / 2}]
      }
    }
    if {[llength $latencies] == 0} {
      puts $summary [format "clock %-10s no register at this level" $name]
      continue
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $summary [format "clock %-10s registers %5d  latency %6.1f to %6.1f ps, mean %6.1f ps  skew %5.1f ps" \
      $name [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
      [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  }
}

# Area, utilization and threshold mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match {*_SL} [$master getName]]} {
    incr slvt
  }
  if {[string match {SDF*} [$master getName]]} {
    incr flops
  }
}
puts $summary [format "cells %d, scan flops %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
close $summary

set stream [open $out/summary.txt]
puts [read $stream]
close $stream
