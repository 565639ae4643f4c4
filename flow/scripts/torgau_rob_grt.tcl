# ROUTING RESOURCES
# The top keeps a tenth of every layer back from global routing, as the partition does, instead
# of the platform's quarter. With a quarter the channel between the partition rows overflows where
# it meets the channel between the columns, mostly by one track a gcell.
set_global_routing_layer_adjustment M2-M7 0.10

# REPAIR EFFORT AT GLOBAL ROUTE
# Most of the repair time at global route goes to the total slack of endpoints that miss by a few
# picoseconds. The top repairs its worst fifth of violating endpoints here as after the tree, and
# skips the last-gasp pass.
set ::env(SKIP_LAST_GASP) 1

# HOLD-ONLY REPAIR
# With REPAIR_HOLD_ONLY this stage's timing repair fixes hold alone, and repair_design still runs.
#
# OUTPUT HOLD MARGIN
# In a hold-only repair the processor outputs that the partitions drive (proc_*) are repaired
# against an external hold requirement OUTPUT_HOLD_MARGIN_PS larger than the specification's,
# counted from the mean register arrival at this stage. Those outputs lose hold between this
# repair and sign-off, because the routed clock tree moves the top's mean arrival later than the
# global-route estimate while the partitions' short clock spine barely moves, and because the
# flow's reference register (the one nearest the mean after the tree) drifts from the mean. The
# margin stands in this stage's constraints only, and sign-off reads the specification's.
set ::output_hold_margin [expr {[info exists ::env(OUTPUT_HOLD_MARGIN_PS)] ? $::env(OUTPUT_HOLD_MARGIN_PS) : 0}]
proc ::output_hold_margin {margin} {
  if {$margin <= 0} {
    return
  }
  source /opt/signoff/sdc.tcl
  set ports [get_ports -quiet -filter "direction == output" proc_*]
  if {![llength $ports]} {
    error "output hold margin: no processor output ports"
  }
  set outside [at_mean_arrival core_clk]
  set_output_delay {*}$outside -min -add_delay [expr {-$margin}] $ports
  puts [format "Output hold margin: %d processor outputs repaired against %.0f ps of external hold from %s" \
    [llength $ports] $margin [get_full_name [lindex $outside end]]]
}
if {[info exists ::env(REPAIR_HOLD_ONLY)] && $::env(REPAIR_HOLD_ONLY)} {
  rename ::repair_timing_helper ::repair_timing_helper_both
  proc ::repair_timing_helper {args} {
    ::output_hold_margin $::output_hold_margin
    ::repair_timing_helper_both -hold {*}$args
  }
}

# LEGALIZATION REACH
# The stage legalizes after each repair with the detailed placer's default reach of 27 um, short
# of the free rows for the port and hold buffers crowded along the south and east edges
# (DPL-0036). A call without options gets the configured reach (LEGALIZE_ARGS).
rename ::detailed_placement ::detailed_placement_default
proc ::detailed_placement {args} {
  if {[llength $args] == 0} {
    set args [env_var_or_empty LEGALIZE_ARGS]
  }
  ::detailed_placement_default {*}$args
}

# CLOCK NON-DEFAULT RULES
# The tree's nets carry the builder's non-default rule of double spacing, which global routing
# cannot fit in the channel between the partition rows. It then drops the rule of one net at a
# time and starts all its congestion iterations again after each (GRT-0273). The rules are taken
# off before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock rules: non-default rule taken off $ndr_nets nets"

# STRAY GATES
# A gate left far from all it connects to goes back among them, without its buffer chain.
source [file join [file dirname [info script]] stray_gates.tcl]
