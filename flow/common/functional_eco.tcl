# Functional ECO of a routed level, from the patch of its two synthesized netlists

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../common/modes.tcl]
set_mode func
source [file join [file dirname [info script]] thresholds.tcl]

set start_cells [llength [$block getInsts]]
remove_fillers
foreach inst [$block getInsts] {
  set ::start_cell([$inst getName]) 1
}
global_route -start_incremental

# The database escapes the brackets of flat names, and the patch names them
# as synthesis wrote them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register_key {name} {
  return [lindex [split [string map {\\[ [ \\] ]} $name] "\$"] 0]
}

# Registers by their name without the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

# Nets of the patch: new ones, nets of the release, register outputs and
# inputs behind their port buffers
proc patch_net {word} {
  global block registers
  lassign $word kind name
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      set net [$block findNet [db_name $name]]
    }
    register {
      if {![dict exists $registers $name]} {
        error "ECO: no register $name in the database"
      }
      set net [[[dict get $registers $name] findITerm QN] getNet]
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "ECO: no instance $name in the database"
      }
      set net [[$inst findITerm [lindex $word 2]] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
      }]
      if {[llength $loads] == 1 && [string match {BUF*} [[[lindex $loads 0] getMaster] getName]]} {
        set net [[[lindex $loads 0] findITerm Y] getNet]
      }
    }
    default {
      error "ECO: unknown net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: the database has no net for $word"
  }
  return $net
}

# Apply the patch
set added {}
set reconnected {}
set touched_nets {}
set freed {}
set dropped {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    register {
      # A new bit takes its sibling's master, clock and scan enable, and
      # enters the chain just ahead of the sibling, so that the chain keeps
      # its clock domains and its last flop
      lassign $line - name sibling_name
      set sibling [$block findInst [db_name $sibling_name]]
      set flop [odb::dbInst_create $block [$sibling getMaster] [db_name $name]]
      foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$sibling findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "eco_qn_[llength $added]"]
      [$flop findITerm QN] connect $output
      set sibling_in [$sibling findITerm SI]
      set chain_net [$sibling_in getNet]
      $sibling_in disconnect
      [$flop findITerm SI] connect $chain_net
      $sibling_in connect $output
      $flop setLocation {*}[$sibling getLocation]
      $flop setPlacementStatus PLACED
      dict set registers [register_key $name] $flop
      lappend added $flop
      lappend touched_nets [$chain_net getName] [$output getName]
    }
    gate {
      lassign $line - name master inputs outputs
      set gate [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin word} $inputs {
        [$gate findITerm $pin] connect [patch_net $word]
      }
      foreach {pin net_name} $outputs {
        [$gate findITerm $pin] connect [patch_net [list new $net_name]]
      }
      lappend added $gate
    }
    connect {
      lassign $line - name pin word
      set iterm [[$block findInst [db_name $name]] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $word]
      if {$old ne "NULL"} {
        lappend freed $old
        lappend touched_nets [$old getName]
      }
      lappend touched_nets [[$iterm getNet] getName]
      lappend reconnected $iterm
    }
    drop {
      lappend dropped [lindex $line 1]
    }
    default {
      error "ECO: the patch line '[lindex $line 0]' is not handled"
    }
  }
}
close $stream
puts "ECO: [llength $added] cells added, [llength $reconnected] endpoints reconnected"

# Sweep the gates and buffers that now drive nothing
proc is_kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match {ICG*} [$master getName]]}]
}

proc sweep {names} {
  global block removed
  set work [lsort -unique $names]
  while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      if {[is_kept $inst]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend work [[$iterm getNet] getName]
        }
      }
      lappend removed [$inst getName]
      unset ::start_cell([$inst getName])
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

set removed {}
sweep [lmap net $freed {$net getName}]
puts "ECO: [llength $removed] cells swept"

