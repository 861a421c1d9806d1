# Free-running clock trees of a routed level, and the root gates' enables
#
# From each clock port, the cells that pass the edge on with no gate in
# between (buffers, inverters and the clock muxes), the wire they drive,
# and what they end on: gates, registers and RAMs clocked straight from
# the tree, and the pins of hardened blocks. Then the setup slack at the
# slow corner of every root gate's enable.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] has no routed wire"
  }
  return [expr {double([$wire getLength]) / $::dbu}]
}

# Cells that pass a free-running edge on: tree buffers and inverters, and
# the AND-OR and inverter cells of a clock mux
proc passes_edge {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] || [regexp {^AO} $master]}]
}

say [format "%-12s  %7s  %9s  %6s  %9s  %6s  %7s" clock "cells" "wire um" "gates" "registers" "RAMs" "blocks"]
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^(core_clk|scan_clk|rx_clk_[0-9]+)$} $port]} {
    continue
  }
  set front [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set cells 0
  set length 0.0
  set gates 0
  set registers 0
  set rams 0
  set blocks 0
  while {[llength $front] > 0} {
    set front [lassign $front net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set length [expr {$length + [wire_length $net]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$master getName] eq "tcb_port"} {
          incr blocks
        } else {
          incr rams
        }
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
      } elseif {[$master isSequential]} {
        incr registers
      } elseif {[passes_edge $inst]} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  say [format "%-12s  %7d  %9.1f  %6d  %9d  %6d  %7d" $port $cells $length $gates $registers $rams $blocks]
}

# Root gates: where they stand against their clock's driver, and the
# enable's setup slack at the slow corner
say ""
say [format "%-52s  %10s  %12s" "root gate" "distance um" "enable slack"]
set found 0
foreach inst [$block getInsts] {
  if {![string match {*_root_gate.*} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr found
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  set paths [find_timing_paths -to [get_pins [$inst getName]/ENA] -corner slow -path_delay max]
  if {![llength $paths]} {
    error "no timed path to [$inst getName]/ENA"
  }
  say [format "%-52s  %10.1f  %9.1f ps" [$inst getName] $distance \
    [get_property [lindex $paths 0] slack]]
}
say "root gates: $found"
close $summary
