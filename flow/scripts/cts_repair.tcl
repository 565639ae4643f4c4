# MACRO CLOCK TAPS
# The macro clock pins held off the tree in cts_prepare.tcl get a buffer per macro, fed from
# the tree buffer whose output arrives closest to a set time before the registers' median clock
# (MACRO_CLOCK_EARLY_PS at the slow corner, of which about 30 ps go to the new buffer and its
# wire), nearer ones first. The macros then capture address and enable before the flops beside
# them launch new values, which covers their 50 ps of hold without hold buffers, while their read
# data still reach the next registers after those registers' clock.
set block [ord::get_db_block]
# A regfile's read clock (rclk) aims MACRO_READ_CLOCK_EARLY_PS before the median instead, since
# its read address and enable come from registers through logic and its data leave 218 ps after
# the edge: just early enough for the 50 ps of hold on address and enable.
set macro_early_default [expr {[info exists ::env(MACRO_CLOCK_EARLY_PS)] ? $::env(MACRO_CLOCK_EARLY_PS) : 170}]
set macro_read_early [expr {[info exists ::env(MACRO_READ_CLOCK_EARLY_PS)] ? $::env(MACRO_READ_CLOCK_EARLY_PS) : 40}]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tap_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  expr {$arrival eq "" || $arrival eq "INF" ? -1 : $arrival}
}

# Clock nets that the builder ran across a partition or the keep-out (clock_detours.tcl)
source [file join [file dirname [info script]] clock_detours.tcl]
estimate_parasitics -placement

# Registers far from their clock leaf get a buffer of their own (clock_leaf_reach.tcl), where
# CLOCK_LEAF_SPLIT is set.
if {[info exists ::env(CLOCK_LEAF_SPLIT)] && $::env(CLOCK_LEAF_SPLIT)} {
  source [file join [file dirname [info script]] clock_leaf_reach.tcl]
  estimate_parasitics -placement
}

if {[info exists ::partition_clock_pins] && [llength $::partition_clock_pins]} {
  source [file join [file dirname [info script]] partition_clock_spine.tcl]
}

set columns {}
foreach entry [expr {[info exists ::macro_clock_pins] ? $::macro_clock_pins : {}}] {
  lassign $entry inst_name pin_name net_name
  set box [[$block findInst $inst_name] getBBox]
  # One tap for each macro, beside its clock pin, because the wire of a single tap along the 190 um
  # staging column takes far more than the 30 ps that MACRO_CLOCK_EARLY_PS allows for the tap.
  dict lappend columns [list $net_name [$box xMin] $inst_name $pin_name] $entry
}

