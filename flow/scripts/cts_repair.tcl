# MACRO CLOCK TAPS
# Each macro clock pin held off the tree in cts_prepare.tcl goes onto the output of the tree
# buffer nearest to it, a set number of levels above the leaves. The macro then captures its
# address and enable earlier than the flops beside it launch them, which covers the macro's 50 ps
# hold without hold buffers.
set tap_levels [expr {[info exists ::env(MACRO_CLOCK_TAP_LEVELS)] ? $::env(MACRO_CLOCK_TAP_LEVELS) : 2}]
set block [ord::get_db_block]
foreach entry [expr {[info exists ::macro_clock_pins] ? $::macro_clock_pins : {}}] {
  lassign $entry inst_name pin_name net_name
  set root [$block findNet $net_name]

  # Tree buffers by level from the root net, through buffers and inverters only
  set level 0
  set nets [list $root]
  set buffers {}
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
          lappend buffers [list $load $level $output]
          lappend next $output
        }
      }
    }
    set nets $next
    incr level
  }
  set leaf_level [expr {$level - 1}]
  set want [expr {max(0, $leaf_level - $tap_levels)}]

  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  # Macro clock pins sit on the macro's west edge
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance -1
  foreach buffer $buffers {
    lassign $buffer load buffer_level output
    if {$buffer_level != $want} {
      continue
    }
    lassign [$load getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, level %d of %d, %.1f um away" $inst_name $pin_name \
    [$best getName] $want $leaf_level [ord::dbu_to_microns [expr {max(0, $best_distance)}]]]
}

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