# Registers that the patched RTL no longer has. Their inputs go first, so
# that the cones behind them go, those that read other dropped registers
# among them. An output then feeds at most the next scan input, directly or
# through the chain's buffers, which take the register's own scan input
# instead.
set flops [lmap name $dropped {
  set flop [$block findInst [db_name $name]]
  if {$flop eq "NULL"} {
    error "ECO: no register $name in the database"
  }
  set flop
}]
set inputs {}
foreach flop $flops {
  set input [$flop findITerm D]
  lappend inputs [[$input getNet] getName]
  $input disconnect
}
sweep $inputs
set clock_nets {}
foreach flop $flops {
  lappend clock_nets [[[$flop findITerm CLK] getNet] getName]
  set output [[$flop findITerm QN] getNet]
  set input [$flop findITerm SI]
  set chain_net [$input getNet]
  $input disconnect
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $flop} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin ne "SI" && ![regexp {^(BUF|HB)} $master]} {
        error "ECO: [$flop getName] still drives [[$iterm getInst] getName]/$pin"
      }
      $iterm disconnect
      $iterm connect $chain_net
    }
    if {[llength [$output getBTerms]] > 0} {
      error "ECO: [$flop getName] still drives a port"
    }
    lappend touched_nets [$chain_net getName]
  }
  lappend removed [$flop getName]
  unset ::start_cell([$flop getName])
  odb::dbInst_destroy $flop
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
# A tree buffer whose sinks were all removed goes too
sweep $clock_nets
puts "ECO: [llength $dropped] registers removed, [llength $removed] cells in all"

