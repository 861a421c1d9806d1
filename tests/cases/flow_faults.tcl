# Faults for the flow check, applied to a placed partition before it is
# checked: a cell cut off its supply

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
