# Release 1.3 top: the routed release with the partition's new views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Partition abstract
# The timing views come in with the Liberty files above. The routed top
# already holds the partition's master, so the new LEF must match it pin
# for pin, since the wires of the top end on those shapes.
proc lef_shapes {path name dbu} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "MACRO $name\n" $text]
  if {$start < 0} {
    error "ECO: $path has no macro $name"
  }
  set shapes {}
  set size ""
  set owner ""
  set layer ""
  foreach line [split [string range $text $start [string first "END $name\n" $text $start]] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
      }
      PIN {
        set owner [lindex $words 1]
      }
      OBS {
        set owner OBS
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        lappend shapes [list $owner $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
      }
    }
  }
  return [list $size [lsort $shapes]]
}

proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [list [$master getWidth] [$master getHeight]] [lsort $shapes]]
}

set partition [$db findMaster tcb_port]
lassign [lef_shapes $::env(PARTITION_VIEWS)/tcb_port.lef tcb_port $dbu] lef_size lef_pins
lassign [master_shapes $partition] db_size db_pins
if {$lef_size ne $db_size} {
  error "ECO: the new tcb_port abstract is $lef_size, the routed top's $db_size"
}
set differ [llength [lmap shape $lef_pins {expr {$shape in $db_pins ? [continue] : $shape}}]]
if {$differ || [llength $lef_pins] != [llength $db_pins]} {
  error "ECO: $differ of [llength $lef_pins] shapes of the new tcb_port abstract are not the routed top's"
}
puts [format "ECO: partition views from %s, abstract equal to the routed top's (%d shapes)" \
  $::env(PARTITION_VIEWS) [llength $lef_pins]]

# Both modes on the routed wires
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../common/modes.tcl]
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc timing_figures {} {
  set_mode func
  set ends {}
  foreach delay {max min} {
    lappend ends [get_full_name [get_property [lindex [find_timing_paths -path_delay $delay] 0] endpoint]]
  }
  return [list [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] {*}$ends]
}

proc say_timing {what figures} {
  puts [format "ECO: %s, setup %.1f ps, hold %.1f ps, %d slew and %d load misses" $what {*}[lrange $figures 0 3]]
  puts [format "ECO:   worst setup at %s, worst hold at %s" {*}[lrange $figures 4 5]]
}

extract eco_start
set start_figures [timing_figures]
say_timing "release layout with the new views" $start_figures

# rst capture registers
# The ends of rst in u_cfg_hub hang on a branch that the tree builder took
# out east and back along long wires, so their clock moves less from the
# fast to the slow corner than the reference register's does. Each branch
# that reaches such an end (the handshake gate, which clocks the reset
# spread and ready, and the root enable's register) gets a chain of its own
# from the clock mux, of delay cells placed at the branch's pin, and the
# old branch buffers that drive nothing then go.
proc clock_source {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock driver"
  }
  return $driver
}

# The pin to hang on the new chain: the outermost clock gate or register
# of u_cfg_hub on the way back from the end to the mux
proc branch_pin {end} {
  set pin [[$end getInst] findITerm CLK]
  set branch $pin
  while 1 {
    set driver [clock_source $pin]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set pin [$inst findITerm A]
    } elseif {[regexp {^ICG} $master] && [string match {u_cfg_hub.*} [$inst getName]]} {
      set pin [$inst findITerm CLK]
      set branch $pin
    } else {
      return [list $branch $inst]
    }
  }
}

proc rst_ends {} {
  set ends {}
  foreach {delay scene} {max slow min fast} {
    foreach path [find_timing_paths -from [get_ports rst] -path_delay $delay -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[string match {u_cfg_hub.*} $name] && $name ni [lmap end $ends {get_full_name $end}]} {
        lappend ends $pin
      }
    }
  }
  if {![llength $ends]} {
    error "ECO: rst reaches no register of u_cfg_hub"
  }
  return $ends
}

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "ECO: no core_clk edge at $pin in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc end_clock {end} {
  return [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock == true"]
}

proc window {ends reference} {
  set lines {}
  foreach end $ends {
    set clock [end_clock $end]
    set setup [get_property [lindex [find_timing_paths -from [get_ports rst] -to $end -path_delay max -scenes slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports rst] -to $end -path_delay min -scenes fast] 0] slack]
    lappend lines [format "ECO:   %-50s clock %+6.1f slow %+6.1f fast, setup %6.1f, hold %6.1f ps" [get_full_name $end] \
      [expr {[arrival $clock slow] - [arrival $reference slow]}] [expr {[arrival $clock fast] - [arrival $reference fast]}] \
      $setup $hold]
  }
  return [join $lines \n]
}

set_mode func
set ends [rst_ends]
set reference [lindex [at_mean_arrival core_clk] end]
puts "ECO: rst ends in u_cfg_hub against the reference [get_full_name $reference], before"
puts [window $ends $reference]

