# Faults for the view timing check, applied to the partition's functional
# view after its constraints: lane 2's setup arcs 60 ps in place of the
# view's own at the slow corner, and the arcs to cell_valid[1] cut, as a
# view would be with a wrong corner's checks or a lost arc
if {$mode eq "func"} {
  set_assigned_check -setup -scene slow -from [get_pins u_view/rx_clk_2] -to [get_pins {u_view/lane_data_2[*]}] 60
  set_disable_timing -from core_clk -to {cell_valid[1]} [get_cells u_view]
}
