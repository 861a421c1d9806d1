# RAM clock pins off the clock net while the tree is built
#
# The tree builder would put the 64 RAM clock pins on a macro tree with
# the partitions and clock them well ahead of the bank registers. Read
# data goes straight into the bank's add stage, so the post-tree hook
# hangs each pin on the register tree next to its RAM instead.

set block [ord::get_db_block]

set ::ram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::ram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "RAM clocks: [llength $::ram_clock_pins] clock pins taken off for the tree"

# scan_clk without the repeaters that the placement's repair gave it. The
# functional constraints hold scan_clk constant, so the repair took it for
# a long data net and strung repeaters from the port to the partitions,
# which reached them 600 ps after the top's clock mux. The tree builder
# then takes the partitions' scan_clk pins as it takes their core_clk.
set front {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match {scan_clk_port*} [[$iterm getInst] getName]]} {
    lappend front [[$iterm getInst] findITerm Y]
  }
}
if {[llength $front] != 1} {
  error "scan_clk: [llength $front] port buffers"
}
set repeaters {}
while {[llength $front] > 0} {
  set front [lassign $front driver]
  foreach iterm [[$driver getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend repeaters [$inst getName]
      lappend front [$inst findITerm Y]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      error "scan_clk: inverter [$inst getName] among its repeaters"
    }
  }
}
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}
puts "scan_clk: [llength $repeaters] repeaters removed"

source [file join [file dirname [info script]] ../common/pre_cts.tcl]