# Changes are followed from here, for the routes of the nets they touch
proc layout_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $nets]
}
source_env_var_if_exists FASTROUTE_TCL
if {![env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
lassign [layout_state $block] ::start_cells ::start_nets
global_route -start_incremental

# Branch of each end, and the mux that they all start from
set branches {}
set gate_clocks {}
set mux ""
foreach end $ends {
  lassign [branch_pin [sta::sta_to_db_pin $end]] branch source
  if {$mux eq ""} {
    set mux $source
  } elseif {$source ne $mux} {
    error "ECO: $end comes from [$source getName], not the clock mux [$mux getName]"
  }
  # A clock gate's own pin stands for its branch only where no register does
  set gate [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]
  dict lappend gate_clocks $branch [end_clock $end]
  if {!$gate} {
    dict lappend branches $branch [end_clock $end]
  }
}
dict for {branch clocks} $gate_clocks {
  if {![dict exists $branches $branch]} {
    dict set branches $branch $clocks
  }
}
set mux_net [[$mux findITerm Y] getNet]

# Each chain grows one cell at a time while its registers come nearer to
# the reference register, judged by the larger offset of the two corners
proc offset {clocks reference} {
  set worst 0.0
  foreach scene {slow fast} {
    set base [arrival $reference $scene]
    foreach clock $clocks {
      set worst [expr {max($worst, abs([arrival $clock $scene] - $base))}]
    }
  }
  return $worst
}

proc add_cell {block master branch last_net name place} {
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation {*}$place
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm A] connect $last_net
  $branch disconnect
  [$cell findITerm Y] connect $net
  $branch connect $net
  return $cell
}

proc drop_cell {branch cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  $branch disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $branch connect $input
}

set delay_master [$db findMaster $::env(CLOCK_DELAY_CELL)]
set chain_cells {}
set removed {}
set index 0
dict for {branch clocks} $branches {
  set sink [$branch getInst]
  set old_net [$branch getNet]
  set last_net $mux_net
  set chain {}
  set best ""
  while {[llength $chain] < $::env(RST_CLOCK_CELLS)} {
    # The first cell sits at the mux, so that the tree's own root sees
    # next to no new load, and the rest at the branch's pin
    set place [[expr {[llength $chain] ? $sink : $mux}] getLocation]
    set cell [add_cell $block $delay_master $branch $last_net rst_clock_${index}_[llength $chain] $place]
    lappend chain $cell
    set last_net [[$cell findITerm Y] getNet]
    estimate_parasitics -placement
    set distance [offset $clocks $reference]
    if {$best ne "" && $distance >= $best} {
      drop_cell $branch $cell
      set chain [lrange $chain 0 end-1]
      break
    }
    set best $distance
  }
  lappend chain_cells {*}$chain
  estimate_parasitics -placement

  # Tree buffers left without a load
  set net $old_net
  while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    set net $input
  }
  puts [format "ECO: %s on a chain of %d %s from %s, within %.1f ps of the reference" \
    [$sink getName] [llength $chain] $::env(CLOCK_DELAY_CELL) [$mux getName] $best]
  incr index
}
set_dont_touch [get_cells [lmap cell $chain_cells {$cell getName}]]
puts "ECO: [llength $chain_cells] chain cells, [llength $removed] tree buffers removed ([join $removed {, }])"
puts "ECO: rst ends, placement estimates"
puts [window $ends $reference]

# Room for the new cells
# The fillers and decaps within a few sites and rows of each new cell give
# way, and the filler step puts new ones into whatever is left free.
proc clear_fillers {block cells half_width half_height} {
  set places [lmap cell $cells {$cell getLocation}]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    foreach place $places {
      lassign $place x y
      if {abs($fx - $x) <= $half_width && abs($fy - $y) <= $half_height} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}

# Only the new and changed cells move; the rest are LOCKED meanwhile
proc legalize {block moving} {
  set free [dict create]
  foreach inst $moving {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

set row_box [[lindex [$block getRows] 0] getBBox]
set ::row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set ::dbu $dbu
set cleared [clear_fillers $block $chain_cells [expr {4 * $dbu}] [expr {2 * $row_height}]]
legalize $block $chain_cells
puts "ECO: $cleared fillers cleared around the chains"

# Routes of what changed
proc changed_nets {block start_cells start_nets} {
  lassign [layout_state $block] cells nets
  set moved {}
  dict for {name state} $cells {
    if {![dict exists $start_cells $name]} {
      lappend moved $name
      continue
    }
    set before [dict get $start_cells $name]
    set same_size [string equal [regsub {_ASAP7_75t_[A-Z]+$} [lindex $before 0] {}] \
      [regsub {_ASAP7_75t_[A-Z]+$} [lindex $state 0] {}]]
    if {!$same_size || [lrange $before 1 end] ne [lrange $state 1 end]} {
      lappend moved $name
    }
  }
  set changed {}
  dict for {name pins} $nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
      lappend changed $name
      continue
    }
    foreach pin $pins {
      if {[regsub {/[^/]+$} $pin {}] in $moved} {
        lappend changed $name
        break
      }
    }
  }
  return $changed
}

proc route_changes {block nets} {
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  if {![design_is_routed]} {
    error "ECO: nets are left unrouted"
  }
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  puts "ECO: detailed route of [llength $nets] nets, $violations violations"
  if {$violations} {
    error "ECO: the detailed route leaves $violations violations ($report)"
  }
}

set rerouted [changed_nets $block $::start_cells $::start_nets]
route_changes $block $rerouted
puts "ECO: [llength $rerouted] nets routed again"
extract eco_branch
set branch_figures [timing_figures]
say_timing "with the new branch, routed" $branch_figures
puts "ECO: rst ends, routed"
puts [window $ends $reference]

# Repairs
# Slew, load and setup misses go to the repairs, which must leave every
# other cell where it was. Hold misses get a delay cell on the end's own
# pin, a round at a time on the routed wires, since the hold repair also
# pads ends that already meet the margin.
proc take_changes {block before_cells prefix} {
  lassign [layout_state $block] after_cells
  set moving {}
  set added 0
  dict for {name state} $after_cells {
    set inst [$block findInst $name]
    if {![dict exists $before_cells $name]} {
      $inst rename ${prefix}_[incr ::eco_cells($prefix)]
      lappend moving $inst
    } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $state 0]} {
      lappend moving $inst
    } elseif {[dict get $before_cells $name] ne $state} {
      $inst setLocation {*}[lrange [dict get $before_cells $name] 1 2]
      $inst setOrient [lindex [dict get $before_cells $name] 3]
    }
  }
  return $moving
}

