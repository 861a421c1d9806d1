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

set started [clock seconds]
set idle_limit 15.0
set level $::env(CHECK_LEVEL)
source [file join [file dirname [info script]] idle_budget.tcl]
if {[lsort [dict keys $idle_budget]] ne {leakage logic registers trees}} {
  error "the idle budget must give leakage, logic, trees and registers, not [dict keys $idle_budget]"
}
set share_sum [tcl::mathop::+ {*}[dict values $idle_budget]]
if {$share_sum > $idle_limit + 1e-9} {
  error "the idle shares add up to $share_sum%, more than the limit of $idle_limit%"
}

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
set breakdown [open $out/breakdown.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
proc write {text} {
  puts $::breakdown $text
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

# Units by instance name. The netlists are flat within a level, so a named
# register or gate keeps its RTL path as a prefix, and a partition of the
# top keeps its instance as a level of hierarchy.
set unit_patterns {
  tcb_port {
    {g_lane\[[0-9]+\]\.u_lane_rx} u_deskew u_unpack {g_pipe\[[0-9]+\]\.u_convert} u_regs
  }
  bassoon_tcb {
    {u_port_[0-9]+} u_bx_timing u_cfg_hub {u_cell_xbar\.g_queue\[[0-9]+\]\.u_queue}
    {u_cell_xbar\.g_arbiter\[[0-9]+\]\.u_arbiter} u_cell_xbar {g_bank\[[0-9]+\]\.u_hist_bank} u_hist_out
  }
}
proc named_unit {name} {
  foreach pattern [dict get $::unit_patterns $::level] {
    if {[regexp "^($pattern)(\[./\]|\$)" $name match unit]} {
      return $unit
    }
  }
  return ""
}
proc owner {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Kinds of library cell
set registers {}
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}
set cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set reference [get_property $cell ref_name]
  if {![info exists is_memory($reference)]} {
    set library_cell [get_lib_cells -of_objects $cell]
    set is_memory($reference) [expr {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]}]
    set is_gate($reference) [get_property $library_cell is_clock_gate]
  }
  if {$is_memory($reference)} {
    set is_ram([get_full_name $cell]) 1
    continue
  }
  set name [get_full_name $cell]
  set reference_of($name) $reference
  lappend cells $cell
  if {[info exists is_register($name)]} {
    lappend registers $cell
  }
}

# Cells without a unit in their name take the unit of the cells that they
# drive, when those lie in one unit, and count as glue otherwise. Registers
# of the level's own glue close loops among such cells, so a loop that
# waits on itself is settled by the loads already known.
set pending {}
foreach cell $cells {
  set name [get_full_name $cell]
  set unit [named_unit $name]
  if {$unit ne ""} {
    set unit_of($name) $unit
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads [owner [get_full_name $load]]
    }
  }
  set loads_of($name) [lsort -unique $loads]
  lappend pending $name
}
set settle 0
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    set units {}
    set ready 1
    foreach load $loads_of($name) {
      if {[info exists unit_of($load)]} {
        lappend units $unit_of($load)
      } elseif {[named_unit $load] ne ""} {
        lappend units [named_unit $load]
      } elseif {[info exists loads_of($load)] && !$settle} {
        set ready 0
        break
      }
    }
    if {!$ready} {
      lappend waiting $name
      continue
    }
    set units [lsort -unique $units]
    set unit_of($name) [expr {[llength $units] == 1 ? [lindex $units 0] : "glue"}]
  }
  set settle [expr {[llength $waiting] == [llength $pending]}]
  set pending $waiting
}

