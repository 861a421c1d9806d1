# Functional and shift modes together
#
# The stage loads the functional constraints alone, so shift would go
# unrepaired. In shift every register runs on scan_clk through its own
# clock mux and tree, and the scan steps and ports then need hold cells
# that func never asks for. The first set_mode renames the stage's mode
# to func and drops its constraints. Scenes of a mode must exist before
# its constraints are read, because the port delays refer to the mean
# clock arrival, which the SDC measures while it is read. A caller that
# runs ahead of the tree sets ::clock_tree_built to 0.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}
estimate_parasitics -placement

read_sdc -mode shift $::env(SHIFT_SDC_FILE)
read_sdc -mode func $::env(FUNC_SDC_FILE)
if {$::clock_tree_built} {
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Hold at the top's core_clk inputs
# The port budgets count from the mean clock arrival of the registers that
# the session sees. With the partitions as views that mean leaves out their
# registers, whose shorter trees bring the whole block's mean 24.8 ps earlier
# at the fast corner, so flat timing found inputs short of hold that the
# repairs here had passed. The repairs hold those inputs to an edge
# PORT_HOLD_SHIFT earlier; sign-off's own budgets stay as the SDC sets them.
if {[info exists ::env(PORT_HOLD_SHIFT)]} {
  set_mode func
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(PORT_HOLD_SHIFT)}] \
    [get_ports $::env(PORT_HOLD_INPUTS)]
}
