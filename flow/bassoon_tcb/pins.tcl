# Top pins: lanes on the outer edges over their partition pins, the rest
# on the west and east ends of the band
#
# A lane port and its partition pin share one net, so the top's pin goes
# on M7 at the die edge right over the partition pin, and the router only
# drops a via stack onto it. These nets get no port buffer: the partition
# pin is its own first load, a few um away.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

set lane_nets {}
set band_south 0
set band_north [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tcb_port"} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMax] == [$die yMax]}]
  if {$north} {
    set band_north [expr {min($band_north, [$box yMin])}]
  } else {
    set band_south [expr {max($band_south, [$box yMax])}]
  }

  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(lane_data_|lane_frame_|rx_clk_)} $pin]} {
      continue
    }
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "Pins: [$inst getName]/$pin does not meet exactly one top port"
    }
    set port [[lindex $ports 0] getName]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$north ? $die_height : 0.0}]
    place_pin -pin_name $port -layer M7 -location [list $x $y] -force_to_die_boundary
    $net setDoNotTouch 1
    lappend lane_nets [$net getName]
  }
}
puts "Pins: [llength $lane_nets] lane ports placed over their partition pins"

# West and east ends, within the band
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set band [format "%.2f-%.2f" [expr {double($band_south) / $dbu + 1.0}] [expr {double($band_north) / $dbu - 1.0}]]
set west [port_names {cfg_* bx_strobe rst core_clk scan_clk test_mode scan_en scan_in* scan_out*}]
set east [port_names {hist_*}]
set_io_pin_constraint -region left:$band -pin_names $west
set_io_pin_constraint -region right:$band -pin_names $east
puts "Pins: [llength $west] on the west edge and [llength $east] on the east edge, y $band um"
