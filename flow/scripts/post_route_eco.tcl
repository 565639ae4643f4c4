# POST-ROUTE REPAIR (ECO)
# Repairs slew, setup and hold on the routed database with the sign-off's own parasitics, one SPEF
# for each flow corner, then legalizes only the new and resized cells, takes the wires off every net
# whose pins were added, resized or moved, and routes those nets again. The global-route estimate
# that the earlier repairs saw was shorter than the routed wire on the partition's data nets, so
# slew and hold missed only after detailed routing (routing trial 10: 260 pins over the slew limit
# at SS, hold -10.3 ps at SS, after +15.0 ps at global route).
#
# Inputs: ECO_SOURCE (the routed and filled database), ECO_SPEF_SLOW and ECO_SPEF_FAST (the
# sign-off's parasitics of that database), ECO_OUTPUT (the database written).
# ECO_DRT_END_ITER caps the router as DETAILED_ROUTE_END_ITERATION does.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {ECO_SOURCE ECO_SPEF_SLOW ECO_SPEF_FAST ECO_OUTPUT} {
  if {![info exists ::env($name)] || ![file exists [file dirname $::env($name)]]} {
    error "post_route_eco: $name is not set or its folder does not exist"
  }
}
foreach name {ECO_SOURCE ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![file exists $::env($name)]} {
    error "post_route_eco: $name $::env($name) does not exist"
  }
}
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_report {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $cap]
}
eco_report "before"

# Every placed cell as it stands, so that new, resized and moved cells can be told apart
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance first, then setup, then hold with a small margin: the parasitics are the
# sign-off's, so the flow's margin of 15 ps for global-route estimates is not needed here.
repair_design
repair_timing -setup -repair_tns 100 -max_buffer_percent 5
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
eco_report "after repair, nets changed since the SPEF estimated"

# Only new and resized cells move: every other placed cell is locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The wires of every net that touches a new, resized or moved cell are taken off, so that the
# router connects the new pins.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed new, resized or moved cells, wires taken off $destroyed of [dict size $touched] nets"
if {$changed == 0} {
  error "post_route_eco: the repairs changed no cell"
}

global_route -end_incremental
# The route stage's own router settings (flow's detail_route.tcl), with the ECO's cap
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[env_var_exists_and_non_empty ECO_DRT_END_ITER]} {
  lappend drt_args -droute_end_iter $::env(ECO_DRT_END_ITER)
}
detailed_route {*}$drt_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
puts "ECO: wrote $::env(ECO_OUTPUT)"
