# Flow checks on a placed level: constraints, macros and supplies
#
# Fails on an unconstrained endpoint, a query of the constraints that
# finds nothing, a macro that is unplaced, off its grid, outside the core
# or on top of another, and a supply pin or grid that is not connected.
# CHECK_FAULTS names a script that edits the design first, to show that
# the check fails.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set faults [dict create]

if {[env_var_exists_and_non_empty CHECK_FAULTS]} {
  source $::env(CHECK_FAULTS)
}

# Constraints, read once more with every query counted
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename unchecked_$query $query
}
foreach query $unmatched {
  dict lappend faults "constraint matches nothing" "$query"
}

set report $::env(REPORTS_DIR)/check_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+(\S+)} $line match endpoint]} {
    dict lappend faults "unconstrained endpoint" "$endpoint"
  }
}
close $stream

# Macros: placed and fixed, inside the core, on the site grid, apart
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    dict lappend faults "macro not fixed" "$name"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    dict lappend faults "macro outside the core" "$name"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    dict lappend faults "macro off the site grid" "$name"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      dict lappend faults "macros overlap" "$name and [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net of its kind, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      dict lappend faults "supply pin not connected" "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
# Before detailed placement the cells are not on their rows yet, so the
# grid is checked as at the floorplan
set grid_options {}
if {![env_var_equals CHECK_LEGAL 1]} {
  lappend grid_options -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
      dict lappend faults "supply grid not whole" "[$net getName]: $message"
    }
  }
}

dict for {kind details} $faults {
  puts "Check: $kind ([llength $details])"
  foreach detail [lrange $details 0 9] {
    puts "Check:   $detail"
  }
}
if {[dict size $faults] > 0} {
  puts "Check: [file tail $::env(CHECK_ODB)] fails the flow checks"
  exit 1
}
puts "Check: constraints, macros and supplies of [file tail $::env(CHECK_ODB)] pass"
