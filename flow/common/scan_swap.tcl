# Scan swap: every flop becomes its scan twin with the enable on scan_en
#
# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, and stores the same
# value, so each flop is rebuilt under its own name with its nets as they
# were. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match {DFF[HL]QN*} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set name [$flop getName]
  regsub {^DFF([HL])QN(x[0-9]+)_} [[$flop getMaster] getName] {SDF\1\2_} twin_name
  set twin [$db findMaster $twin_name]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# Every register must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match {SDF*} [$master getName]] && ![string match {ICG*} [$master getName]]} {
    puts "Scan swap: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "Scan swap: $plain registers are left without scan"
}
puts "Scan swap: [llength $flops] flops now scan flops"
