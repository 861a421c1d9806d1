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
# Every clock gate adds a load on scan_en, and the synthesized tree was
# sized for fewer of them: a BUFx2 drove 21 inverters over 50 um and missed
# the slew limit by 3% after routing. A kept cell weaker than x4 that drives
# more than 12 loads is made x4 before it is fixed. Making every such cell
# x6 raised the load on the stage before and missed by more.
set db [ord::get_db]
set upsized 0
foreach inst $kept {
  set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
  set name [[$inst getMaster] getName]
  if {$loads > 12 && [regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_(.+)$} $name match kind drive flavor] && $drive < 4} {
    set stronger [$db findMaster [expr {$kind eq "BUF" ? "BUFx4f" : "INVx4"}]_ASAP7_75t_$flavor]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      incr upsized
    }
  }
}
foreach inst $kept {
  set_dont_touch [get_cells [$inst getName]]
}
puts "Test ports: [llength $kept] buffers of scan_en and test_mode kept, $upsized weak ones with more than 12 loads made x4"
