# tcb_port in scan shift mode (ps, fF)

# Scan clock
set scan_period 5000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# test_mode = 1 sets all five clock muxes to scan_clk, so it is the only clock of the partition.
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 selects the scan input of every scan flop and opens every clock gate, as the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The clock muxes shut out the functional clocks in shift, so we hold them low.
set_case_analysis 0 [get_ports {core_clk rx_clk_*}]

# Drivers and loads
# Timing views are written without drivers, because a view would add the driver's delay to every arc.
if {![info exists ::env(TCB_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port: the top runs on scan_clk too, so as in func we leave 60% of the period outside
set scan_outside [expr {0.6 * $scan_period}]
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {lane_data_* lane_frame_* rst bx_release bx_tag* cfg_in_data* cfg_in_valid cfg_out_ready scan_in*}]
set_input_delay {*}$outside -max $scan_outside $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max $scan_outside $outputs
set_output_delay {*}$outside -min 0 $outputs
