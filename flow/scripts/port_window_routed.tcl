# PORT REGISTER WINDOW ON THE ROUTED TREE
# Runs inside the post-route repair, with the sign-off's parasitics loaded, so that port registers
# are measured as sign-off measures them (the register latencies and means of the sign-off's own
# clock_arrival namespace). The routed wire of a gated branch can leave its registers later than
# the tree's estimate showed. Where port registers lie more than ECO_PORT_WINDOW_PS after the
# clock's mean at any corner, the clock gate above them, or else their leaf, moves its clock input
# to an earlier net of the same gating within ECO_PORT_WINDOW_REACH_UM, the one that brings the port
# registers below it furthest inside the window at both corners. The moved pins' nets are routed
# again with the rest of the repair.
set window_ps $::env(ECO_PORT_WINDOW_PS)
set window_reach [ord::microns_to_dbu [expr {[env_var_exists_and_non_empty ECO_PORT_WINDOW_REACH_UM] ? $::env(ECO_PORT_WINDOW_REACH_UM) : 120}]]
set window_clock core_clk
set load_ps 4.0

proc routed_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc routed_is_buffer {inst} {
  regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]
}

# The first cell above a clock net that is not a buffer (a clock gate), or the clock port's net
proc routed_gating_root {net} {
  while {1} {
    set driver [routed_driver $net]
    if {$driver eq ""} {
      return [list net [$net getName]]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![routed_is_buffer $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list inst [$inst getName]]
    }
    set net [$input getNet]
  }
}

# Registers on port paths, as the tree's port window takes them
set window_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode|core_rst|rst)} [get_name $port]]} {
    lappend window_inputs $port
  }
}
set window_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_name $port]]} {
    lappend window_outputs $port
  }
}
set window_port_cells [dict create]
foreach cell [concat [get_fanout -from $window_inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to $window_outputs -startpoints_only -flat -only_cells]] {
  dict set window_port_cells [get_name $cell] 1
}

# Offsets in ps from the clock's mean, {register {corner offset}}, port registers only
proc routed_offsets {} {
  lassign [::clock_arrival::measure $::window_clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set cell [get_name [$pin instance]]
    if {![dict exists $::window_port_cells $cell]} {
      continue
    }
    dict for {corner time} $corners {
      dict set offsets $cell $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

# Latency of the clock's rise at a pin in ps, {corner ps}, midway between early and late
proc routed_pin_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $::window_clock]} {
    return {}
  }
  return [dict map {corner time} [dict get $found $::window_clock] {expr {$time * 1e12}}]
}

proc routed_window_report {label offsets} {
  set worst 0.0
  set worst_name ""
  set over 0
  dict for {cell corners} $offsets {
    set beyond 0
    dict for {corner offset} $corners {
      if {abs($offset) > $::window_ps} {
        set beyond 1
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name "$cell at $corner"
      }
    }
    incr over $beyond
  }
  puts [format "Routed port window %s: %d of %d port registers beyond %.0f ps of the mean, the furthest %+.1f ps (%s)" \
    $label $over [dict size $offsets] $::window_ps $worst $worst_name]
}

# The timer's names carry no escapes before brackets, the database's do
set window_block [ord::get_db_block]
set window_insts [dict create]
foreach inst [$window_block getInsts] {
  dict set window_insts [string map {\\ ""} [$inst getName]] $inst
}

set offsets [routed_offsets]
routed_window_report "before" $offsets

