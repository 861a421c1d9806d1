# One logic cell half a site off its grid, over its neighbour
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {*_ASAP7_75t_*} [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 27}] $y
    puts "Fault: [$inst getName] moved by 27 nm"
    break
  }
}
