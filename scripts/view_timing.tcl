# Port timing of a level's Liberty views against flat timing of its netlists

set level $::env(CHECK_LEVEL)
set side $::env(VIEW_SIDE)
set out $::env(REPORT_DIR)
file mkdir $out

# A view's slack at a port may differ from flat timing's by the margin that
# the repairs keep at both levels for that check: 10 ps in setup, 5 ps in
# hold. Beyond that a kinder view could hide a miss at the chip, and a
# harsher one could show a miss that isn't there.
set margins {setup 10.0 hold 5.0}

# Port groups of each level and mode, with the budget outside the block
set groups [dict create]
dict set groups bassoon_tcb func {
  "lanes"                 {lane_data_* lane_frame_*}                       "1250 ps on rx_clk_N"
  "histogram"             {hist_data* hist_bx* hist_valid}                 "375 ps"
  "configuration in"      {cfg_req_data* cfg_req_valid cfg_rsp_ready}      "415 ps"
  "configuration out"     {cfg_req_ready cfg_rsp_data* cfg_rsp_valid}      "415 ps"
  "bx_strobe"             {bx_strobe}                                      "460 ps"
  "rst"                   {rst}                                            "460 ps"
  "scan outputs"          {scan_out*}                                      "10% of the period"
}
dict set groups bassoon_tcb shift {
  "inputs"                {lane_* rst bx_strobe cfg_req_data* cfg_req_valid cfg_rsp_ready scan_in*}  "40% of the period"
  "outputs"               {hist_* cfg_req_ready cfg_rsp_* scan_out*}       "40% of the period"
}
dict set groups tcb_port func {
  "lanes"                 {lane_data_* lane_frame_*}                       "1350 ps on rx_clk_N"
  "core inputs"           {rst bx_release bx_tag* cfg_in_data* cfg_in_valid cfg_out_ready}  "60% of the period"
  "core outputs"          {cfg_in_ready cfg_out_data* cfg_out_valid scan_out*}              "60% of the period"
  "cell streams"          {cell_valid* cell_bx_parity* cell_data*}         "75% of the period"
}
dict set groups tcb_port shift {
  "inputs"                {lane_* rst bx_release bx_tag* cfg_in_data* cfg_in_valid cfg_out_ready scan_in*}  "60% of the period"
  "outputs"               {cell_* cfg_in_ready cfg_out_* scan_out*}        "60% of the period"
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) can't be read"
  }
  return $::env($name)
}

# Latest or earliest arrival at an input port, from the timer's own report
proc port_arrival {port scene delay} {
  with_output_to_variable text [list report_arrival -scene $scene $port]
  set times {}
  foreach {match early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend times [expr {$delay eq "max" ? $late : $early}]
  }
  if {![llength $times]} {
    error "no arrival at [get_full_name $port] in $scene"
  }
  return [tcl::mathfunc::[expr {$delay eq "max" ? "max" : "min"}] {*}$times]
}

# Figures of every timed port in one mode, as lines of
# "mode corner port figure value". Inputs give the latest (setup) and
# earliest (hold) time at which data may arrive, outputs the latest and
# earliest arrival, both from the worst path at the port.
proc port_figures {mode scenes} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    foreach scene $scenes corner {slow fast} {
      foreach delay {max min} {
        set from_or_to [expr {$input ? "-from" : "-to"}]
        set ends [find_timing_paths $from_or_to $port -path_delay $delay -scenes $scene -sort_by_slack]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {$input} {
          set arrival [port_arrival $port $scene $delay]
          set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
        } else {
          set arrival [get_property $end arrival]
          set required [get_property $end required]
        }
        lappend lines [list $mode $corner $name ${delay}_arrival $arrival]
        lappend lines [list $mode $corner $name ${delay}_required $required]
      }
    }
  }
  return $lines
}

