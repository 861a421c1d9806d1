# Faults for the layout figures, applied to each level as it is read

set block [ord::get_db_block]
set db [ord::get_db]
if {[$block getName] eq "tcb_port"} {
  # A third of the partition's cells swapped to their SLVT twins
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$count % 3 == 0 && [regsub {_(R|L)$} $name _SL twin_name]} {
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
    incr count
  }
} else {
  # Partition 1 moved 2 um east, which widens its west channel past 12 um
  set partition [$block findInst u_port_1]
  $partition setPlacementStatus PLACED
  lassign [$partition getLocation] x y
  $partition setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
}
