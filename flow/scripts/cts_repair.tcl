# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree
# is built. The SDC is read again here and repair runs after it, because ORFS repairs inside its
# own CTS step before any hook could move the port delays.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
