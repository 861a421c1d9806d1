# bassoon_tcb in scan shift mode (ps, fF)

# Scan clock
set scan_period 5000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has a typical view only, so it gets twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Test controls
# test_mode = 1 sets every clock mux, ours and the partitions', to scan_clk, so it is the only clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 selects the scan input of every scan flop and opens every clock gate, as the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The clock muxes shut out the functional clocks in shift, so we hold them low.
set_case_analysis 0 [get_ports {core_clk rx_clk_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port, with 40% of the period for the test controller outside
set scan_outside [expr {0.4 * $scan_period}]
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {lane_data_* lane_frame_* rst bx_strobe cfg_req_data* cfg_req_valid cfg_rsp_ready scan_in*}]
set_input_delay {*}$outside -max $scan_outside $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max $scan_outside $outputs
set_output_delay {*}$outside -min 0 $outputs
