# Window of rst at the u_cfg_hub registers that capture it, flat

source [file dirname [info script]]/flat_design.tcl

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "no rising edge of core_clk at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc slack {from to delay scene} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene]
  if {![llength $paths]} {
    error "no path from rst to [get_full_name $to] in $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# Reference register of the port budgets
set reference [lindex [at_mean_arrival core_clk] end]
if {[llength $reference] != 1} {
  error "the constraints found no reference register for core_clk"
}
foreach scene {slow fast} {
  lassign [arrival $reference $scene] early late
  dict set reference_at $scene [expr {($early + $late) / 2.0}]
}
say [format "reference %s at %.1f ps (slow), %.1f ps (fast)" [get_full_name $reference] \
  [dict get $reference_at slow] [dict get $reference_at fast]]

# Ends of rst inside u_cfg_hub, with their own clock pin
set rst [get_ports rst]
set ends {}
foreach path [find_timing_paths -from $rst -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[regexp {^u_cfg_hub\.} [get_full_name $pin]]} {
    lappend ends $pin
  }
}
if {![llength $ends]} {
  error "rst reaches no register of u_cfg_hub"
}

say [format "%-48s  %15s  %15s  %8s  %8s  %8s" end "slow clock" "fast clock" setup hold window]
set narrowest ""
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ends] {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == true"]
  if {[llength $clock_pin] != 1} {
    error "[get_full_name $cell] has [llength $clock_pin] clock pins"
  }
  set offsets {}
  foreach scene {slow fast} {
    lassign [arrival $clock_pin $scene] early late
    set mid [dict get $reference_at $scene]
    lappend offsets [format "%+.1f/%+.1f" [expr {$early - $mid}] [expr {$late - $mid}]]
  }
  set setup [slack $rst $pin max slow]
  set hold [slack $rst $pin min fast]
  set window [expr {$setup + $hold}]
  if {$narrowest eq "" || $window < $narrowest} {
    set narrowest $window
  }
  say [format "%-48s  %15s  %15s  %8.1f  %8.1f  %8.1f" [get_full_name $pin] {*}$offsets $setup $hold $window]
}
say [format "rst window: %.1f ps at the narrowest of %d ends" $narrowest [llength $ends]]
close $summary
