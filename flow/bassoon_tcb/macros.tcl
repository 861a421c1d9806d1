# Partitions and RAMs, placed from the data flow
#
# Both kinds are found by their master and told apart by the instance
# names of the RTL: u_port_N, and g_bank[B].u_hist_bank.g_ram[R] for RAM R
# of bank B, whose brackets the netlist may escape. Every position lies
# on the site grid and puts the macro's pins on their routing tracks, so
# place_macro has no reason to move it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set site [[lindex [$block getRows] 0] getSite]
set x_step [expr {2.0 * [$site getWidth] / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Smallest multiple of two lengths in database units, in microns
proc common_step {a b dbu} {
  set common $a
  while {$common % $b != 0} {
    incr common $a
  }
  return [expr {double($common) / $dbu}]
}
set tech [[ord::get_db] getTech]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  puts [format "Macros: %s at %.3f %.3f %s" [$inst getName] \
    [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}] \
    [$inst getOrient]]
}

# Partitions: ports 0 to 3 west to east in the north row, 4 to 7 in the
# south row, mirrored so that their lane edge faces the die edge across
# the port buffer strip. Their pins are on M5, so they step by a common
# multiple of the site width and the M5 pitch.
set partitions [instances_of $block tcb_port]
if {[llength $partitions] != 8} {
  error "Macros: found [llength $partitions] partitions, not 8"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set channel $::env(PARTITION_CHANNEL)
set row_width [expr {4 * $partition_width + 3 * $channel}]
set partition_step [common_step [$site getWidth] [[$tech findLayer M5] getPitch] $dbu]
set row_west [snap [expr {($die_width - $row_width) / 2}] $partition_step]
set pitch [expr {floor(($partition_width + $channel) / $partition_step) * $partition_step}]

# The strip as the outline sized it, in row pairs
set pair_height [expr {2.0 * [$site getHeight] / $dbu}]
set strip [expr {$::env(PORT_BUFFER_ROWS) * $pair_height / 2 + $::env(MACRO_ROWS_HALO_Y)}]
set strip [expr {ceil($strip / $pair_height - 1e-6) * $pair_height}]

foreach inst $partitions {
  if {![regexp {^u_port_([0-7])$} [$inst getName] match port]} {
    error "Macros: partition [$inst getName] is not named u_port_N"
  }
  set x [expr {$row_west + ($port % 4) * $pitch}]
  if {$port < 4} {
    place_fixed $inst $x [expr {$die_height - $partition_height - $strip}] R0
  } else {
    place_fixed $inst $x $strip MX
  }
}

# RAMs: one row across the middle of the band, bank B in column B from
# west to east. RAM 0 stands at the column's west side mirrored, with its
# pins facing east into the bank channel, and RAM 1 upright at the east
# side with its pins facing west.
set rams [instances_of $block fakeregfile_32x46]
if {[llength $rams] != 32} {
  error "Macros: found [llength $rams] RAMs, not 32"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set ram_span [expr {ceil($ram_width / $x_step) * $x_step}]
set bank_width [expr {ceil((2 * $ram_width + $::env(BANK_CHANNEL)) / $x_step) * $x_step}]
set bank_west [snap [expr {($die_width - 16 * $bank_width) / 2}] $x_step]

# RAM pins are on M4, so the row stands on a common multiple of the row
# height and the M4 pitch (2.16 um)
set ram_step [common_step [$site getHeight] [[$tech findLayer M4] getPitch] $dbu]
set ram_south [snap [expr {($die_height - $ram_height) / 2}] $ram_step]

foreach inst $rams {
  if {![regexp {^g_bank\\?\[([0-9]+)\\?\]\.u_hist_bank\.g_ram\\?\[([01])\\?\]\.} [$inst getName] match bank ram]} {
    error "Macros: RAM [$inst getName] is not in a bank"
  }
  set column [expr {$bank_west + $bank * $bank_width}]
  if {$ram == 0} {
    place_fixed $inst $column $ram_south MY
  } else {
    place_fixed $inst [expr {$column + $bank_width - $ram_span}] $ram_south R0
  }
}
