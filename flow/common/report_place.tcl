# Timing and area of a placed level, for the run records
#
# Setup per clock at the slow corner and hold at the fast corner, on
# placement parasitics with the constraints' derates and uncertainty.
# Clocks are ideal until the tree is built.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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

# Setup by clock at the slow corner
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst_path [find_timing_paths -path_delay max -corner slow -path_group $name]
  set worst [expr {[llength $worst_path] ? [format %.1f [get_property $worst_path slack]] : "none"}]
  set paths [find_timing_paths -path_delay max -corner slow -path_group $name \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  lassign [total_slack $paths] ignored total
  puts $summary [format "setup %-10s WNS %8s ps  TNS %10.1f ps  violating endpoints %d" \
    $name $worst $total [llength $paths]]
  report_checks -path_delay max -corner slow -path_group $name -group_path_count 3 \
    -format full_clock_expanded -fields {fanout capacitance} -digits 1 > $out/setup_$name.txt
}

# Hold at the fast corner
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
lassign [total_slack $paths] worst total
puts $summary [format "hold  all        WNS %8s ps  TNS %10.1f ps  violating endpoints %d" \
  [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total [llength $paths]]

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
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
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
