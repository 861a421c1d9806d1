# Abstract and timing view of the routed partition, one corner a session
#
# The caller loads one corner alone, because with several loaded the fast
# view takes the slow corner's clock-to-output. It also sets
# TCB_NO_DRIVERS, since a view would add the driver's delay to every arc.
# The arcs count from the partition's clock pins through the tree as
# routed, on the final extraction.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(VIEW_DIR)/tcb_port_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tcb_port.lef

# Register latency of scan_clk in shift, which the view of the functional
# mode can't carry. The top's tree balances its own shift branch to it.
if {$corner eq "slow"} {
  read_spef -name final $::env(VIEW_SPEF)
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef final
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set latency [mean_clock_arrival scan_clk shift_slow]
  set stream [open $::env(VIEW_DIR)/tcb_port_shift_latency.txt w]
  puts $stream [format "scan_clk %.1f" $latency]
  close $stream
  puts [format "Views: scan_clk reaches the registers %.1f ps after its pin in shift" $latency]
}
