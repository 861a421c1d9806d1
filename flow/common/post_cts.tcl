# After the tree: both modes against the clocks as built, then repair
#
# The constraints read their port delays against the mean clock arrival
# once ::clock_tree_built is set, so they are read again here, ahead of
# the setup and hold repair that the stock step was told to skip. The
# stage writes the functional constraints, the mode left current.

set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
