# Bench runs that the patches of eco/series add to both levels' benches, a
# run name a line
full_queue
stale_tags
