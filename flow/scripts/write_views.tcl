# One corner per session, so that each view has its own corner's clock-to-output.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_SOURCE)

# The views come from the project's SDC without drivers, because a driving cell on the clock port
# would be counted into every arc. Derates are left to the level that reads the views. With no
# mode set the SDC holds test_mode at 0 and leaves scan_en free, so the views keep the scan paths
# but not the raw reset's bypass around the reset synchronizer.
set ::env(SDC_PORT_DRIVERS) 0
# A database with a clock tree is timed with it. With the tree left ideal, the views' setup and hold
# arcs carry no internal latency while their clock-tree paths do, so the top's tree clocks the
# partition pins that much early and the processor inputs miss their budgets.
set tree_built [expr {![string match *3_* [file tail $::env(VIEW_SOURCE)]]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match *6_final* $::env(VIEW_SOURCE)]} {
  # extract_parasitics alone leaves the timer without them, and the views of a routed partition
  # then carry no wire delay. The final stage's SPEF of the same database is read instead.
  set spef [file rootname $::env(VIEW_SOURCE)].spef
  if {![file exists $spef]} {
    error "no SPEF beside $::env(VIEW_SOURCE)"
  }
  read_spef $spef
} elseif {[string match *5_1_grt* $::env(VIEW_SOURCE)]} {
  # A global-route database keeps its routes, so the views take the global route's wires.
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set view_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -scene $view_corner $view_file

# RESET ARCS
# An output arc from the raw reset or from test_mode would let the top time the reset straight
# through the partition, so the view is refused if it has one.
set stream [open $view_file]
set pin ""
set direction ""
set reset_arcs {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  if {$direction eq "output" && [regexp {related_pin : "(core_rst_n|test_mode)"} $line -> from]} {
    lappend reset_arcs "$from -> $pin"
  }
}
close $stream
if {[llength $reset_arcs]} {
  file rename -force $view_file $view_file.refused
  error "[llength $reset_arcs] output arcs from the raw reset or test_mode in the $view_corner view, first [lindex $reset_arcs 0]"
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
