# Both modes ahead of the tree
#
# In shift scan_clk reaches all five clock muxes, so with both modes loaded
# the tree builder balances the trees below the muxes as one tree of
# scan_clk. The chains and the crossings then step between trees that
# arrive together in shift, which spares hold cells.

source [file join [file dirname [info script]] root_gates.tcl]

set ::clock_tree_built 0
source [file join [file dirname [info script]] modes.tcl]