# Clock trees, walked from each clock's source: cells above every gate,
# the gates, cells below a gate, and the registers' clock pins
proc clock_domain {clock cell_name} {
  if {[string match rx_clk* $clock]} {
    return rx_clk
  }
  if {$::level eq "bassoon_tcb" && [string first / $cell_name] < 0} {
    return "top $clock"
  }
  return "partition $clock"
}
set work {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend work [list [get_nets [get_full_name $source]] free [get_name $clock]]
  }
}
set clock_as_data 0
for {set index 0} {$index < [llength $work]} {incr index} {
  lassign [lindex $work $index] net position clock
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set pin_name [get_full_name $load]
    if {[get_property $load is_hierarchical]} {
      lappend work [list [get_nets $pin_name] $position $clock]
      continue
    }
    set name [owner $pin_name]
    if {[info exists is_ram($name)] && $position eq "free"} {
      lappend free_leaves([named_unit $name]) "RAM pin"
    }
    if {![info exists reference_of($name)] || [info exists position_of($name)] || [info exists clocked_by($name)]} {
      continue
    }
    if {![info exists root_pin($clock)]} {
      set root_pin($clock) $load
    }
    if {[info exists is_register($name)]} {
      if {[get_property $load is_register_clock]} {
        set clocked_by($name) [list [clock_domain $clock $name] $position $load $clock]
        if {$position eq "free"} {
          lappend free_leaves($unit_of($name)) register
        }
      } else {
        incr clock_as_data
      }
      continue
    }
    set cell [get_cells $name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$is_gate($reference_of($name))} {
      set position_of($name) gate
      set below gated
      if {$position eq "free"} {
        lappend free_leaves($unit_of($name)) gate
      }
    } else {
      set clock_outputs [lmap pin $outputs {expr {[llength [get_property $pin clocks]] > 0}}]
      if {[lsearch $clock_outputs 0] >= 0} {
        incr clock_as_data
        continue
      }
      set position_of($name) $position
      set below $position
    }
    set domain_of($name) [clock_domain $clock $name]
    foreach pin $outputs {
      set next [get_nets -quiet -of_objects $pin]
      if {$next ne ""} {
        lappend work [list $next $below $clock]
      }
    }
  }
}
puts "clock tree: [array size position_of] cells, [array size clocked_by] register clock pins, $clock_as_data other loads"
set register_clock_pins [lmap register [array names clocked_by] {lindex $clocked_by($register) 2}]
set register_outputs [get_pins -of_objects $registers -filter "direction == output"]

# Standard cells alone: sequential, combinational and clock power, with
# the RAMs (macro) and pads left out
proc cell_power {} {
  with_output_to_variable text {report_power -format json -digits 6}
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

# Internal, switching and leakage power of each cell, by name. The report
# escapes the brackets of bus bits, which get_full_name does not.
proc instance_power {cell_list} {
  with_output_to_variable text {report_power -instances $cell_list -digits 6}
  set result {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line \
        match internal switching leakage total name]} {
      dict set result [string map {\\[ [ \\] ]} $name] [list $internal $switching $leakage]
    }
  }
  if {[dict size $result] != [llength $cell_list]} {
    error "report_power gives [dict size $result] of [llength $cell_list] cells"
  }
  return $result
}

proc add {variable key value} {
  upvar #0 $variable table
  if {[info exists table($key)]} {
    set table($key) [expr {$table($key) + $value}]
  } else {
    set table($key) $value
  }
}

# Each pin of the list without activity, keeping its duty. Every setting
# makes the timer propagate activity again on the next query, so all
# duties are read first and pins of one duty are set together.
proc quiet_pins {pin_list} {
  set by_duty {}
  foreach pin $pin_list {
    dict lappend by_duty [lindex [get_property $pin activity] 1] $pin
  }
  dict for {duty pins} $by_duty {
    set_power_activity -pins $pins -density 0 -duty $duty
  }
}

proc activity_power {run vcd} {
  global scopes cells registers unit_of position_of domain_of clocked_by is_register root_pin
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

    # Each cell by unit and group, leakage apart
    set sums {Sequential 0.0 Combinational 0.0 Clock 0.0}
    dict for {name figures} [instance_power $cells] {
      lassign $figures internal switching leakage
      if {[info exists position_of($name)]} {
        set group clock
        add ::clock_split,$run "$domain_of($name),$position_of($name),switching" [expr {$internal + $switching}]
        add ::clock_split,$run "$domain_of($name),$position_of($name),leakage" $leakage
        add ::unit_clock,$run "$unit_of($name),$position_of($name)" [expr {$internal + $switching}]
        dict set sums Clock [expr {[dict get $sums Clock] + $internal + $switching + $leakage}]
      } elseif {[info exists is_register($name)]} {
        set group registers
        dict set sums Sequential [expr {[dict get $sums Sequential] + $internal + $switching + $leakage}]
      } else {
        set group logic
        dict set sums Combinational [expr {[dict get $sums Combinational] + $internal + $switching + $leakage}]
      }
      add ::unit_power,$run "$unit_of($name),$group,switching" [expr {$internal + $switching}]
      add ::unit_power,$run "$unit_of($name),$group,leakage" $leakage
    }
    foreach group {Sequential Combinational Clock} {
      set reported [dict get $groups $group]
      set summed [dict get $sums $group]
      if {abs($summed - $reported) > 1e-3 * $reported + 1e-9} {
        error [format "%s under %s: the cells of the %s group add up to %.6f mW, report_power gives %.6f mW" \
          $run $scope $group [expr {$summed * 1e3}] [expr {$reported * 1e3}]]
      }
    }

    # Clock edges at each register, against the clock's full rate at its
    # first load
    foreach clock [array names root_pin] {
      set full($clock) [lindex [get_property $root_pin($clock) activity] 0]
    }
    foreach name [array names clocked_by] {
      lassign $clocked_by($name) domain position pin clock
      set density [lindex [get_property $pin activity] 0]
      add ::unit_registers,$run "$unit_of($name),clocked" [expr {$density > 0}]
      add ::unit_registers,$run "$unit_of($name),every edge" [expr {$density >= 0.99 * $full($clock)}]
    }

    puts "$run under $scope: cells done at [expr {[clock seconds] - $::started}] s"

    # Clock pins of the registers: internal power with the outputs quiet,
    # less the same with the clock pins quiet too
    quiet_pins $::register_outputs
    set clocked [instance_power $registers]
    quiet_pins $::register_clock_pins
    set unclocked [instance_power $registers]
    unset_power_activity -pins $::register_outputs
    unset_power_activity -pins $::register_clock_pins
    dict for {name figures} $clocked {
      set clock_pin [expr {[lindex $figures 0] - [lindex [dict get $unclocked $name] 0]}]
      if {[info exists clocked_by($name)]} {
        add ::clock_split,$run "[lindex $clocked_by($name) 0],register pins,switching" $clock_pin
      }
      add ::unit_clock,$run "$unit_of($name),register pins" $clock_pin
    }
  }
  return $total
}

