# Bench runs that the patches of eco/series add to both levels' benches, a
# run name a line
reset_phases
stale_tags
