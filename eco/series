lane_lap_bit.patch
drop_to_header.patch
skew_run.patch
header_check.patch
mutant_tests.patch
mutant_bench.patch
queue_same_cycle_slot.patch
full_queue_run.patch
lane_reset_counts.patch
lane_reset_phases.patch
held_release_tag.patch
align_stale_headers.patch
stale_tags_run.patch
pause_flush.patch
pause_jump_run.patch
reset_clearing.patch
clear_reset_run.patch
