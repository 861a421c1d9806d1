# Scan chains stitched by location after the first global placement
#
# The scan flops are cut into one vertical stripe per chain, with equal
# counts. A chain climbs the west half of its stripe and comes down the
# east half, row band by row band, so that both of its ends sit at the
# bottom edge, where the scan ports are. SDFH has only QN, so each chain
# inverts at every stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {round(2.16 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

# Order a list of {inst x y} by row band, west to east and back again
proc serpentine {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $stripe $half end] $band_height 0]]

  # A chain must not end on the first stage of a synchronizer, which would
  # face the scan output with a metastable value: move the last such flops
  # ahead of the latest flop that is not one.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "Scan stitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Scan input to the first flop, each QN to the next SI
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach flop $order {
    set scan_in [$flop findITerm SI]
    $scan_in connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      [$flop findITerm QN] connect $previous
    }
    incr index
  }

  # The RTL ties the scan output low: drop the tie cell and drive the port
  # through a buffer from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  puts "Scan stitch: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
}

# Supplies of the new buffers
global_connect
