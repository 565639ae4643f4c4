source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)
read_spef [file rootname $::env(HANDOFF_SOURCE)].spef

# MODE CONSTRAINTS
# The SDC picks its mode from SIGNOFF_MODE, as sign-off runs it, and places the port budgets on the
# built tree's mean register arrival only when told that the tree is built.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
