# One buffer at every signal port but the clock roots
#
# The stock port buffering leaves out clocks and the ports that case
# analysis holds in one mode, although rx_clk and the scan ports switch
# in another. The buffers come after global placement, each at its pin,
# and keep dont_touch, so that the repairs can't take them out again. A
# lane port's buffer lands in the strip between its pin and the
# partition pin. core_clk gets its tree instead, and scan_clk its buffer
# with the test ports' trees.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx4_ASAP7_75t_R

set count 0
set moved 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {[$net getSigType] ne "SIGNAL" || $name in {core_clk scan_clk} || [llength [$net getITerms]] == 0} {
    continue
  }

  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set label [string map [list "\[" _ "\]" ""] $name]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $location \
    -buffer_name port_buffer_$label -net_name port_net_$label]
  set_dont_touch $buffer
  incr count

  # Logic that reads an output port's own value takes it ahead of the
  # buffer, so that the port's net carries the port alone. A cell on the
  # port's net made the timing model time that output with the other
  # outputs' load on it, 359 ps harsher than the layout.
  if {[$port getIoType] eq "OUTPUT"} {
    set port_net [$port getNet]
    set driver [[$port_net getFirstOutput] getInst]
    set feed [[$driver findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $feed
        incr moved
      }
    }
  }
}
puts "Port buffers: $count ports buffered, $moved readers of an output port moved ahead of its buffer"