proc figure {variable key} {
  upvar #0 $variable table
  if {[info exists table($key)]} {
    return $table($key)
  }
  return 0.0
}
proc mw {value} {
  return [format %.3f [expr {$value * 1e3}]]
}

say [format "%-9s  %-26s  %9s  %9s  %9s  %9s" run scope sequential logic clock "all (mW)"]
set workload [activity_power workload [input_file WORKLOAD_VCD]]
set idle [activity_power idle [input_file IDLE_VCD]]
if {$workload <= 0} {
  error "the workload draws no power"
}
set share [expr {100.0 * $idle / $workload}]

# Units by group, leakage apart
set units [lsort -unique [lmap name [array names unit_of] {set unit_of($name)}]]
foreach unit $units {
  set unit_total($unit) 0.0
}
foreach key [array names unit_power,idle] {
  set unit [lindex [split $key ,] 0]
  set unit_total($unit) [expr {$unit_total($unit) + [set unit_power,idle($key)]}]
}
set units [lsort -decreasing -command {apply {{a b} {
  expr {$::unit_total($a) < $::unit_total($b) ? -1 : $::unit_total($a) > $::unit_total($b)}
}}} $units]
set scope_count [llength $scopes]
if {$scope_count > 1} {
  write "Power is summed over the $scope_count partition scopes of the dump. Cell and register counts are those"
  write "of one partition, and the counts of clocked registers are the mean over the scopes."
  write ""
}
foreach run {idle workload} {
  write "Power by unit and group, $run run (mW; switching is internal plus net switching)"
  write [format "%-34s  %9s %9s  %9s %9s  %9s %9s  %9s" unit "reg leak" "reg sw" "logic lk" "logic sw" \
    "clock lk" "clock sw" total]
  array unset column_total
  foreach unit $units {
    set row {}
    set sum 0.0
    foreach group {registers logic clock} {
      foreach part {leakage switching} {
        set value [figure unit_power,$run "$unit,$group,$part"]
        lappend row [mw $value]
        set sum [expr {$sum + $value}]
        add column_total "$group,$part" $value
      }
    }
    write [format "%-34s  %9s %9s  %9s %9s  %9s %9s  %9s" $unit {*}$row [mw $sum]]
  }
  set row [lmap key {registers,leakage registers,switching logic,leakage logic,switching clock,leakage clock,switching} {
    mw $column_total($key)
  }]
  write [format "%-34s  %9s %9s  %9s %9s  %9s %9s  %9s" "all units" {*}$row [mw [expr {$run eq "idle" ? $idle : $workload}]]]
  write ""
}

