lane_lap_bit.patch
drop_to_header.patch
header_check.patch
mutant_tests.patch
