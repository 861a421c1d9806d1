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

source [file join [file dirname [info script]] ../common/pre_cts.tcl]