# Kinds of unit, with the instances of each together
proc kind {unit} {
  return [regsub -all {\[[0-9]+\]|_[0-9]+$} $unit {[*]}]
}
foreach unit $units {
  add kind_count [kind $unit] 1
}
set kinds [lsort -unique [lmap unit $units {kind $unit}]]
foreach run {idle workload} {
  write "Power by kind of unit, $run run (mW; instances of a kind together)"
  write [format "%-34s  %5s  %9s %9s  %9s %9s  %9s %9s  %9s" kind count "reg leak" "reg sw" "logic lk" "logic sw" \
    "clock lk" "clock sw" total]
  set rows {}
  foreach kind $kinds {
    set row {}
    set sum 0.0
    foreach group {registers logic clock} {
      foreach part {leakage switching} {
        set value 0.0
        foreach unit $units {
          if {[kind $unit] eq $kind} {
            set value [expr {$value + [figure unit_power,$run "$unit,$group,$part"]}]
          }
        }
        lappend row [mw $value]
        set sum [expr {$sum + $value}]
      }
    }
    lappend rows [list $kind $kind_count($kind) {*}$row [mw $sum]]
  }
  foreach row [lsort -real -decreasing -index end $rows] {
    write [format "%-34s  %5d  %9s %9s  %9s %9s  %9s %9s  %9s" {*}$row]
  }
  write ""
}

# Clock split by clock
set domains [lsort -unique [concat [lmap name [array names domain_of] {set domain_of($name)}] \
  [lmap name [array names clocked_by] {lindex $clocked_by($name) 0}]]]
foreach name [array names position_of] {
  add tree_cells "$domain_of($name),$position_of($name)" 1
}
foreach name [array names clocked_by] {
  add tree_cells "[lindex $clocked_by($name) 0],register pins" 1
  if {[lindex $clocked_by($name) 1] eq "free"} {
    add tree_cells "[lindex $clocked_by($name) 0],ungated registers" 1
  }
}
set positions {free gate gated "register pins"}
set position_names {free "free-running tree" gate "clock gates" gated "gated tree" "register pins" "register clock pins"}
write "Clock power by clock and place in the tree (mW; leakage apart, register clock pins have none of their own)"
write [format "%-22s  %-20s  %7s  %9s %9s  %9s %9s" clock place cells "idle" "idle lk" "workload" "work lk"]
foreach domain $domains {
  foreach position $positions {
    write [format "%-22s  %-20s  %7d  %9s %9s  %9s %9s" $domain [dict get $position_names $position] \
      [expr {int([figure tree_cells "$domain,$position"])}] \
      [mw [figure clock_split,idle "$domain,$position,switching"]] [mw [figure clock_split,idle "$domain,$position,leakage"]] \
      [mw [figure clock_split,workload "$domain,$position,switching"]] [mw [figure clock_split,workload "$domain,$position,leakage"]]]
  }
  write [format "%-22s  %-20s  %7d" $domain "ungated registers" [expr {int([figure tree_cells "$domain,ungated registers"])}]]
}
foreach position $positions {
  set row {}
  foreach key [list tree_cells clock_split,idle clock_split,idle clock_split,workload clock_split,workload] \
      part {"" switching leakage switching leakage} {
    set sum 0.0
    foreach domain $domains {
      set sum [expr {$sum + [figure $key [string trimright "$domain,$position,$part" ,]]}]
    }
    if {$part eq ""} {
      lappend row [expr {int($sum)}]
    } else {
      lappend row [mw $sum]
    }
  }
  write [format "%-22s  %-20s  %7d  %9s %9s  %9s %9s" "all clocks" [dict get $position_names $position] {*}$row]
}
write ""

write "Clock power by unit (mW, switching only)"
write [format "%-34s  %8s %8s %8s %8s   %8s %8s %8s %8s" unit "idle fr" "gates" "gated" "reg pins" \
  "work fr" "gates" "gated" "reg pins"]
foreach unit $units {
  set row {}
  foreach run {idle workload} {
    foreach position $positions {
      lappend row [mw [figure unit_clock,$run "$unit,$position"]]
    }
  }
  write [format "%-34s  %8s %8s %8s %8s   %8s %8s %8s %8s" $unit {*}$row]
}
set row {}
foreach run {idle workload} {
  foreach position $positions {
    set sum 0.0
    foreach unit $units {
      set sum [expr {$sum + [figure unit_clock,$run "$unit,$position"]}]
    }
    lappend row [mw $sum]
  }
}
write [format "%-34s  %8s %8s %8s %8s   %8s %8s %8s %8s" "all units" {*}$row]
write ""

write "Leaves of the free-running trees by unit: gates, registers and RAM clock pins"
write [format "%-34s  %9s %9s %9s" unit gates registers "RAM pins"]
set leaf_total {gate 0 register 0 "RAM pin" 0}
foreach unit [lsort $units] {
  set row [list $unit]
  foreach kind {gate register "RAM pin"} {
    set count 0
    if {[info exists free_leaves($unit)]} {
      set count [llength [lsearch -all -exact $free_leaves($unit) $kind]]
    }
    lappend row $count
    dict incr leaf_total $kind $count
  }
  write [format "%-34s  %9d %9d %9d" {*}$row]
}
write [format "%-34s  %9d %9d %9d" "all units" {*}[dict values $leaf_total]]
write ""

