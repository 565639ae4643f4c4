# SETUP REPAIR AT PLACEMENT
# The resize stage sizes for slew and load only, and leaves the completion-lane outputs driven from
# the write buffer through an x1 inverter that misses setup. Sizing alone closes such paths, so
# setup is repaired here with ideal clocks and the tree's repair starts from met paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
report_worst_slack -max -digits 1
