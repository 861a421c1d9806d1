# After the tree: constraints again with the clocks as built, then repair
#
# The constraints read their port delays against the mean clock arrival
# once ::clock_tree_built is set, so they are read again here, ahead of
# the setup and hold repair that the stock step was told to skip.

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