# The swept cells are listed for the frozen check of sign-off
set stream [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# First places of the new cells, at the mean of the cells they connect to
proc neighbours_mean {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach pass {1 2} {
  foreach inst $added {
    if {[is_kept $inst]} {
      continue
    }
    set place [neighbours_mean $inst]
    if {[llength $place] == 2} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells alone
proc place_new_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Thousands of new cells at the means of their neighbours crowd each other
# out, and legalizing moved them up to 15 um. There the placer spreads them
# among the release's cells, which stay where they are.
if {$::env(ECO_PLACE) eq "global"} {
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_cells $inst
    }
  }
  global_placement -incremental -skip_io -density $::env(PLACE_DENSITY)
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells $block

# Constraints again for the repairs
# Both modes were read before the patch made the new pointer bits, so the
# crossings' maximum delays and hold exceptions did not reach them, and the
# repairs chased those ends 350 ps short and then took back all they had done.
source [file join [file dirname [info script]] ../common/modes.tcl]
set_mode func

# Repairs on the ECO's cells and nets alone
# The release's cells are set dont_touch for the repairs, so that they keep
# their sizes and places, and the repairs size the copied gates and buffer
# their nets, the release's nets with new loads among them.
set_dont_use $::env(DONT_USE_CELLS)
set held {}
set places {}
foreach inst [$block getInsts] {
  if {![info exists ::start_cell([$inst getName])]} {
    continue
  }
  dict set places $inst [$inst getLocation]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The repairs still shift a few of the release's cells by a site to make
# room for what they size, dont_touch or not, so those go back and the new
# cells are legalized around them
set restored 0
foreach inst $held {
  $inst setDoNotTouch 0
}
dict for {inst place} $places {
  if {[$inst getLocation] ne $place} {
    $inst setLocation {*}$place
    incr restored
  }
}
puts "ECO: $restored cells of the release moved back after the repairs"

# Setup by a later capture clock
# Paths from the partitions' streams into the queues' shown slots still
# miss after the repairs, while the registers at their ends have time to
# spare on their own outputs. Each such register gets a delay cell of its
# own on its clock pin, where its hold slack in both modes leaves room for
# the delay and the hold margin.
set delayed {}
if {[info exists ::env(ECO_CLOCK_DELAY_CELL)]} {
  set dbu [$block getDbUnitsPerMicron]
  set_mode func
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_CLOCK_DELAY_MARGIN)] {
    set end [get_property $path_end endpoint]
    if {[catch {get_full_name [get_cells -of_objects $end]} name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set launch [find_timing_paths -from [get_pins $name/QN] -path_delay max]
    if {![llength $launch] || [get_property [lindex $launch 0] slack] < 2 * $::env(ECO_CLOCK_DELAY_ROOM)} {
      continue
    }
    set hold ""
    foreach mode {shift func} {
      set_mode $mode
      set mode_hold [pin_hold $inst]
      if {$mode_hold ne "" && ($hold eq "" || $mode_hold < $hold)} {
        set hold $mode_hold
      }
    }
    set_mode func
    if {$hold eq "" || $hold < $::env(ECO_CLOCK_DELAY_ROOM) + $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [list [get_pins $name/CLK]] -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_delay -net_name eco_clock_delay_net
    lappend delayed $name
  }
  foreach net [$block getNets] {
    if {[string match eco_clock_delay_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
  puts [format "ECO: %d registers on a later clock, setup %.1f ps" [llength $delayed] [sta::worst_slack -max]]
}

# The registers on a later clock are listed for the frozen check of sign-off
set stream [open $::env(REPORTS_DIR)/eco_clock_delay.txt w]
puts $stream [join [lsort $delayed] \n]
close $stream
set added [lmap inst [$block getInsts] {
  if {[info exists ::start_cell([$inst getName])]} continue
  set inst
}]
place_new_cells $block

# Wires of every net whose pins changed or moved
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"

global_route -end_incremental

# A patch of thousands of gates in the crowded middle of the top left
# thousands of violations around the old wires, so there every signal wire
# goes and the level is routed again from a global route of its own
if {$::env(ECO_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_options {}
  if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
    set route_options $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route {*}$route_options
  puts "ECO: every net routed again"
}
set route_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $route_report -verbose 1]

# The router stops a call once its count of violations no longer falls, and
# a further call goes on from its wires, so it is called again while the
# count falls
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

detailed_route {*}$route_args
set violations [route_violations $route_report]
for {set call 2} {$call <= 6 && $violations > 0} {incr call} {
  detailed_route {*}$route_args
  set before $violations
  set violations [route_violations $route_report]
  puts "ECO: detailed route call $call, $violations violations"
  if {$violations >= $before} {
    break
  }
}

# Rerouted wires can break antenna rules again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# Slew on the extracted wires
# New wires beside the scan_en tree raised the coupling on its nets, and one
# of its inverters went from 318 ps to 327 ps against the 320 ps limit. The
# timer computes no slew on nets that the constraints hold constant, while
# sign-off checks them, so the constants of scan_en and test_mode are lifted
# for this check. A driver of a pin over the limit takes the next faster
# flavor, whose footprint is the same, so no wire moves. The trees are
# dont_touch for the repairs, and that is lifted for the swap alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef

proc slew_drivers {} {
  set drivers {}
  foreach mode {func shift} {
    set_mode $mode
    catch {unset_case_analysis [get_ports {scan_en test_mode}]}
    with_output_to_variable text {report_check_types -max_slew -violators}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - pin_name]} {
        continue
      }
      set pin [get_pins $pin_name]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set_mode func
  return [lsort -unique $drivers]
}

set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [slew_drivers]
  if {[llength $drivers] == 0} {
    break
  }
  set stepped 0
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach {from to} {R L L SL} {
      set faster [$db findMaster [regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}"]]
      if {[string match "*_ASAP7_75t_$from" $master] && $faster ne "NULL"} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $faster
        $inst setDoNotTouch $held
        lappend swapped $name
        incr stepped
        break
      }
    }
  }
  if {$stepped == 0} {
    error "ECO: slew over the limit at the drivers $drivers, which have no faster flavor"
  }
}
if {[llength [slew_drivers]] > 0} {
  error "ECO: slew still over the limit at the drivers [slew_drivers]"
}
puts "ECO: [llength $swapped] drivers to a faster flavor for slew: [lsort -unique $swapped]"

# Setup on the extracted wires
# The repairs above work on placement estimates and with the release's
# cells held, so what misses on the routed wires takes faster thresholds.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set faster [faster_thresholds $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  puts "ECO: [llength $faster] cells to a faster flavor for setup"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The constraints trace the chains, so they are read again for the stages after
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
puts "ECO: [llength $added] cells added, [llength $removed] removed, [expr {[llength [$block getInsts]] - $start_cells}] more cells in all"
