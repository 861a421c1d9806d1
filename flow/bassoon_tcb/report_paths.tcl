# Placement timing of the top by path class, for the run records
#
# Setup at the slow corner on placement parasitics, with the constraints'
# derates and uncertainty and ideal clocks. Every failing endpoint is
# counted by the units of its start and end, and the worst path of each
# crossbar and bank class is written out with its cell and wire delays.
# Buffers count as cells, so the wire share is the RC of the wires alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]

# Unit of an instance, from the RTL's hierarchy
proc unit_of {name} {
  foreach {pattern unit} {
    {^u_cell_xbar\.g_queue\[}          queue
    {^u_cell_xbar\.g_arbiter\[}        arbiter
    {^u_cell_xbar\.}                   xbar
    {\.u_ram\.u_macro$}                ram
    {^g_bank\[}                        bank
    {^u_hist_out\.}                    hist_out
    {^u_cfg_hub\.}                     cfg_hub
    {^u_bx_timing\.}                   bx_timing
    {^u_port_[0-7]$}                   partition
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

proc point_unit {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  return [unit_of [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# Cell and wire shares of a path's data arrival
proc delay_split {path} {
  set cell 0.0
  set wire 0.0
  set stages 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr stages
      }
    }
    set previous $arrival
  }
  return [list $cell $wire $stages]
}

# Setup by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -corner slow -path_group $name \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $summary [format "setup %-10s no constrained endpoint" $name]
    continue
  }
  puts $summary [format "setup %-10s endpoints %6d  failing %6d  WNS %8.1f ps  TNS %10.1f ps" \
    $name [llength $paths] $failing $worst $total]
}

# core_clk to core_clk alone, without paths that other clocks launch
set worst ""
set total 0.0
set failing 0
foreach path [find_timing_paths -path_delay max -corner slow -from [get_clocks core_clk] \
    -to [get_clocks core_clk] -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
}
puts $summary [format "setup %-10s failing %6d  WNS %8.1f ps  TNS %10.1f ps  (launched by core_clk)" \
  core_clk $failing $worst $total]

# Failing core_clk endpoints by start and end unit
set classes [dict create]
set worst_path [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -path_group core_clk \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set class "[point_unit [get_property $path startpoint]] -> [point_unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  dict incr classes $class
  if {![dict exists $worst_path $class] || $slack < [get_property [dict get $worst_path $class] slack]} {
    dict set worst_path $class $path
  }
}
puts $summary "\nFailing core_clk endpoints by unit"
puts $summary [format "  %-26s %8s %10s %8s %8s %7s" class endpoints "WNS ps" "cell ps" "wire ps" stages]
foreach class [lsort [dict keys $classes]] {
  set path [dict get $worst_path $class]
  lassign [delay_split $path] cell wire stages
  puts $summary [format "  %-26s %8d %10.1f %8.1f %8.1f %7d" $class [dict get $classes $class] \
    [get_property $path slack] $cell $wire $stages]
}

# Worst path of each crossbar and bank class, failing or not
set watched {
  queue_to_bank    {queue arbiter}
  bank_to_queue    {arbiter queue}
  queue_to_drops   {queue xbar}
  ram_to_bank      {ram bank}
  bank_forward     {bank bank}
  arbiter_to_bank  {arbiter bank}
}
puts $summary "\nWorst path of each crossbar and bank class"
foreach {label units} $watched {
  lassign $units from_unit to_unit
  set starts {}
  set ends {}
  foreach inst [get_cells *] {
    set unit [unit_of [get_full_name $inst]]
    if {$unit eq $from_unit} {
      lappend starts $inst
    }
    if {$unit eq $to_unit} {
      lappend ends $inst
    }
  }
  set path ""
  foreach candidate [find_timing_paths -path_delay max -corner slow -from $starts -to $ends] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    puts $summary [format "  %-16s no path" $label]
    continue
  }
  lassign [delay_split $path] cell wire stages
  puts $summary [format "  %-16s slack %8.1f ps  cell %7.1f ps  wire %7.1f ps  stages %3d  %s -> %s" \
    $label [get_property $path slack] $cell $wire $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -corner slow -from $starts -to $ends \
    -format full_clock_expanded -fields {fanout capacitance slew input_pins} -digits 1 \
    > $out/$label.txt
}

# Worst paths overall
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $out/worst_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew input_pins} -digits 1 > $out/worst_path.txt

# Area and utilization of the band's rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "\ncells %d, cell area %.1f um2, row area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $summary

set stream [open $out/summary.txt]
puts [read $stream]
close $stream
