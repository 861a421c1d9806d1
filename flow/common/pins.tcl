# Pin sides of the partition
#
# The partition is drawn as it sits in the north row: the lanes come in
# on the top edge, which faces the die edge, and everything toward the
# top's middle band leaves on the bottom edge. The south row is mirrored
# about the x axis, which keeps the lanes at the die edge there too.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

# Lanes 0 to 3 from west to east, each in its own quarter of the top
# edge with its clock in the middle of its data bits
set lane_width [expr {$width / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set data [lsort -dictionary [port_names "lane_data_${lane}*"]]
  set group [concat [lrange $data 0 15] rx_clk_$lane lane_frame_$lane [lrange $data 16 31]]
  set west [expr {$lane * $lane_width + 1.0}]
  set east [expr {($lane + 1) * $lane_width - 1.0}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $west $east] -pin_names $group
  set_io_pin_constraint -group -order -pin_names $group
}

# Core side, west to east: the configuration ring in, cell stream 0, the
# clocks and BX controls, cell stream 1, the ring out. Each group gets a
# stretch of the bottom edge in proportion to its pins. Scan pins may go
# anywhere on that edge, next to the ends of their chains.
set stream_0 [list {cell_valid[0]} {cell_bx_parity[0]}]
set stream_1 [list {cell_valid[1]} {cell_bx_parity[1]}]
foreach name [port_names cell_data*] {
  regexp {\[([0-9]+)\]} $name match bit
  lappend stream_[expr {$bit / 24}] $name
}
set groups [list \
  [concat [lsort -dictionary [port_names cfg_in_data*]] cfg_in_valid cfg_in_ready] \
  [lsort -dictionary $stream_0] \
  [concat rst bx_release [lsort -dictionary [port_names bx_tag*]] core_clk scan_clk test_mode scan_en] \
  [lsort -dictionary $stream_1] \
  [concat [lsort -dictionary [port_names cfg_out_data*]] cfg_out_valid cfg_out_ready]]

set pin_count 0
foreach group $groups {
  incr pin_count [llength $group]
}
set west 1.0
foreach group $groups {
  set east [expr {$west + ($width - 2.0) * [llength $group] / $pin_count}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $west $east] -pin_names $group
  set_io_pin_constraint -group -order -pin_names $group
  set west $east
}
set_io_pin_constraint -region bottom:* -pin_names [concat [port_names scan_in*] [port_names scan_out*]]
