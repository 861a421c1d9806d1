# Clock insertion delay and skew of the routed level against the specification

source [file dirname [info script]]/flat_design.tcl

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

# Limits at the slow corner (ps)
set block_insertion 595.0
set partition_insertion 350.0
set partition_skew 80.0
set boundary_skew 100.0
set lane_insertion 350.0
set lane_skew 80.0

# Latency of a clock's rising edge at a pin, midway between its early and
# late arrival, so that the derates do not count as skew
proc latency {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    error "no rising edge of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register and RAM clock pins of a clock, by name
proc sinks {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach macro [get_cells -quiet -hierarchical -filter "is_macro == true" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == true"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $pins]} {
    error "$clock reaches no register"
  }
  return $pins
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set misses 0
proc judge {what figure limit corner} {
  if {$corner ne "slow"} {
    set verdict "(reported)"
  } elseif {$figure > $limit} {
    set verdict FAIL
    incr ::misses
  } else {
    set verdict PASS
  }
  say [format "%-48s  %-4s  %8.1f  %8.0f  %s" $what $corner $figure $limit $verdict]
}

# Partition of a pin, or "top" for the top's own
proc owner {name} {
  if {$::level eq "tcb_port"} {
    return tcb_port
  }
  if {[regexp {^(u_port_[0-9]+)/} $name match partition]} {
    return $partition
  }
  return top
}

say [format "%-48s  %-4s  %8s  %8s  %s" figure corner "ps" "limit" verdict]
set core_sinks [sinks core_clk]
set instances [dict create]
dict for {name pin} $core_sinks {
  dict set instances [get_full_name [$pin instance]] $name
}

foreach scene {slow fast} {
  set latencies [dict create]
  set groups [dict create]
  dict for {name pin} $core_sinks {
    set time [latency $pin core_clk $scene]
    dict set latencies $name $time
    dict lappend groups [owner $name] $time
  }

  # Insertion and skew inside each partition, from its core_clk pin: the
  # arrival at the first cells inside on that pin's net
  foreach partition [lsort -dictionary [dict keys $groups]] {
    set times [dict get $groups $partition]
    if {$partition eq "top"} {
      say [format "%-48s  %-4s  %8.1f  %8s  %s" "core_clk skew, top's own registers and RAMs" $scene \
        [spread $times] "" "(reported)"]
      continue
    }
    set root 0.0
    if {$level eq "bassoon_tcb"} {
      set entry [get_pins -quiet -of_objects [get_nets $partition/core_clk] -filter "direction == input"]
      if {![llength $entry]} {
        error "no cell inside $partition takes its core_clk pin"
      }
      set root [tcl::mathfunc::min {*}[lmap pin $entry {latency $pin core_clk $scene}]]
    }
    set name [expr {$level eq "bassoon_tcb" ? "$partition " : ""}]
    judge "core_clk insertion, ${name}from its pin" [expr {[tcl::mathfunc::max {*}$times] - $root}] \
      $partition_insertion $scene
    judge "core_clk skew, ${name}registers" [spread $times] $partition_skew $scene
  }

  # Insertion from the top's root to every register and RAM
  if {$level eq "bassoon_tcb"} {
    set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
    judge "core_clk insertion, whole block" [dict get $latencies $latest] $block_insertion $scene
    say "  latest at $latest"
  }

  # Skew across a partition boundary: each pin of a partition that a
  # core_clk register of the top drives or reads, against the partition's
  # registers on the other side
  if {$level eq "bassoon_tcb"} {
    set worst 0.0
    set worst_pin ""
    set pairs 0
    foreach partition [get_cells -hierarchical -filter "is_hierarchical == true" *] {
      set inside [get_full_name $partition]
      foreach pin [get_pins -of_objects $partition] {
        if {[get_property $pin direction] eq "input"} {
          set starts [get_fanin -to $pin -startpoints_only -flat]
          set ends [get_fanout -from $pin -endpoints_only -flat]
        } else {
          set starts [get_fanout -from $pin -endpoints_only -flat]
          set ends [get_fanin -to $pin -startpoints_only -flat]
        }
        set top_times {}
        set partition_times {}
        foreach end [concat $starts $ends] {
          set cell [get_full_name [$end instance]]
          if {![dict exists $instances $cell]} {
            continue
          }
          set time [dict get $latencies [dict get $instances $cell]]
          if {[owner $cell] eq "top"} {
            lappend top_times $time
          } elseif {[owner $cell] eq $inside} {
            lappend partition_times $time
          }
        }
        if {![llength $top_times] || ![llength $partition_times]} {
          continue
        }
        incr pairs
        set skew [expr {max([tcl::mathfunc::max {*}$top_times] - [tcl::mathfunc::min {*}$partition_times],
          [tcl::mathfunc::max {*}$partition_times] - [tcl::mathfunc::min {*}$top_times])}]
        if {$skew > $worst} {
          set worst $skew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    if {!$pairs} {
      error "no core_clk register of the top talks to a partition"
    }
    judge "core_clk skew across a boundary ($pairs pins)" $worst $boundary_skew $scene
    say "  worst at $worst_pin"
  }

  # Lane clocks, from their roots
  foreach clock [lsort -dictionary [lmap found [get_clocks rx_clk_*] {get_name $found}]] {
    set times [lmap {name pin} [sinks $clock] {latency $pin $clock $scene}]
    judge "$clock insertion" [tcl::mathfunc::max {*}$times] $lane_insertion $scene
    judge "$clock skew" [spread $times] $lane_skew $scene
  }
}

if {$misses} {
  say "clock report: FAIL, $misses figures over their limits at the slow corner"
  close $summary
  exit 1
}
say "clock report: PASS at the slow corner"
close $summary