dict for {column entries} $columns {
  lassign $column net_name column_x macro_name column_pin
  set macro_early [expr {$column_pin eq "rclk" ? $macro_read_early : $macro_early_default}]
  set root [$block findNet $net_name]

  # Tree buffers behind the root through buffers and inverters only, so never behind a gate
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|CLKBUF|INV)} [[$load getMaster] getName]]} {
          continue
        }
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $load
          lappend next $output
        }
      }
    }
    set nets $next
  }
  set sinks {}
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [tap_arrival [[$iterm getInst] getName]/CLK]
      }
    }
  }
  set median [lindex [lsort -real $sinks] [expr {[llength $sinks] / 2}]]
  set target [expr {$median - $macro_early}]

  # Macro pins of the column sit on its west edge
  set ys {}
  foreach entry $entries {
    set box [[$block findInst [lindex $entry 0]] getBBox]
    lappend ys [$box yMin] [$box yMax]
  }
  set tap_x [expr {$column_x - [$tap_master getWidth] - [ord::microns_to_dbu 1.5]}]
  set tap_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  set best "NULL"
  set best_score -1
  foreach buffer $buffers {
    if {[regexp {^partition_clock_(trunk|tap|pad)_} [$buffer getName]]} {
      continue
    }
    set arrival [tap_arrival [$buffer getName]/Y]
    lassign [$buffer getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    set score [expr {abs($arrival - ($target - 30)) + 0.5 * $distance}]
    if {$arrival >= 0 && ($best_score < 0 || $score < $best_score)} {
      set best $buffer
      set best_score $score
    }
  }

  set tap [odb::dbInst_create $block $tap_master macro_clock_tap_[incr ::macro_taps]]
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect [[$best findITerm Y] getNet]
  set tap_net [odb::dbNet_create $block [$tap getName]_clk]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  foreach entry $entries {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $tap_net
  }
  puts [format "Clock tree: %d macro pins at x %.1f um on %s from %s (%.1f ps, median register %.1f ps)" \
    [llength $entries] [ord::dbu_to_microns $column_x] [$tap getName] [$best getName] \
    [tap_arrival [$best getName]/Y] $median]

  # Pad buffers ahead of a tap whose best tree buffer is still more than 20 ps earlier than the
  # target, which would take that time from the paths into the macros' address and enable.
  estimate_parasitics -placement
  set macro_pin [lindex $entries 0 0]/[lindex $entries 0 1]
  set pads 0
  set count 1
  while {[set now [tap_arrival $macro_pin]] >= 0 && $now < $target - 20 && $pads < 16} {
    for {set i 0} {$i < $count} {incr i} {
      set input [[$tap findITerm A] getNet]
      set pad [odb::dbInst_create $block $pad_master [$tap getName]_pad_[incr pads]]
      $pad setLocation [expr {$tap_x - [ord::microns_to_dbu 2]}] $tap_y
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $input
      set pad_net [odb::dbNet_create $block [$pad getName]_clk]
      $pad_net setSigType CLOCK
      [$pad findITerm Y] connect $pad_net
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $pad_net
    }
    estimate_parasitics -placement
    set step [expr {([tap_arrival $macro_pin] - $now) / $count}]
    if {$step <= 1} {
      error "macro clock taps: a pad buffer added [format %.1f $step] ps"
    }
    set count [expr {max(1, int(($target - [tap_arrival $macro_pin]) / $step - 0.5))}]
  }
  puts [format "Clock tree: %s with %d pad buffers, macro pins at %.1f ps against the target %.1f ps" \
    [$tap getName] $pads [tap_arrival $macro_pin] $target]
}
global_connect
estimate_parasitics -placement
foreach entry [expr {[info exists ::macro_clock_pins] ? $::macro_clock_pins : {}}] {
  lassign $entry inst_name pin_name
  puts [format "Clock tree: %s/%s at %.1f ps" $inst_name $pin_name [tap_arrival $inst_name/$pin_name]]
}

# CLOCK BALANCE
# Related clocks whose trees the builder made on their own are brought to the reference clock's
# median (clock_balance.tcl), before the port budgets are measured against the tree.
if {[info exists ::env(CLOCK_BALANCE)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

# PORT REGISTER WINDOW
# Port registers outside the specification's window around their clock's mean are moved to a
# nearer leaf (port_window.tcl), where PORT_WINDOW is set.
if {[info exists ::env(PORT_WINDOW)] && $::env(PORT_WINDOW)} {
  source [file join [file dirname [info script]] port_window.tcl]
}

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree
# is built. The SDC is read again here and repair runs after it, because ORFS repairs inside its
# own CTS step before any hook could move the port delays.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] ../../constraints/$::env(DESIGN_NAME).sdc]
estimate_parasitics -placement

# REPAIR
# Hold repair at the partition's wide inputs, on top of the other repairs, needs more buffers than
# the resizer's default share of 20% of the instances.
if {[info exists ::env(REPAIR_HOLD_ONLY)] && $::env(REPAIR_HOLD_ONLY)} {
  repair_timing_helper -hold -max_buffer_percent 30
} else {
  repair_timing_helper -max_buffer_percent 30
}
# The legalization after the repair has the configured reach (LEGALIZE_ARGS), wider than the
# placement stage's, because with the default 27 um many of the top's hold buffers in the strip
# between the south partitions and the die edge find no free site (DPL-0036).
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
