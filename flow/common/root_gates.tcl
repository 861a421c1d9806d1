# Root clock gates at their clock's entry
#
# A unit group whose activity is known a cycle ahead has one gate near the
# root, named *_root_gate, with its enable register (*_root_enable) beside
# it. The placer leaves such a gate at the middle of its registers, so the
# free-running net would run all the way there. Each one moves next to the
# cell that drives its clock (the clock mux), its enable register with it,
# and the tree is then built below the gate.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match {*_root_gate.*} [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
set expected [expr {[info exists ::env(ROOT_GATES)] ? $::env(ROOT_GATES) : 0}]
if {[llength $gates] != $expected} {
  error "Root gates: found [llength $gates], the configuration expects $expected"
}

foreach gate $gates {
  set source [driver_of [[$gate findITerm CLK] getNet]]
  if {$source eq ""} {
    error "Root gates: [$gate getName] has no clock driver"
  }

  # Synthesis may give the register an inverted output and an inverter
  # after it, so the enable is followed back through single-input cells
  set enable [driver_of [[$gate findITerm ENA] getNet]]
  set between {}
  while {$enable ne "" && [regexp {^(BUF|INV)} [[$enable getMaster] getName]] && [llength $between] < 4} {
    lappend between $enable
    set enable [driver_of [[$enable findITerm A] getNet]]
  }
  if {$enable eq "" || ![string match {*_root_enable*} [$enable getName]]} {
    error "Root gates: the enable of [$gate getName] does not come from a *_root_enable register"
  }

  set before [$gate getLocation]
  lassign [$source getLocation] x y
  foreach inst [concat [list $gate $enable] $between] {
    $inst setLocation $x $y
  }
  puts [format "Root gates: %s from (%.2f, %.2f) to (%.2f, %.2f) at %s, enable %s beside it" \
    [$gate getName] [expr {[lindex $before 0] / double($dbu)}] [expr {[lindex $before 1] / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$source getName] [$enable getName]]
}

# The moved cells overlap the driver until they are legalized
if {[llength $gates] > 0} {
  detailed_placement
  check_placement
}
