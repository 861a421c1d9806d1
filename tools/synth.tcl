# Flat synthesis of one level at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries and dont-use
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Registers stay as written and never store their complement, so that
# the equivalence check and the RTL check of sign-off pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources, with the hardened blocks left as boxes
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# The cells of every clock mux stay as instantiated, unsized and unbuffered,
# although the case analysis of test_mode makes their select constant
set clock_mux_cells [get_cells *clock_mux.u_*]
if {[llength $clock_mux_cells] > 0} {
  set_dont_touch $clock_mux_cells
}

synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
