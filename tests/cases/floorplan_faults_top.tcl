# Faults for the floorplan check, applied to the placed top before it is
# checked: each must be reported

set block [ord::get_db_block]

# RAM 1 of bank 3 mirrored, so that its pins face away from its bank
set ram [$block findInst {g_bank\[3\].u_hist_bank.g_ram\[1\].u_ram.u_macro}]
$ram setPlacementStatus PLACED
$ram setOrient MY

# Partition 1 moved 2 um east, which widens its west channel past 12 um
set partition [$block findInst u_port_1]
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
$partition setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y

# Chain 9 cut at the scan input of u_port_2
[[$block findInst u_port_2] findITerm {scan_in[1]}] disconnect
