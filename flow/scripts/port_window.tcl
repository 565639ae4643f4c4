# PORT REGISTER WINDOW
# The specification's port budgets count from the mean clock arrival at a clock's registers, and
# every register on a port path must be clocked within 5% of the period of that mean (55.6 ps at
# core_clk) at every corner. The tree builder balances all registers alike, so a few port
# registers at the ends of long leaves fall outside.
# Each port register further than PORT_WINDOW_PS from its clock's mean at the slow corner is moved
# to the clock leaf within PORT_WINDOW_REACH_UM whose registers arrive nearest the mean, behind the
# same clock gate (or none), where that leaf drives fewer than PORT_WINDOW_MAX_FANOUT pins. The
# window is narrower than the specification's, because routed wire and the other corners move the
# arrivals later. The hold and setup repair that follows sees the new clocking.
set block [ord::get_db_block]
set window [expr {[info exists ::env(PORT_WINDOW_PS)] ? $::env(PORT_WINDOW_PS) : 35}]
set reach [ord::microns_to_dbu [expr {[info exists ::env(PORT_WINDOW_REACH_UM)] ? $::env(PORT_WINDOW_REACH_UM) : 50}]]
set leaf_reach [ord::microns_to_dbu [expr {[info exists ::env(PORT_WINDOW_LEAF_REACH_UM)] ? $::env(PORT_WINDOW_LEAF_REACH_UM) : 80}]]
set max_fanout [expr {[info exists ::env(PORT_WINDOW_MAX_FANOUT)] ? $::env(PORT_WINDOW_MAX_FANOUT) : 30}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc window_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  expr {$arrival eq "" || $arrival eq "INF" ? "" : $arrival}
}

proc window_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first cell above a clock net that is not a buffer (a clock gate), or the clock port's net
proc window_gating_root {net} {
  while {1} {
    set driver [window_driver $net]
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "inst [$inst getName]"
    }
    set net [$input getNet]
  }
}

proc window_is_register {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Registers on port paths: reached from a data input, or reaching an output. Scan ports, the test
# mode and the raw reset are held or have their own checks, and are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode|core_rst|rst)} [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_name $port]]} {
    lappend outputs $port
  }
}
# The timer's names carry no escapes before brackets, the database's do.
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[window_is_register $inst]} {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
}
set port_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
  set name [string map {\\ ""} [get_name $cell]]
  if {[dict exists $by_name $name]} {
    set inst [dict get $by_name $name]
    dict set port_registers [$inst getName] $inst
  }
}
if {![dict size $port_registers]} {
  error "port window: no port register found"
}

