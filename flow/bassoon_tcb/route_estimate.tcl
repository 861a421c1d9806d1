# Global route of the placed top, for its congestion before the clock tree
#
# The router takes the platform's layer adjustment and layers, and may
# leave congestion, which it then reports instead of stopping. Nothing
# is written back to the flow's results.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl

set out $::env(REPORT_DIR)
file mkdir $out

global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
