# tcb_port in functional mode (ps, fF)

# Core clock
set core_period 831.6
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks
set lane_period 3118.8
foreach lane {0 1 2 3} {
  create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 90 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk_*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
# Timing views are written without drivers, because a view would add the driver's delay to every arc.
if {![info exists ::env(TCB_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Lanes: the top's 1250 ps outside the block, plus 100 ps for the top's port buffer and wire to our pin
set lane_outside 1350
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk_$lane]
  set lane_inputs [get_ports [list lane_data_${lane}* lane_frame_$lane]]
  set_input_delay {*}$outside -max $lane_outside $lane_inputs
  set_input_delay {*}$outside -min 0 $lane_inputs
}

# Core side: the top registers both ends, so we leave 60% of the period outside (the top's register,
# the channel wire and skew) and keep 40% for the path between our pin and our own register.
set core_outside [expr {0.6 * $core_period}]
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rst bx_release bx_tag* cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$outside -max $core_outside $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
# scan_out is timed like them, since each chain ends on a core_clk register or is bounded as a hop below.
set core_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid scan_out*}]
set_output_delay {*}$outside -max $core_outside $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# The cell streams feed the top's queue logic, about 19 gates deep, which took 578 ps of the top's
# 499, so we keep 25% of the period for the path from our register to the pin and give the top 75%.
set stream_outside [expr {0.75 * $core_period}]
set stream_outputs [get_ports {cell_valid* cell_bx_parity* cell_data*}]
set_output_delay {*}$outside -max $stream_outside $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Crossings of each lane
# Every crossing is bounded from clock pin to data pin without clock latency, and its hold check is
# dropped because the two clocks have no phase relation. 800 ps keeps a Gray pointer's bits within one
# core cycle of each other at the synchronizer.
set crossing_delay 800
foreach lane {0 1 2 3} {
  set lane_rx "g_lane\[$lane\].u_lane_rx"

  # Write pointer, Gray coded, into the core side's synchronizer
  set from [get_pins $lane_rx.write_gray*/CLK]
  set to [get_pins $lane_rx.u_write_pointer_sync.stage1_reg*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # Read pointer, Gray coded, into the write side's synchronizer
  set from [get_pins $lane_rx.read_gray*/CLK]
  set to [get_pins $lane_rx.u_read_pointer_sync.stage1_reg*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # Buffer words: a word is read two core cycles or more after its write pointer reaches the first
  # synchronizer stage, so the same bound as the pointer keeps it stable before any read.
  set from [get_pins $lane_rx.g_entry*.word*/CLK]
  set_max_delay $crossing_delay -ignore_clock_latency -from $from -to [get_clocks core_clk]
  set_false_path -hold -from $from -to [get_clocks core_clk]

  # Lock status into its synchronizer
  set from [get_pins $lane_rx.lock*/CLK]
  set to [get_pins $lane_rx.u_lock_sync.stage1_reg*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # Lane reset request into the write side's reset synchronizer
  set from [get_pins $lane_rx.reset_to_write*/CLK]
  set to [get_pins $lane_rx.u_reset_sync.stage1_reg*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # Write side's reset state back to the core side
  set from [get_pins $lane_rx.u_reset_sync.stage2_reg*/CLK]
  set to [get_pins $lane_rx.u_reset_back_sync.stage1_reg*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}

# Scan hops between clocks
# Once the chains are stitched, each chain steps once between its lane's rx_clk and core_clk. Such a
# step never captures in func, where scan_en = 0, but it is still a path between clocks, so we find each
# scan input fed from a register of another clock and give it the crossing bound. scan_out is searched
# too, although a chain that ends on a lane register also fails the crossing check.
set hops {}
foreach end [concat [get_pins -quiet */SI] [get_ports scan_out*]] {
  if {[get_property $end direction] eq "output"} {
    set end_clocks [get_clocks core_clk]
  } else {
    set end_clocks [get_property [get_pins [get_name [$end instance]]/CLK] clocks]
  }
  foreach start [get_fanin -to $end -startpoints_only -flat] {
    set start_clocks [get_property $start clocks]
    if {[llength $start_clocks] && [lindex $start_clocks 0] ne [lindex $end_clocks 0]} {
      lappend hops $end
      break
    }
  }
}
if {[llength $hops]} {
  # Scan steps between clocks, bounded as crossings because scan_en = 0 keeps them from capturing
  set_max_delay $crossing_delay -ignore_clock_latency -to $hops
  set_false_path -hold -to $hops
}
