# Timing view of the routed top, one corner and one mode a session
#
# We write it from the flat netlists and parasitics of both levels. With
# the partition's own views in the instances, each pin carries the
# partition's wire as a lumped capacitance, so the top's buffer before it
# sees no wire resistance and comes out slower than flat timing has it.

source [file dirname [info script]]/../../scripts/flat_design.tcl

if {[llength $corners] != 1 || [llength $modes] != 1} {
  error "views need one corner and one mode a session, not corners $corners and modes $modes"
}

write_timing_model -scene [lindex $corners 0] $::env(VIEW_LIB)
