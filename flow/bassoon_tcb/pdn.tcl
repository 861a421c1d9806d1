# Top power grid: band rails and M5 straps as in the partition, M6 and M7
# straps over the whole die, M7 straps as the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The deck wants 45 nm between V6 cuts, and the grid generator puts them
# 34 nm apart unless told otherwise, so every M6 to M7 connection gets
# an explicit cut pitch.
set v6_cut_pitch {0.08 0.08}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0 \
  -extend_to_boundary
# Twice the M6 straps over the RAM row, between the die-wide ones. The
# RAMs draw a third of the block's power in 4% of its area, and their
# M4 pins reach the M7 straps only through the M6 straps above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram_bottom ""
set ram_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$ram_bottom eq "" || $bottom < $ram_bottom} {
    set ram_bottom $bottom
  }
  if {$ram_top eq "" || $top > $ram_top} {
    set ram_top $top
  }
}
set first [expr {int(ceil(($ram_bottom - 1.0 - 4.32) / 8.64))}]
set last [expr {int(floor(($ram_top - 1.0 - 4.32) / 8.64))}]
set ram_offset [expr {1.0 + 4.32 + 8.64 * $first}]
puts [format "Grid: RAM row %.3f to %.3f um, %d more M6 straps from %.3f um" \
  $ram_bottom $ram_top [expr {$last - $first + 1}] $ram_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset $ram_offset \
  -number_of_straps [expr {$last - $first + 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Partitions: their M5 straps are their supply pins, met by the M6 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells tcb_port
add_pdn_connect -grid partition -layers {M5 M6}

# RAMs: M5 straps on their M4 pins, met by the core's M6 straps that run
# over the RAM row. M6 straps of the RAM grid itself would shut the
# core's M6 out of the RAM's area and end short of every M7 strap.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {2 0 2 0}
# The RAM draws its current through its M4 strips, and sign-off feeds it
# at the middle of one strip, so each net gets a strap on either side of
# the middle and every 0.744 um. Wide straps take four cuts to each strip.
add_pdn_stripe -grid ram -layer M5 -width 0.216 -spacing 0.072 -pitch 0.744 -offset 0.556
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