# LATE BRANCHES
# Late port registers are grouped under the cell to move: the clock gate above them, or their leaf
# where no gate is. The moved cell's clock pin leaves its routed net and joins another, and the
# timer keeps the routed parasitics of both nets without the pin, so the measure leaves out only
# the new wire to the pin, a few picoseconds within the reach.
proc routed_below {net} {
  set nets [list $net]
  set cells {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [string map {\\ ""} [$inst getName]]
      if {[dict exists $::offsets $cell]} {
        lappend cells $cell
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc routed_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

set gates [dict create]
set leaves [dict create]
dict for {cell corners} $offsets {
  if {[tcl::mathfunc::max {*}[dict values $corners]] <= $window_ps} {
    continue
  }
  set net [[[dict get $window_insts $cell] findITerm CLK] getNet]
  set root [routed_gating_root $net]
  if {[lindex $root 0] eq "inst"} {
    dict set gates [lindex $root 1] 1
  }
  set driver [routed_driver $net]
  if {$driver ne "" && [routed_is_buffer [$driver getInst]]} {
    dict set leaves [[$driver getInst] getName] 1
  }
}

# A gate goes first. Where its registers span more than the window, its late leaves move instead.
set moved 0
set changed_nets {}
set far_leaves [dict create]
foreach mover_name [concat [dict keys $gates] [dict keys $leaves]] {
  set mover [$window_block findInst $mover_name]
  set clock_input [routed_clock_input $mover]
  set mover_output ""
  foreach iterm [$mover getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set mover_output [$iterm getNet]
    }
  }
  if {$clock_input eq "" || $mover_output eq ""} {
    continue
  }
  set old_net [$clock_input getNet]
  set cells [routed_below $mover_output]
  set late 0
  foreach cell $cells {
    foreach corner {slow fast} {
      if {[dict get $offsets $cell $corner] > $window_ps} {
        set late 1
      }
    }
  }
  if {!$late} {
    continue
  }

  # Earlier nets of the same gating in reach. A move shifts the registers below by the difference
  # of the two nets' routed arrivals at each corner, less the new wire at 0.05 ps/um, and the
  # added load makes everything below the new net about 4 ps later.
  set pin_name "[string map {\\ ""} $mover_name]/[[$clock_input getMTerm] getName]"
  set mover_arrival [routed_pin_arrival $pin_name]
  set root [routed_gating_root $old_net]
  lassign [$mover getLocation] mx my
  set best ""
  set best_score ""
  foreach net [$window_block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $old_net || $net eq $mover_output} {
      continue
    }
    set driver [routed_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![routed_is_buffer $driver_inst] && [list inst [$driver_inst getName]] ne $root} {
      continue
    }
    lassign [$driver_inst getLocation] dx dy
    set distance [expr {abs($dx - $mx) + abs($dy - $my)}]
    if {$distance > $window_reach || [llength [$net getITerms]] > 30 || [routed_gating_root $net] ne $root} {
      continue
    }
    set arrival [routed_pin_arrival "[string map {\\ ""} [$driver_inst getName]]/[[$driver getMTerm] getName]"]
    if {![dict size $arrival]} {
      continue
    }
    set shift [dict create]
    set worst 0.0
    set others [routed_below $net]
    foreach corner {slow fast} {
      dict set shift $corner [expr {[dict get $mover_arrival $corner] - [dict get $arrival $corner] \
        - 0.05 * [ord::dbu_to_microns $distance] - $load_ps}]
      foreach cell $cells {
        set worst [expr {max($worst, abs([dict get $offsets $cell $corner] - [dict get $shift $corner]))}]
      }
      foreach cell $others {
        if {$cell in $cells} {
          continue
        }
        set offset [dict get $offsets $cell $corner]
        if {$offset + $load_ps > max($window_ps, $offset)} {
          set worst 1e9
        }
      }
    }
    if {$worst > $window_ps - 8} {
      continue
    }
    set score [expr {$worst + 0.1 * [ord::dbu_to_microns $distance]}]
    if {$best eq "" || $score < $best_score} {
      set best [list $net $shift]
      set best_score $score
    }
  }
  if {$best eq ""} {
    puts "Routed port window: no earlier net in reach fits $mover_name ([llength $cells] port registers below)"
    if {[routed_is_buffer $mover]} {
      dict lappend far_leaves [$old_net getName] $mover
    }
    continue
  }
  lassign $best net shift
  foreach cell [routed_below $net] {
    if {$cell in $cells} {
      continue
    }
    foreach corner {slow fast} {
      dict set offsets $cell $corner [expr {[dict get $offsets $cell $corner] + $load_ps}]
    }
  }
  $clock_input disconnect
  $clock_input connect $net
  lappend changed_nets $old_net $net
  foreach cell $cells {
    foreach corner {slow fast} {
      dict set offsets $cell $corner [expr {[dict get $offsets $cell $corner] - [dict get $shift $corner]}]
    }
  }
  incr moved
  puts [format "Routed port window: %s moved to %s, %.1f ps earlier at SS and %.1f at FF (%d port registers below)" \
    $mover_name [$net getName] [dict get $shift slow] [dict get $shift fast] [llength $cells]]
}
routed_window_report "predicted after $moved moves" $offsets

# REPEATERS ON LONG TREE NETS
# Late leaves that no earlier net fits and that lie 30 um or more from their net's driver hang at
# the far end of a long tree net, whose wire delay grows with the square of its length. They move
# to a repeater of the driver's size, placed halfway between that driver and their centroid.
set repeaters 0
dict for {net_name leaves} $far_leaves {
  set net [$window_block findNet $net_name]
  set driver [routed_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] dx dy
  set sx 0
  set sy 0
  set far {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) >= [ord::microns_to_dbu 30]} {
      lappend far $leaf
      incr sx $lx
      incr sy $ly
    }
  }
  if {![llength $far]} {
    continue
  }
  set leaves $far
  set cx [expr {$sx / [llength $leaves]}]
  set cy [expr {$sy / [llength $leaves]}]
  set repeater [odb::dbInst_create $window_block [$driver_inst getMaster] port_window_repeater_[incr repeaters]]
  $repeater setLocation [expr {($cx + $dx) / 2}] [expr {($cy + $dy) / 2}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  set repeater_net [odb::dbNet_create $window_block [$repeater getName]_clk]
  $repeater_net setSigType CLOCK
  [$repeater findITerm Y] connect $repeater_net
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $repeater_net
  }
  lappend changed_nets $net $repeater_net
  puts [format "Routed port window: repeater %s on %s, %.1f um from its driver, drives %d late leaves" \
    [$repeater getName] $net_name [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] [llength $leaves]]
}
