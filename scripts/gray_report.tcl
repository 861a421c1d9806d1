# Delay and spread of every Gray pointer bus into its synchronizer

source [file dirname [info script]]/flat_design.tcl

set bit_limit 800.0
set spread_limit 250.0
set expected_buses [expr {$level eq "bassoon_tcb" ? 64 : 8}]

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
set details [open $out/gray_bits.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

# Latest arrival of either edge at a pin, from the timer's own report
proc latest_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  set latest ""
  foreach {match late} [regexp -all -inline {[rf] [-0-9.]+:([-0-9.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    error "no arrival at [get_full_name $pin] in $scene"
  }
  return $latest
}

# Buses: the first stages of every multi-bit synchronizer in a lane
set buses [dict create]
foreach cell [get_cells -hierarchical {*.u_lane_rx.u_*_sync.stage1_reg*}] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\.stage1_reg(?:\[([0-9]+)\])?} $name match bus bit]} {
    error "can't read the bit of synchronizer stage $name"
  }
  dict set buses $bus [expr {$bit eq "" ? 0 : $bit}] $cell
}
dict for {bus bits} $buses {
  if {[dict size $bits] < 2} {
    dict unset buses $bus
  }
}
if {[dict size $buses] != $expected_buses} {
  error "found [dict size $buses] pointer buses, not $expected_buses"
}

say [format "%-60s  %5s  %-6s  %9s  %10s  %s" bus bits corner "max (ps)" "spread (ps)" verdict]
set misses 0
set worst_bit 0.0
set worst_spread 0.0
dict for {bus bits} $buses {
  foreach scene {slow fast} {
    set delays {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set cell [dict get $bits $bit]
      set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set launch [get_fanin -to $data -startpoints_only -flat]
      if {[llength $launch] != 1 || ![string match {*_gray*} [get_full_name $launch]]} {
        error "bit $bit of $bus is not launched by one pointer register: [lmap pin $launch {get_full_name $pin}]"
      }
      set path [find_timing_paths -path_delay max -from $launch -to $data -scenes $scene]
      if {[llength $path] != 1} {
        error "no path from [get_full_name $launch] to bit $bit of $bus in $scene"
      }

      # The crossing bound counts from the clock pin with no latency, so the
      # path's first point must lie well before its usual arrival
      set first [lindex [get_property $path points] 0]
      if {[get_property $first arrival] > [latest_arrival [get_property $first pin] $scene] - 1.0} {
        error "bit $bit of $bus counts the launching clock's latency: its crossing bound is missing"
      }
      set delay [get_property $path arrival]
      lappend delays $delay
      puts $details [format "%-60s  %2d  %-4s  %-70s  %7.1f" $bus $bit $scene [get_full_name $launch] $delay]
    }
    set longest [tcl::mathfunc::max {*}$delays]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
    set worst_bit [expr {max($worst_bit, $longest)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    set verdict PASS
    if {$longest > $bit_limit || $spread > $spread_limit} {
      set verdict FAIL
      incr misses
    }
    say [format "%-60s  %5d  %-6s  %9.1f  %10.1f  %s" $bus [llength $delays] $scene $longest $spread $verdict]
  }
}
close $details

say [format "gray report: %d buses, longest bit %.1f ps (limit %.0f), widest spread %.1f ps (limit %.0f)" \
  [dict size $buses] $worst_bit $bit_limit $worst_spread $spread_limit]
if {$misses} {
  say "gray report: FAIL, $misses bus and corner pairs miss"
  close $summary
  exit 1
}
say "gray report: PASS"
close $summary
