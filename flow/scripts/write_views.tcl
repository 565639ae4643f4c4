# One corner per session, so that each view has its own corner's clock-to-output.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_SOURCE)

# The views come from the project's SDC without drivers, because a driving cell on the clock port
# would be counted into every arc. Derates are left to the level that reads the views.
set ::env(SDC_PORT_DRIVERS) 0
read_sdc [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -scene $view_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
