# Setup and hold of the routed top with its partitions flat, by path group

source [file dirname [info script]]/flat_design.tcl

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

say [format "%-5s  %-10s  %-5s  %-12s  %10s  %12s  %9s  %s" mode corner check group "WNS (ps)" "TNS (ps)" endpoints verdict]
set misses 0
set groups_timed 0
foreach mode $modes {
  if {[llength $modes] > 1} {
    set_mode $mode
  }
  foreach scene [dict get $scenes $mode] corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
          continue
        }
        set worst [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group]]
        if {![llength $worst]} {
          continue
        }
        incr groups_timed
        set violators [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $violators {
          set total [expr {$total + [get_property $path slack]}]
        }
        set wns [get_property [lindex $worst 0] slack]
        set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
        if {$wns < 0} {
          incr misses
          report_checks -path_delay $delay -scenes $scene -path_group [list $group] -group_path_count 3 \
            -format full_clock_expanded -digits 1 >> $out/${check}_${mode}_$corner.txt
        }
        say [format "%-5s  %-10s  %-5s  %-12s  %10.1f  %12.1f  %9d  %s" $mode $corner $check \
          [string map {" " _} $group] $wns $total [llength $violators] $verdict]
      }
    }
  }
}

if {$groups_timed == 0} {
  say "flat timing: no path was timed"
  exit 1
}
if {$misses} {
  say "flat timing: FAIL, $misses groups with negative slack"
  close $summary
  exit 1
}
say "flat timing: PASS, no negative slack in $groups_timed groups"
close $summary
