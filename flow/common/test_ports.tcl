# Buffers at the test ports
#
# The stock buffering skips ports under case analysis, and func holds
# scan_clk, scan_en, test_mode and scan_in constant. In shift scan_clk
# reaches every clock mux, so it gets a port buffer as other ports do.

insert_buffer -net scan_clk -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name scan_clk_port -net_name scan_clk_port

# Both modes hold scan_en and test_mode constant, so the later repairs see
# no timing on the buffer trees that synthesis gave them and rebuild them
# from the weakest cells, which then miss the slew limit. The trees are
# kept as they are.
set block [ord::get_db_block]
set kept {}
set nets [list [$block findNet scan_en] [$block findNet test_mode]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      lappend kept $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
foreach inst $kept {
  set_dont_touch [get_cells [$inst getName]]
}
puts "Test ports: [llength $kept] buffers of scan_en and test_mode kept"
