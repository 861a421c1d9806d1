# Scan chains stitched by location after the first global placement
#
# Each chain keeps to as few clock domains as it can, because a scan hop
# from one domain to another is a crossing in the functional mode and a
# hop between two clock trees in shift. The flops of every other domain
# (a lane's rx_clk) go whole to a chain, west to east by their centres,
# and the core_clk flops fill the chains up to equal length in vertical
# stripes, west to east. A chain takes its other domain first, bottom
# edge up, and its core_clk stripe last, top edge down, so that it ends
# on a core_clk register near the scan pins. SDFH has only QN, so each
# chain inverts at every stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
# A level whose scan ports also carry its partitions' chains numbers its
# own chains from SCAN_FIRST_CHAIN on
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set band_height [expr {round(2.16 * $dbu)}]
set die [$block getDieArea]

# Scan flops by clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  set domain [expr {[llength $clocks] > 0 ? [get_name [lindex $clocks 0]] : "none"}]
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
  dict set domain_of $inst $domain
}
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]

# Order a list of {inst x y} by row band, west to east and back again
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc centre_x {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# The core_clk domain is split, the others go whole to a chain
set main core_clk
if {![dict exists $domains $main]} {
  error "Scan stitch: no scan flop is clocked by $main"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members($chain) {}
  set load($chain) 0
}
set others [lsearch -all -inline -exact -not [dict keys $domains] $main]
set others [lsort -real -index 1 [lmap domain $others {list $domain [centre_x [dict get $domains $domain]]}]]
set rank 0
foreach item $others {
  lassign $item domain centre
  set flops [dict get $domains $domain]
  set chain [expr {$rank * $chain_count / [llength $others]}]
  if {$load($chain) + [llength $flops] > $per_chain} {
    for {set other 0} {$other < $chain_count} {incr other} {
      if {$load($other) < $load($chain)} {
        set chain $other
      }
    }
  }
  lappend members($chain) [serpentine $flops $band_height]
  incr load($chain) [llength $flops]
  incr rank
}
set main_flops [lsort -integer -index 1 [dict get $domains $main]]
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {$chain == $chain_count - 1 ? [llength $main_flops] - $taken : max(0, $per_chain - $load($chain))}]
  set stripe [lrange $main_flops $taken [expr {$taken + $count - 1}]]
  lappend members($chain) [lreverse [serpentine $stripe $band_height]]
  incr taken $count
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [concat {*}$members($chain)]
  set chain_port [expr {$first_chain + $chain}]

  # The chain must end on a core_clk register, because scan_out is timed
  # on core_clk, and never on the first stage of a synchronizer, which
  # would face the scan output with a metastable value. The latest flop
  # that is neither moves to the end.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && ([dict get $domain_of [lindex $order $last]] ne $main
      || [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $last] getName]])} {
    incr last -1
  }
  if {$last < 0} {
    error "Scan stitch: chain $chain_port has no $main register to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Scan input to the first flop, each QN to the next SI
  set previous [[$block findBTerm "scan_in\[$chain_port\]"] getNet]
  set index 0
  foreach flop $order {
    set scan_in [$flop findITerm SI]
    $scan_in connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain_port}_$index"]
      [$flop findITerm QN] connect $previous
    }
    incr index
  }

  # The RTL ties the scan output low: drop the tie cell and drive the port
  # through a buffer from the last flop
  set port [$block findBTerm "scan_out\[$chain_port\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] "scan_out_buffer_$chain_port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  puts "Scan stitch: chain $chain_port has [llength $order] flops in [llength $members($chain)] domain groups, ends on [[lindex $order end] getName]"
}

# Supplies of the new buffers
global_connect

# The constraints find the scan steps between clock domains by tracing
# the chains, so they are read again now that the chains exist, and
# written as the constraints that the later stages load
read_sdc $::env(FUNC_SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