proc place_and_route {block moving name} {
  set cleared [clear_fillers $block $moving [expr {4 * $::dbu}] [expr {2 * $::row_height}]]
  legalize $block $moving
  set nets [changed_nets $block $::start_cells $::start_nets]
  route_changes $block $nets
  extract $name
  return [list $cleared $nets]
}

proc hold_ends {margin} {
  set ends [dict create]
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set end [get_property $path endpoint]
      dict set ends [get_full_name $end] $end
    }
  }
  set_mode func
  return [dict values $ends]
}

set ::eco_cells(eco_repair) 0
set ::eco_cells(eco_hold) 0
set repaired {}
lassign $branch_figures setup hold slew load

# Setup by thresholds alone, since the repair's resizing on the whole routed
# top moved more cells than legalizing around fixed wires could place
source [file join [file dirname [info script]] ../common/thresholds.tcl]
if {$setup < 0} {
  set faster [faster_thresholds 0 $::env(ECO_HOLD_MARGIN)]
  say_timing "[llength $faster] cells to a faster flavor" [timing_figures]
}
if {$slew > 0 || $load > 0} {
  lassign [layout_state $block] before_cells
  global_route -start_incremental
  repair_design
  set moving [take_changes $block $before_cells eco_repair]
  lappend repaired {*}$moving
  lassign [place_and_route $block $moving eco_repair] cleared rerouted
  say_timing "repaired, [llength $moving] cells added or changed, $cleared more fillers cleared" [timing_figures]
}

unset_dont_use [get_lib_cells */$::env(ECO_HOLD_CELL)]
for {set round 1} {$round <= 4} {incr round} {
  set ends [hold_ends $::env(ECO_HOLD_MARGIN)]
  if {![llength $ends]} {
    break
  }
  lassign [layout_state $block] before_cells
  global_route -start_incremental
  foreach end $ends {
    set db_pin [sta::sta_to_db_pin $end]
    if {$db_pin ne "NULL"} {
      lassign [[$db_pin getInst] getLocation] x y
    } else {
      set port_box [[$block findBTerm [get_full_name $end]] getBBox]
      set x [$port_box xMin]
      set y [$port_box yMin]
    }
    insert_buffer -load_pins [list $end] -buffer_cell $::env(ECO_HOLD_CELL) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_new -net_name eco_hold_net
  }
  set moving [take_changes $block $before_cells eco_hold]
  lappend repaired {*}$moving
  lassign [place_and_route $block $moving eco_hold_$round] cleared rerouted
  set figures [timing_figures]
  say_timing "hold round $round, [llength $ends] ends under $::env(ECO_HOLD_MARGIN) ps, $cleared more fillers cleared" $figures
  if {[lindex $figures 0] < 0} {
    set faster [faster_thresholds 0 $::env(ECO_HOLD_MARGIN)]
    set figures [timing_figures]
    say_timing "[llength $faster] cells to a faster flavor" $figures
  }
  if {[lindex $figures 0] < 0} {
    error "ECO: the hold cells leave setup at [lindex $figures 0] ps"
  }
}
if {[llength [hold_ends $::env(ECO_HOLD_MARGIN)]]} {
  error "ECO: ends stay under $::env(ECO_HOLD_MARGIN) ps of hold after four rounds"
}
set repaired [llength [lsort -unique $repaired]]

# Fill, supplies and results
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set final_figures [timing_figures]
say_timing "final" $final_figures
puts "ECO: rst ends, final"
puts [window [rst_ends] $reference]
puts [format "ECO: %d nets routed again, %d cells placed anew (chains %d, repairs %d), %d tree buffers removed" \
  [llength $rerouted] [expr {[llength $chain_cells] + $repaired}] [llength $chain_cells] $repaired [llength $removed]]

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file copy -force [file rootname $::env(ECO_START_ODB)].sdc $::env(RESULTS_DIR)/6_final.sdc