# Flat side: the routed level with its parasitics, every mode, figures to a file
if {$side eq "flat"} {
  source [file dirname [info script]]/flat_design.tcl
  set stream [open $out/flat_figures.txt w]
  foreach mode $modes {
    if {[llength $modes] > 1} {
      set_mode $mode
    }
    set lines [port_figures $mode [dict get $scenes $mode]]
    foreach line $lines {
      puts $stream $line
    }
    puts "View timing: $mode, [llength $lines] figures of flat timing"
  }
  close $stream
  exit 0
}

# View side: one instance of the level's Liberty cell, whose pins are the
# ports of the level's netlist, timed with the same constraints
set mode $::env(VIEW_MODE)
set flat_figures [input_file FLAT_FIGURES]
set netlist [input_file CHECK_VIEW_PORTS]
set view_libs [dict create slow [input_file CHECK_VIEW_SLOW] fast [input_file CHECK_VIEW_FAST]]

set ports {}
set stream [open $netlist]
set header 0
while {[gets $stream line] >= 0} {
  if {[regexp "^module $level\\M" $line]} {
    set header 1
  } elseif {$header && [regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+);} $line match direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {$header && [llength $ports] && ![regexp {^\s*(input|output)\s} $line]} {
    break
  }
}
close $stream
if {![llength $ports]} {
  error "no ports of $level in $netlist"
}
set wrapper $out/view_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${level}_view ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  puts $stream "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
}
set connections [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}]
puts $stream "  $level u_view ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

define_corners slow fast
foreach corner {slow fast} {
  set libraries [concat $::env([string toupper $corner]_LIB_FILES) [dict get $view_libs $corner]]
  foreach library $libraries {
    if {![file readable $library]} {
      error "Liberty file $library can't be read"
    }
    read_liberty -corner $corner $library
  }
}
read_verilog $wrapper
link_design ${level}_view
set ::clock_tree_built 1
read_sdc [input_file CHECK_SDC]
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}

# Figures of both sides, by port and figure
set view [dict create]
foreach line [port_figures $mode {slow fast}] {
  lassign $line line_mode corner port figure value
  dict set view [list $corner $port $figure] $value
}
set flat [dict create]
set stream [open $flat_figures]
while {[gets $stream line] >= 0} {
  lassign $line line_mode corner port figure value
  if {$line_mode eq $mode} {
    dict set flat [list $corner $port $figure] $value
  }
}
close $stream
if {![dict size $flat]} {
  error "$flat_figures holds no figures of $mode"
}

set summary [open $out/summary.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
set misses 0

# Every figure of one side must have its twin on the other
set missing {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
  if {![dict exists $flat $key]} {
    lappend missing "[lindex $key 1] [lindex $key 2] at [lindex $key 0]: in the view, not in flat timing"
  } elseif {![dict exists $view $key]} {
    lappend missing "[lindex $key 1] [lindex $key 2] at [lindex $key 0]: in flat timing, not in the view"
  }
}
foreach text [lrange $missing 0 19] {
  say "missing figure, $text: FAIL"
}
if {[llength $missing] > 20} {
  say "missing figure, [expr {[llength $missing] - 20}] more: FAIL"
}
incr misses [llength $missing]

# Each port's group
set group_of [dict create]
set group_table [dict get $groups $level $mode]
foreach {group patterns budget} $group_table {
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {![dict exists $group_of $name]} {
        dict set group_of $name $group
      }
    }
  }
}

# Worst figure of each group on both sides, and the slack that each side
# gives at the budget. The other end of each path stays as flat timing has
# it, so the slack of the view less that of flat timing is the view's error
# at that port: positive where the view is too kind.
set figure_names {
  max_required  "latest input"     min  max_arrival   1   setup
  min_required  "earliest input"   max  min_arrival   -1  hold
  max_arrival   "latest output"    max  max_required  -1  setup
  min_arrival   "earliest output"  min  min_required  1   hold
}
say [format "%-18s  %5s  %-4s  %-15s  %9s  %9s  %10s  %10s  %9s  %9s  %s" \
  group ports corner figure "flat (ps)" "view (ps)" "flat slack" "view slack" "kinder" "harsher" verdict]
