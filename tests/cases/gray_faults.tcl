# Fault for the Gray report, applied after the constraints: 400 ps from
# clock to output on bit 0 of lane 1's write pointer in u_port_2, which
# slows that bit alone
set register [get_cells {u_port_2/g_lane\[1\].u_lane_rx.write_gray\[0\]*}]
foreach scene {slow fast} {
  set_assigned_delay -scene $scene -cell -from [get_pins -of_objects $register -filter "lib_pin_name == CLK"] \
    -to [get_pins -of_objects $register -filter "lib_pin_name == QN"] 400
}
