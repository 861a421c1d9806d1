# bassoon_tcb in functional mode (ps, fF)

# Core clock
set core_period 831.6
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks, one per lane, each asynchronous to all others
set lane_period 3118.8
for {set lane 0} {$lane < 32} {incr lane} {
  create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 90 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk_*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has a typical view only, so it gets twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Test controls
# test_mode = 0 sets every clock mux to its functional clock, so scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 selects the functional input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_in is idle in func and every scan flop ignores it while scan_en = 0, so we tie it here.
set_case_analysis 0 [get_ports scan_in*]
# The tester holds scan_clk low outside the shift mode.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Lanes, each on its own rx_clk
for {set lane 0} {$lane < 32} {incr lane} {
  set outside [at_mean_arrival rx_clk_$lane]
  # The bracket keeps lane 1 from matching lanes 10 to 19, which took
  # their own clock only because they come later in the loop.
  set lane_inputs [get_ports [list "lane_data_${lane}\[*\]" lane_frame_$lane]]
  set_input_delay {*}$outside -max 1250 $lane_inputs
  set_input_delay {*}$outside -min 0 $lane_inputs
}

# Core clock interfaces
set outside [at_mean_arrival core_clk]

# Timing block
set timing_inputs [get_ports {bx_strobe rst}]
set_input_delay {*}$outside -max 460 $timing_inputs
set_input_delay {*}$outside -min 0 $timing_inputs

# Configuration stream
set cfg_inputs [get_ports {cfg_req_data* cfg_req_valid cfg_rsp_ready}]
set_input_delay {*}$outside -max 415 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_data* cfg_rsp_valid}]
set_output_delay {*}$outside -max 415 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Histogram
set hist_outputs [get_ports {hist_data* hist_bx* hist_valid}]
set_output_delay {*}$outside -max 375 $hist_outputs
set_output_delay {*}$outside -min 0 $hist_outputs

# Scan outputs
# Nothing samples scan_out in func, so we leave a tenth of the period outside. That keeps it a timed
# output and leaves room for the long route from the east partitions to the west edge.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.1 * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
