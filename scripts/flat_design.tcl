# Routed level, flat, with its parasitics and constraints at each corner

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) can't be read"
  }
  return $::env($name)
}

set level $::env(CHECK_LEVEL)
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]
set scenes [dict create func $corners shift [lmap corner $corners {string cat shift_ $corner}]]

# Libraries of each corner, from SLOW_LIB_FILES, TYPICAL_LIB_FILES or FAST_LIB_FILES
set libraries [dict create]
foreach corner $corners {
  set variable [string toupper $corner]_LIB_FILES
  if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
    error "$variable is not set"
  }
  set files $::env($variable)
  foreach library $files {
    if {![file readable $library]} {
      error "Liberty file $library can't be read"
    }
  }
  dict set libraries $corner $files
}
define_corners {*}$corners
dict for {corner files} $libraries {
  foreach library $files {
    read_liberty -corner $corner $library
  }
}

# Netlists: the partition's, and the top's with one instance of it per port
set netlists [list [input_file CHECK_PORT_NETLIST]]
set spefs [list [input_file CHECK_PORT_SPEF]]
if {$level eq "bassoon_tcb"} {
  lappend netlists [input_file CHECK_TOP_NETLIST]
  lappend spefs [input_file CHECK_TOP_SPEF]
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

# Every leaf cell must come from a Liberty file, since a black box would
# leave its paths untimed
set partitions [get_cells -quiet -hierarchical -filter "is_hierarchical == true" *]
set references [dict create]
foreach cell [get_cells -hierarchical *] {
  dict incr references [get_property $cell ref_name]
}
dict for {reference count} $references {
  if {$reference ne "tcb_port" && ![llength [get_lib_cells -quiet */$reference]]} {
    error "$count instances of $reference have no Liberty cell"
  }
}
if {$level eq "bassoon_tcb" && [llength $partitions] != 8} {
  error "the top holds [llength $partitions] partition instances, not 8"
}

# Modes. The scenes of shift must exist before its constraints are read,
# because the port delays measure the clock arrival while they are read.
if {[llength $modes] > 1} {
  set_mode func
  set_mode shift
  dict for {corner files} $libraries {
    define_scene shift_$corner -mode shift -liberty $files
  }
  set_mode func
}

# Parasitics: the top's SPEF, then the partition's SPEF in each instance
read_spef [lindex $spefs end]
if {$level eq "bassoon_tcb"} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [lindex $spefs 0]
  }
}

# Drivers without parasitics must be drivers without loads (unused RAM
# outputs, tie cells of the unstitched scan outputs, carry outputs)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line match name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "unannotated driver $name is not a pin of the netlist"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    puts "unannotated driver with [llength $loads] loads: $name"
  }
}
if {$unannotated} {
  error "$unannotated loaded drivers have no parasitics"
}

# A partition's own exceptions, read from its constraints inside one of
# its instances. Its clocks, port delays, drivers and derates give way to
# the top's, and its ports become the instance's pins.
set boundary_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_input_delay set_output_delay source}

proc partition_exceptions {instance sdc} {
  set replaced [concat $::boundary_commands get_ports at_mean_arrival]
  foreach command $replaced {
    rename ::$command ::saved_$command
  }
  foreach command $::boundary_commands {
    proc ::$command {args} {}
  }
  proc ::at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  # The pins are looked up from the top, since current_instance also
  # moves the names of get_pins
  proc ::get_ports {args} [string map [list INSTANCE $instance] {
    set quiet [expr {"-quiet" in $args}]
    current_instance
    set pins {}
    foreach pattern [lindex $args end] {
      set found [get_pins -quiet INSTANCE/$pattern]
      if {![llength $found] && !$quiet} {
        current_instance INSTANCE
        error "no pin of INSTANCE matches $pattern"
      }
      lappend pins {*}$found
    }
    current_instance INSTANCE
    return $pins
  }]

  current_instance $instance
  set status [catch {uplevel #0 [list saved_source $sdc]} message]
  current_instance
  foreach command $replaced {
    rename ::$command {}
    rename ::saved_$command ::$command
  }
  if {$status} {
    error "$sdc in $instance: $message"
  }
}

# Constraints, with propagated clocks
set ::clock_tree_built 1
foreach mode [lreverse $modes] {
  set suffix [expr {$mode eq "func" ? "" : "_[string toupper $mode]"}]
  set sdc [input_file CHECK${suffix}_SDC]
  if {[llength $modes] > 1} {
    read_sdc -mode $mode $sdc
    set_mode $mode
  } else {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  if {$level eq "bassoon_tcb"} {
    set port_sdc [input_file CHECK_PORT${suffix}_SDC]
    foreach partition $partitions {
      partition_exceptions [get_full_name $partition] $port_sdc
    }
  }
}

if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}