set differences {}
foreach {group patterns budget} $group_table {
  set members [lsort [dict keys [dict filter $group_of value $group]]]
  foreach corner {slow fast} {
    foreach {figure label pick other sign check} $figure_names {
      set counted 0
      set worst_flat ""
      set worst_view ""
      set flat_slack ""
      set view_slack ""
      set kinder 0.0
      set harsher 0.0
      foreach port $members {
        set input [expr {[get_property [get_ports $port] direction] eq "input"}]
        if {$input != [string match *_required $figure]} {
          continue
        }
        set key [list $corner $port $figure]
        if {![dict exists $flat $key] || ![dict exists $view $key]} {
          continue
        }
        incr counted
        set flat_value [dict get $flat $key]
        set view_value [dict get $view $key]
        set worst_flat [expr {$worst_flat eq "" ? $flat_value : [tcl::mathfunc::$pick $worst_flat $flat_value]}]
        set worst_view [expr {$worst_view eq "" ? $view_value : [tcl::mathfunc::$pick $worst_view $view_value]}]

        set other_end [dict get $flat [list $corner $port $other]]
        set slack_flat [expr {$sign * ($flat_value - $other_end)}]
        set slack_view [expr {$sign * ($view_value - $other_end)}]
        set flat_slack [expr {$flat_slack eq "" ? $slack_flat : min($flat_slack, $slack_flat)}]
        set view_slack [expr {$view_slack eq "" ? $slack_view : min($view_slack, $slack_view)}]
        set error [expr {$slack_view - $slack_flat}]
        set kinder [expr {max($kinder, $error)}]
        set harsher [expr {max($harsher, -$error)}]
        lappend differences [list [expr {abs($error)}] $error $corner $port $label $flat_value $view_value]
      }
      if {!$counted} {
        continue
      }
      set verdict [expr {max($kinder, $harsher) <= [dict get $margins $check] ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr misses
      }
      say [format "%-18s  %5d  %-4s  %-15s  %9.1f  %9.1f  %10.1f  %10.1f  %9.1f  %9.1f  %s" \
        $group $counted $corner $label $worst_flat $worst_view $flat_slack $view_slack $kinder $harsher $verdict]
    }
  }
}

# The largest errors, port by port
set stream [open $out/largest_differences.txt w]
puts $stream [format "%-24s  %-4s  %-15s  %10s  %10s  %10s" port corner figure "flat (ps)" "view (ps)" "error (ps)"]
foreach difference [lrange [lsort -real -decreasing -index 0 $differences] 0 49] {
  lassign $difference size error corner port label flat_value view_value
  puts $stream [format "%-24s  %-4s  %-15s  %10.1f  %10.1f  %10.1f" $port $corner $label $flat_value $view_value $error]
}
close $stream

# Every group of the mode must have been compared
foreach {group patterns budget} $group_table {
  set compared 0
  foreach key [dict keys $flat] {
    if {[dict exists $group_of [lindex $key 1]] && [dict get $group_of [lindex $key 1]] eq $group && [dict exists $view $key]} {
      set compared 1
      break
    }
  }
  if {!$compared} {
    say "group $group ($budget): no figure on both sides: FAIL"
    incr misses
  }
}

# Ports that no group names
set ungrouped {}
foreach key [dict keys $flat] {
  if {![dict exists $group_of [lindex $key 1]]} {
    lappend ungrouped [lindex $key 1]
  }
}
set ungrouped [lsort -unique $ungrouped]
if {[llength $ungrouped]} {
  say "[llength $ungrouped] timed ports in no group, first [lindex $ungrouped 0]: FAIL"
  incr misses
}

say [format "view timing %s %s: %d figures of each side compared, within %.0f ps in setup and %.0f ps in hold" \
  $level $mode [dict size $flat] [dict get $margins setup] [dict get $margins hold]]
if {$misses} {
  say "view timing: FAIL, $misses misses"
  close $summary
  exit 1
}
say "view timing: PASS"
close $summary
