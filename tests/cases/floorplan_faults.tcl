# Faults for the floorplan check, applied to a placed partition before it
# is checked: each must be reported

set block [ord::get_db_block]

# A lane pin moved to the inner edge
set pin [lindex [[$block findBTerm {lane_data_0[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

# Chain 1 cut at its first flop, behind an input buffer if there is one
set net [[$block findBTerm {scan_in[1]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# Settings off their targets
set ::env(CORE_UTILIZATION) 70
set ::env(MAX_ROUTING_LAYER) M7
