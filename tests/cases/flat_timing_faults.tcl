# Fault for the flat timing, applied after the constraints: a hold
# uncertainty on lane clock 5 that none of its paths can meet
set_clock_uncertainty -hold 3000 [get_clocks rx_clk_5]
