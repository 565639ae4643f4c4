# REPAIR EFFORT AT GLOBAL ROUTE
# The partition's repair at global route took 59 minutes of its 92-minute stage (routing trial 6),
# most of it on the total slack of endpoints that miss by a few picoseconds. The top repairs its
# worst fifth of violating endpoints here, without the last-gasp pass; the tree's repair has
# already worked on every endpoint.
set ::env(TNS_END_PERCENT) 20
set ::env(SKIP_LAST_GASP) 1
