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
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.488 -offset 0.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