# Registers that take clock edges
foreach name [array names is_register] {
  if {[info exists unit_of($name)]} {
    add register_count $unit_of($name) 1
  }
}
foreach name [array names clocked_by] {
  if {[lindex $clocked_by($name) 1] eq "free"} {
    add ungated_count $unit_of($name) 1
  }
}
proc mean_count {variable key} {
  return [format %g [expr {[figure $variable $key] / $::scope_count}]]
}
write "Registers that take clock edges in each run's window (every edge: at 99% of the clock's full rate or more)"
write [format "%-34s  %9s %9s  %9s %9s  %9s %9s" unit registers ungated "idle" "idle all" "workload" "work all"]
set register_rows {}
foreach unit [lsort $units] {
  set row [list $unit [expr {int([figure register_count $unit])}] [expr {int([figure ungated_count $unit])}]]
  foreach run {idle workload} {
    foreach part {clocked "every edge"} {
      lappend row [mean_count unit_registers,$run "$unit,$part"]
    }
  }
  write [format "%-34s  %9d %9d  %9s %9s  %9s %9s" {*}$row]
  foreach column {1 2 3 4 5 6} {
    add register_total $column [lindex $row $column]
  }
}
write [format "%-34s  %9d %9d  %9s %9s  %9s %9s" "all units" {*}[lmap column {1 2 3 4 5 6} {
  format %g $register_total($column)
}]]
write ""
if {$clock_as_data} {
  write "$clock_as_data clock pins reach a cell input that is not a clock input or a clock-tree cell; those cells count as logic."
  write ""
}

# Largest idle items, unit and group with leakage
set items {}
foreach unit $units {
  foreach group {registers logic clock} {
    set value [expr {[figure unit_power,idle "$unit,$group,switching"] + [figure unit_power,idle "$unit,$group,leakage"]}]
    lappend items [list $unit $group $value]
  }
}
set items [lsort -real -decreasing -index 2 $items]
say "largest idle items (unit, group, mW, % of idle)"
foreach item [lrange $items 0 7] {
  lassign $item unit group value
  say [format "  %-34s  %-9s  %8s  %5.1f%%" $unit $group [mw $value] [expr {100.0 * $value / $idle}]]
}

# Shares of full load. Gate cells see every edge of their clock, so they
# count with the free-running trees; the trees below them run only with
# their registers, so they count with the registers.
set category(leakage) 0.0
set category(logic) 0.0
set category(trees) 0.0
set category(registers) 0.0
foreach key [array names unit_power,idle] {
  lassign [split $key ,] unit group part
  set value [set unit_power,idle($key)]
  if {$part eq "leakage"} {
    set category(leakage) [expr {$category(leakage) + $value}]
  } elseif {$group eq "logic"} {
    set category(logic) [expr {$category(logic) + $value}]
  } elseif {$group eq "registers"} {
    set category(registers) [expr {$category(registers) + $value}]
  }
}
foreach key [array names clock_split,idle "*,switching"] {
  lassign [split $key ,] domain position part
  set value [set clock_split,idle($key)]
  switch -- $position {
    free - gate {
      set category(trees) [expr {$category(trees) + $value}]
    }
    gated {
      set category(registers) [expr {$category(registers) + $value}]
    }
  }
}
set categories_sum [expr {$category(leakage) + $category(logic) + $category(trees) + $category(registers)}]
if {abs($categories_sum - $idle) > 1e-3 * $idle} {
  error "the idle shares add up to [mw $categories_sum] mW, the idle total is [mw $idle] mW"
}
set shares_met 1
say "idle share of full load by category (limit from the idle budget)"
foreach name [dict keys $idle_budget] {
  set percent [expr {100.0 * $category($name) / $workload}]
  set limit [dict get $idle_budget $name]
  set verdict [expr {$percent > $limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set shares_met 0
  }
  say [format "share %-10s  %8s mW  %5.2f%% of full load  share %5.2f%%  %s" $name [mw $category($name)] $percent $limit $verdict]
}

say [format "idle %.3f mW, workload %.3f mW: idle is %.1f%% of full load (limit %.0f%%)" \
  [expr {$idle * 1e3}] [expr {$workload * 1e3}] $share $idle_limit]

close $breakdown
puts "idle power script: [expr {[clock seconds] - $started}] s"
if {$share > $idle_limit || !$shares_met} {
  say "idle power: FAIL"
  close $summary
  exit 1
}
say "idle power: PASS"
close $summary
