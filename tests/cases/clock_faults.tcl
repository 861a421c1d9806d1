# Fault for the clock report, applied after the constraints: 200 ps in the
# leaf buffer of one of u_port_3's core_clk registers, which makes the
# registers on that leaf late
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match u_port_3/* [get_full_name $pin]]} {
    set register_clock $pin
    break
  }
}
set leaf_output [get_pins -of_objects [get_nets -of_objects $register_clock] -filter "direction == output"]
set leaf [get_cells -of_objects $leaf_output]
foreach scene {slow fast} {
  set_assigned_delay -scene $scene -cell -from [get_pins -of_objects $leaf -filter "direction == input"] \
    -to $leaf_output 200
}
