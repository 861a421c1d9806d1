# Early views of the partition from its placed database, one corner
#
# The constraints are read afresh rather than from the flow's copy, which
# names the slow library in its driving cells and so can't load at the
# fast corner. The caller sets TCB_NO_DRIVERS, because a view would add a
# driver's delay to every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The view's arcs start at the partition's clock pins
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(VIEW_DIR)/tcb_port_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tcb_port.lef
