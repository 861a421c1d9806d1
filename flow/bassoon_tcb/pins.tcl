# Top pins: lanes on the outer edges over their partition pins, the rest
# on the west and east ends of the band
#
# Each lane's ports stay within the span of the lane's pins on its
# partition. The pin placer then sets each one next to its own partition
# pin, and the port buffer goes in the strip between the two.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set lane_ports 0
set band_south 0
set band_north [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tcb_port"} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle}]
  if {$north} {
    set band_north [expr {min($band_north, [$box yMin])}]
  } else {
    set band_south [expr {max($band_south, [$box yMax])}]
  }

  # Ports of each lane with the x of their partition pins
  set lanes [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(lane_data|lane_frame|rx_clk)_([0-3])} $pin match kind lane]} {
      continue
    }
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "Pins: [$inst getName]/$pin does not meet exactly one top port"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    dict lappend lanes $lane [list $x [[lindex $ports 0] getName]]
  }

  set edge [expr {$north ? "top" : "bottom"}]
  dict for {lane pins} $lanes {
    set pins [lsort -real -index 0 $pins]
    set west [expr {[lindex $pins 0 0] - 1.0}]
    set east [expr {[lindex $pins end 0] + 1.0}]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $west $east] \
      -pin_names [lmap pin $pins {lindex $pin 1}]
    incr lane_ports [llength $pins]
  }
}
puts "Pins: $lane_ports lane ports over their partition pins"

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
