# Standard-cell power in idle against the workload, from gate-level activity

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) can't be read"
  }
  return $::env($name)
}

set idle_limit 15.0
set level $::env(CHECK_LEVEL)

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

# Design at the typical corner, with the routed parasitics
foreach library $::env(TYPICAL_LIB_FILES) {
  if {![file readable $library]} {
    error "Liberty file $library can't be read"
  }
  read_liberty $library
}
read_verilog [input_file CHECK_PORT_NETLIST]
if {$level eq "bassoon_tcb"} {
  read_verilog [input_file CHECK_TOP_NETLIST]
}
link_design $level
if {$level eq "bassoon_tcb"} {
  read_spef [input_file CHECK_TOP_SPEF]
  foreach partition [get_cells -hierarchical -filter "is_hierarchical == true" *] {
    read_spef -path [get_full_name $partition] [input_file CHECK_PORT_SPEF]
  }
} else {
  read_spef [input_file CHECK_PORT_SPEF]
}
read_sdc [input_file CHECK_SDC]

# Scopes of the dump that hold the design: the top, or each partition
# instance of the testbench when the partition is judged alone
set bench $::env(BENCH_SCOPE)
if {$level eq "bassoon_tcb"} {
  set scopes [list $bench]
} else {
  set scopes [lmap port {0 1 2 3 4 5 6 7} {string cat $bench /u_port_$port}]
}

# Standard cells alone: sequential, combinational and clock power, with
# the RAMs (macro) and pads left out
proc cell_power {} {
  with_output_to_variable text {report_power -format json}
  set groups {}
  foreach group {Sequential Combinational Clock} {
    set pattern [string map [list GROUP $group] {"GROUP": \{[^\}]*"total": ([-+0-9.eE]+)}]
    if {![regexp $pattern $text match power]} {
      error "report_power gives no $group power"
    }
    dict set groups $group $power
  }
  return $groups
}

proc activity_power {run vcd} {
  global scopes
  set total 0.0
  foreach scope $scopes {
    read_vcd -scope $scope $vcd
    if {$run eq "idle" && [info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
      source $::env(CHECK_FAULTS)
    }

    # Every pin must take its activity from the dump, none from estimates
    with_output_to_variable text {report_activity_annotation}
    if {![regexp -line {^unannotated\s+([0-9]+)$} $text match missing]} {
      error "can't read the activity annotation of $vcd under $scope"
    }
    if {$missing} {
      error "$missing pins under $scope have no activity in $vcd"
    }
    set groups [cell_power]
    set power [tcl::mathop::+ {*}[dict values $groups]]
    say [format "%-9s  %-26s  %9.3f  %9.3f  %9.3f  %9.3f" $run $scope {*}[lmap value [dict values $groups] {
      expr {$value * 1e3}
    }] [expr {$power * 1e3}]]
    set total [expr {$total + $power}]
  }
  return $total
}

say [format "%-9s  %-26s  %9s  %9s  %9s  %9s" run scope sequential logic clock "all (mW)"]
set workload [activity_power workload [input_file WORKLOAD_VCD]]
set idle [activity_power idle [input_file IDLE_VCD]]
if {$workload <= 0} {
  error "the workload draws no power"
}
set share [expr {100.0 * $idle / $workload}]
say [format "idle %.3f mW, workload %.3f mW: idle is %.1f%% of full load (limit %.0f%%)" \
  [expr {$idle * 1e3}] [expr {$workload * 1e3}] $share $idle_limit]
if {$share > $idle_limit} {
  say "idle power: FAIL"
  close $summary
  exit 1
}
say "idle power: PASS"
close $summary