# Each clock's mean over all its registers, and the leaves with their registers' arrival
set sums [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![window_is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set arrival [window_arrival "[$inst getName]/CLK"]
  if {$net eq "NULL" || $arrival eq ""} {
    continue
  }
  set clock [get_name [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0]]
  dict set register_clock [$inst getName] $clock
  dict update sums $clock entry {
    lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum count
    set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
  }
  dict lappend leaves [$net getName] $arrival
}
set means [dict create]
dict for {clock entry} $sums {
  lassign $entry sum count
  dict set means $clock [expr {$sum / $count}]
}

proc window_report {label} {
  upvar port_registers port_registers
  upvar register_clock register_clock
  upvar means means
  upvar window window
  set over 0
  set worst 0.0
  set worst_name ""
  dict for {name inst} $port_registers {
    if {![dict exists $register_clock $name]} {
      continue
    }
    set arrival [window_arrival "$name/CLK"]
    if {$arrival eq ""} {
      continue
    }
    set off [expr {$arrival - [dict get $means [dict get $register_clock $name]]}]
    if {abs($off) > $window} {
      incr over
    }
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
  }
  puts [format "Port window %s: %d of %d port registers beyond %.0f ps of their clock's mean, the furthest %+.1f ps (%s)" \
    $label $over [dict size $port_registers] $window $worst $worst_name]
}
window_report "before"

set moved 0
set stuck {}
dict for {name inst} $port_registers {
  if {![dict exists $register_clock $name]} {
    continue
  }
  set clock [dict get $register_clock $name]
  set mean [dict get $means $clock]
  set arrival [window_arrival "$name/CLK"]
  if {$arrival eq "" || abs($arrival - $mean) <= $window} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set own_net [$clock_pin getNet]
  set root [window_gating_root $own_net]
  lassign [$inst getLocation] rx ry
  set best ""
  set best_score ""
  dict for {net_name arrivals} $leaves {
    if {$net_name eq [$own_net getName]} {
      continue
    }
    set net [$block findNet $net_name]
    set driver [window_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
    if {$distance > $reach || [llength [$net getITerms]] > $max_fanout} {
      continue
    }
    set leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($leaf - $mean) > $window - 10} {
      continue
    }
    if {[window_gating_root $net] ne $root} {
      continue
    }
    set score [expr {abs($leaf - $mean) + 0.5 * [ord::dbu_to_microns $distance]}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    lappend stuck $name
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
estimate_parasitics -placement
puts "Port window: $moved port registers moved to another clock leaf, [llength $stuck] without a leaf in reach"

# EARLY REGISTERS
# A port register with no leaf in reach is mostly early: it hangs on a net high in a short gated
# branch while its neighbours sit one or two buffers further down. Such a register gets its own
# chain of BUFx4f pad buffers at its clock pin, up to four, until it comes within 10 ps of the mean.
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pads 0
set padded 0
set pad_step ""
foreach name $stuck {
  set inst [dict get $port_registers $name]
  set mean [dict get $means [dict get $register_clock $name]]
  set arrival [window_arrival "$name/CLK"]
  if {$arrival eq "" || $arrival >= $mean - $window} {
    continue
  }
  set count [expr {$pad_step eq "" ? 1 : max(1, min(4, int(($mean - 10 - $arrival) / $pad_step + 0.5)))}]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] px py
  for {set i 0} {$i < $count} {incr i} {
    set input [$clock_pin getNet]
    set pad [odb::dbInst_create $block $pad_master port_window_pad_[incr pads]]
    $pad setLocation $px $py
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $input
    set pad_net [odb::dbNet_create $block [$pad getName]_clk]
    $pad_net setSigType CLOCK
    [$pad findITerm Y] connect $pad_net
    $clock_pin disconnect
    $clock_pin connect $pad_net
  }
  incr padded
  if {$pad_step eq ""} {
    # The first register measures a pad buffer's delay for the rest
    estimate_parasitics -placement
    set pad_step [expr {[window_arrival "$name/CLK"] - $arrival}]
    if {$pad_step <= 1} {
      error "port window: a pad buffer added [format %.1f $pad_step] ps"
    }
    puts [format "Port window: a pad buffer adds %.1f ps" $pad_step]
  }
}
estimate_parasitics -placement
puts "Port window: $padded early port registers delayed by $pads pad buffers"
# LATE LEAVES
# A port register left late sits on a leaf that arrives late, among leaves that are all late
# within the reach. The
# cell that drives the leaf (a tree buffer, or a clock gate that drives registers itself) moves its
# clock input to a tree net of the same gating within the reach that arrives earlier by as much as
# brings the leaf's latest register to 15 ps inside the window, where its earliest register stays
# 10 ps inside the other edge.
set late_gates [dict create]
dict for {name inst} $port_registers {
  if {![dict exists $register_clock $name]} {
    continue
  }
  set mean [dict get $means [dict get $register_clock $name]]
  set arrival [window_arrival "$name/CLK"]
  if {$arrival eq "" || $arrival <= $mean + $window} {
    continue
  }
  set driver [window_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne ""} {
    dict lappend late_gates [[$driver getInst] getName] $name
  }
}
set gates_moved 0
dict for {gate_name names} $late_gates {
  set gate [$block findInst $gate_name]
  set mean [dict get $means [dict get $register_clock [lindex $names 0]]]
  set clock_input ""
  set gate_output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set gate_output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set clock_input $iterm
    }
  }
  if {$clock_input eq "" || $gate_output eq ""} {
    continue
  }
  # Registers below the gate
  set nets [list $gate_output]
  set below {}
  set below_pins {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[window_is_register $inst]} {
        set arrival [window_arrival "[$inst getName]/CLK"]
        if {$arrival ne ""} {
          lappend below $arrival
          lappend below_pins "[$inst getName]/CLK"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {![llength $below]} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$below]
  set earliest [tcl::mathfunc::min {*}$below]
  # The move may take from the leaf between least (its latest register 15 ps inside the window)
  # and most (its earliest register 10 ps inside the other edge).
  set shift [expr {$latest - ($mean + $window - 15)}]
  set most [expr {$earliest - ($mean - $window + 10)}]
  if {$shift < 5 || $most < $shift} {
    continue
  }
  set gate_clock "[$gate getName]/[[$clock_input getMTerm] getName]"
  set target [expr {[window_arrival $gate_clock] - $shift}]
  set input_root [window_gating_root [$clock_input getNet]]
  lassign [$gate getLocation] gx gy
  set best ""
  set candidates {}
  set tries 0
  set before [window_arrival $gate_clock]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$clock_input getNet] || $net eq $gate_output} {
      continue
    }
    set driver [window_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
    if {$distance > $leaf_reach || [llength [$net getITerms]] > $max_fanout} {
      continue
    }
    set arrival [window_arrival "[[$driver getInst] getName]/Y"]
    if {$arrival eq ""} {
      continue
    }
    # The taken time, with about 5 ps of wire to the new net's load, must lie between least and most
    set taken [expr {[window_arrival $gate_clock] - ($arrival + 5)}]
    if {$taken < $shift || $taken > $most || [window_gating_root $net] ne $input_root} {
      continue
    }
    set score [expr {abs($taken - ($shift + $most) / 2) + 0.3 * [ord::dbu_to_microns $distance]}]
    lappend candidates [list $score $net]
  }
  foreach entry [lsort -real -index 0 $candidates] {
    set net [lindex $entry 1]
    set old_net [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set now {}
    foreach pin $below_pins {
      lappend now [window_arrival $pin]
    }
    if {[tcl::mathfunc::max {*}$now] <= $mean + $window - 10 && [tcl::mathfunc::min {*}$now] >= $mean - $window + 5} {
      set best $net
      break
    }
    # Measured outside the bounds: back to the old net
    $clock_input disconnect
    $clock_input connect $old_net
    if {[incr tries] >= 4} {
      break
    }
  }
  estimate_parasitics -placement
  if {$best eq ""} {
    puts [format "Port window: no earlier tree net in reach for %s (%d late port registers, %.1f ps wanted)" \
      $gate_name [llength $names] $shift]
    continue
  }
  incr gates_moved
  puts [format "Port window: %s moved from %.1f ps to %s at %.1f ps (%d late port registers, %.1f ps wanted)" \
    $gate_name $before [$best getName] [window_arrival $gate_clock] [llength $names] $shift]
}
puts "Port window: $gates_moved leaf drivers moved to an earlier tree net"
window_report "after"
