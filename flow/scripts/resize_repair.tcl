# SETUP REPAIR AT PLACEMENT
# The resize stage sizes for slew and load only. The completion-lane outputs then left the write
# buffer through an x1 inverter at 199 ps of slew, -72.7 ps at resize in routing trial 6, which
# sizing alone closes (24 cells resized, 4 buffers), so setup is repaired here with ideal clocks
# and the tree's repair starts from met paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
report_worst_slack -max -digits 1
