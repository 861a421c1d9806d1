# Netlist of a placed level for the equivalence check
#
# The RTL ties the scan outputs low and the chains now drive them, so the
# check compares the design without them, and with scan_en held at 0.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(EQUIV_NETLIST)
