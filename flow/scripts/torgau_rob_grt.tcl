# REPAIR EFFORT AT GLOBAL ROUTE
# The partition's repair at global route took 59 minutes of its 92-minute stage (routing trial 6),
# most of it on the total slack of endpoints that miss by a few picoseconds. The top repairs its
# worst fifth of violating endpoints here as after the tree, and skips the last-gasp pass.
set ::env(SKIP_LAST_GASP) 1
