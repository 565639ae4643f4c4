set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]

proc scan_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_walk_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr length [scan_distance [lrange [lindex $points $i-1] 1 2] [lrange [lindex $points $i] 1 2]]
  }
  return $length
}

# Clock port behind a net, through buffers, inverters and clock gates. An odd number of
# inverters marks the domain with a tilde.
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port behind net [$net getName]"
}

# Serpentine through a region in strips, over the strip count and direction that give the
# shortest walk.
proc scan_serpentine {units} {
  set best {}
  set best_length -1
  foreach vertical {0 1} {
    set across_index [expr {$vertical ? 1 : 2}]
    set along_index [expr {$vertical ? 2 : 1}]
    set across [lmap unit $units {lindex $unit $across_index}]
    set low [tcl::mathfunc::min {*}$across]
    set span [expr {[tcl::mathfunc::max {*}$across] - $low + 1}]
    set most [expr {max(1, int(sqrt([llength $units])) * 2)}]
    for {set strips 1} {$strips <= $most} {incr strips} {
      set keyed {}
      foreach unit $units {
        set strip [expr {([lindex $unit $across_index] - $low) * $strips / $span}]
        set along [lindex $unit $along_index]
        lappend keyed [list $strip [expr {$strip % 2 ? -$along : $along}] $unit]
      }
      set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      set walk [lmap entry $keyed {lindex $entry 2}]
      set length [scan_walk_length $walk]
      if {$best_length < 0 || $length < $best_length} {
        set best $walk
        set best_length $length
      }
    }
  }
  return $best
}

# Net on a pin, created when the pin has none
proc scan_pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Tie cell behind a net through buffers, with the buffers passed, or an empty list
proc scan_tie_chain {net} {
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      return {}
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[string match TIE* $master]} {
      return $cells
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# SCAN PORTS
# Chains take the scan inputs that drive nothing and the scan outputs that are tied off. At the
# top the partitions already own the lower ports.
set free_inputs {}
set tied_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_inputs $index
    }
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && $net ne "NULL"} {
    if {[llength [scan_tie_chain $net]] && [llength [$net getITerms]] == 1} {
      lappend tied_outputs $index
    }
  }
}
set free_inputs [lsort -integer $free_inputs]
set tied_outputs [lsort -integer $tied_outputs]
if {[llength $free_inputs] != $chain_count || $free_inputs ne $tied_outputs} {
  error "scan ports: free inputs {$free_inputs} and tied outputs {$tied_outputs}, not $chain_count pairs"
}

# SCAN FLOPS
# Reset synchronizers and the TAP never shift. They are not scan flops after the swap, so a
# swapped one here is an error.
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_(\w*reset\w*|tap)\.} $name]} {
    error "scan flop $name is in a reset synchronizer or the TAP"
  }
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      error "scan flop $name is in an excluded group"
    }
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan flop $name is already stitched"
  }
  dict set flops $name $inst
}
if {[dict size $flops] < $chain_count} {
  error "only [dict size $flops] scan flops for $chain_count chains"
}

# SYNCHRONIZERS
# A synchronizer's first stage shifts straight into its own second stage. Any other load on the
# first stage would break the synchronizer in the crossing check, and that includes the end of a
# chain.
set first_stages {}
dict for {name inst} $flops {
  if {![string match *.stage1\$* $name] && ![string match *.stage1 $name]} {
    continue
  }
  set partners {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend partners [$load getName]
      }
    }
  }
  if {[llength $partners] != 1} {
    error "synchronizer stage $name feeds [llength $partners] flops, not one"
  }
  dict set first_stages [lindex $partners 0] $name
}

# UNITS
# A unit is a flop, or a synchronizer pair placed where its second stage is.
set units {}
dict for {name inst} $flops {
  if {[dict exists $first_stages $name]} {
    set members [list [dict get $first_stages $name] $name]
  } elseif {[lsearch -exact [dict values $first_stages] $name] >= 0} {
    continue
  } else {
    set members [list $name]
  }
  lassign [scan_center $inst] x y
  set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
  lappend units [list $members $x $y [llength $members] $domain]
}

# BRANCHES
# Flops are walked one clock branch at a time (the net on their clock pin, which is the root or a
# clock gate's output before the tree is built). Flops of one branch share most of their clock
# path, and a shift path between branches would need hold buffers against their skew.
set branches {}
foreach unit $units {
  lassign $unit members x y count domain
  set flop [dict get $flops [lindex $members end]]
  dict lappend branches [list $domain [[[$flop findITerm CLK] getNet] getName]] $unit
}

# Branches are taken one domain at a time, from the westmost branch on to the nearest unvisited
# one, each as a serpentine that starts at its end nearer the last flop walked.
set centers {}
dict for {key part} $branches {
  set xs [lmap unit $part {lindex $unit 1}]
  set ys [lmap unit $part {lindex $unit 2}]
  dict set centers $key [list [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]}] \
                              [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]}]]
}
set order {}
foreach domain [lsort -unique [lmap key [dict keys $branches] {lindex $key 0}]] {
  set left {}
  foreach key [dict keys $branches] {
    if {[lindex $key 0] eq $domain} {
      lappend left $key
    }
  }
  set current [lindex [lsort -integer -index 0 [lmap key $left {list [lindex [dict get $centers $key] 0] $key}]] 0 1]
  while {[llength $left]} {
    lappend order $current
    set left [lsearch -all -inline -exact -not $left $current]
    set best ""
    set best_distance -1
    foreach key $left {
      set distance [scan_distance [dict get $centers $current] [dict get $centers $key]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    set current $best
  }
}
set sequence {}
foreach key $order {
  set part [scan_serpentine [dict get $branches $key]]
  if {[llength $sequence]} {
    set joint [lrange [lindex $sequence end] 1 2]
    if {[scan_distance $joint [lrange [lindex $part end] 1 2]] <
        [scan_distance $joint [lrange [lindex $part 0] 1 2]]} {
      set part [lreverse $part]
    }
  }
  lappend sequence {*}$part
}

# WALKS
# The joined walk is cut into chains of equal flop count.
set total 0
foreach unit $sequence {
  incr total [lindex $unit 3]
}
set walks {}
set walk {}
set done 0
foreach unit $sequence {
  lappend walk $unit
  incr done [lindex $unit 3]
  if {$done >= double($total) * ([llength $walks] + 1) / $chain_count && [llength $walks] < $chain_count - 1} {
    lappend walks $walk
    set walk {}
  }
}
lappend walks $walk
puts "Scan stitch: [dict size $branches] clock branches walked in turn"

# CHAIN ASSIGNMENT
# Regions go to chains cheapest first, by the wire from scan_in to the walk and back to scan_out.
set costs {}
foreach index $free_inputs {
  set entry [scan_center [$block findBTerm scan_in\[$index\]]]
  set exit [scan_center [$block findBTerm scan_out\[$index\]]]
  for {set region 0} {$region < [llength $walks]} {incr region} {
    set walk [lindex $walks $region]
    set head [lrange [lindex $walk 0] 1 2]
    set tail [lrange [lindex $walk end] 1 2]
    set forward [expr {[scan_distance $entry $head] + [scan_distance $tail $exit]}]
    set backward [expr {[scan_distance $entry $tail] + [scan_distance $head $exit]}]
    lappend costs [list $index $region [expr {min($forward, $backward)}] [expr {$backward < $forward}]]
  }
}
set assigned {}
set taken {}
foreach cost [lsort -integer -index 2 $costs] {
  lassign $cost index region length reverse
  if {[dict exists $assigned $index] || [dict exists $taken $region]} {
    continue
  }
  set walk [lindex $walks $region]
  dict set assigned $index [expr {$reverse ? [lreverse $walk] : $walk}]
  dict set taken $region 1
}

# STITCH
# Each chain runs from scan_in through its flops to a DLLx1 lockup latch and out. The latch is
# transparent while the clock of the flop before it is low, so its output changes half a cycle
# after that flop, which covers clock skew to the next domain or level.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  error "no DLLx1_ASAP7_75t_R master"
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_en] getNet]
if {$gate_master eq "NULL" || $enable_net eq "NULL"} {
  error "no AND2x2_ASAP7_75t_R master or no scan_en net"
}
set chain_file [file join $::env(RESULTS_DIR) ${design}_scan_chains.txt]
set chain_stream [open $chain_file w]
puts $chain_stream "# Scan chains of $design, generated by flow/scripts/scan_stitch.tcl at global placement."
puts $chain_stream "# CHAIN index scan_in scan_out flops lockups inverted, then one line a cell in shift order: kind instance clock_net x_um y_um"
set lengths {}
set total_wire 0
set connections 0
set flop_wire 0
set flop_connections 0
set latches 0
foreach index $free_inputs {
  set walk [dict get $assigned $index]
  set in_port [$block findBTerm scan_in\[$index\]]
  set out_port [$block findBTerm scan_out\[$index\]]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in\[$index\]]
    $in_port connect $in_net
  }

  # The tie and any buffers behind it go once they drive nothing else
  set out_net [$out_port getNet]
  foreach cell [scan_tie_chain $out_net] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net ne $out_net && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      break
    }
    $output disconnect
    odb::dbInst_destroy $cell
    if {$net ne $out_net} {
      odb::dbNet_destroy $net
    }
  }

  set cells {}
  set previous_net $in_net
  set previous_point [scan_center $in_port]
  set previous_domain ""
  set previous_flop "NULL"
  set flop_total 0
  set chain_latches 0
  foreach unit $walk {
    set domain [lindex $unit 4]
    foreach name [lindex $unit 0] {
      set inst [dict get $flops $name]
      set point [scan_center $inst]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_[incr chain_latches]]
        $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous_net [scan_pin_net [$latch findITerm Q] [$latch getName]_q]
        lappend cells [list LOCKUP [$latch getName] [[[$latch findITerm CLK] getNet] getName] $previous_point]
        incr latches
        incr connections
      }
      [$inst findITerm SI] connect $previous_net
      set wire [scan_distance $previous_point $point]
      incr total_wire $wire
      incr connections
      if {$previous_flop ne "NULL"} {
        incr flop_wire $wire
        incr flop_connections
      }
      set previous_net [scan_pin_net [$inst findITerm QN] ${name}_scan_qn]
      set previous_point $point
      set previous_domain $domain
      set previous_flop $inst
      lappend cells [list FLOP $name [[[$inst findITerm CLK] getNet] getName] $point]
      incr flop_total
    }
  }

  set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_[incr chain_latches]]
  $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous_net
  [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
  lappend cells [list LOCKUP [$latch getName] [[[$latch findITerm CLK] getNet] getName] $previous_point]
  incr latches

  # The last flop has no reset, so the output is held low outside shift to keep it known
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  $gate setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [scan_pin_net [$latch findITerm Q] [$latch getName]_q]
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $out_net
  set exit_wire [scan_distance $previous_point [scan_center $out_port]]
  incr total_wire $exit_wire
  incr connections 2

  puts $chain_stream "CHAIN $index scan_in\[$index\] scan_out\[$index\] $flop_total $chain_latches [expr {$flop_total % 2}]"
  foreach cell $cells {
    lassign $cell kind name clock point
    puts $chain_stream [format "%s %s %s %.3f %.3f" $kind $name $clock \
      [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
  }
  puts $chain_stream "END"
  lappend lengths $flop_total
}
close $chain_stream

# PORT BUFFERS
# The flow buffers the ports before the chains reach them, and the stitch removes the buffers
# behind the ties, so every chain's ports get a buffer of their own beside the pin. The stitch
# changed the netlist under the placement's parasitics, which are estimated again first.
estimate_parasitics -placement
set port_buffers 0
foreach index $free_inputs {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    set bterm [$block findBTerm $port]
    set nets [get_nets [[$bterm getNet] getName]]
    if {[llength $nets] != 1} {
      error "$port: its net is not found once"
    }
    set center [scan_center $bterm]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $nets -buffer_name scan_port_buffer_ \
      -location [list [ord::dbu_to_microns [lindex $center 0]] [ord::dbu_to_microns [lindex $center 1]]]
    incr port_buffers
  }
}
global_connect

# REPORT
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set average [ord::dbu_to_microns [expr {$total_wire / $connections}]]
set flop_average [ord::dbu_to_microns [expr {$flop_wire / $flop_connections}]]
puts "Scan stitch: [llength $lengths] chains of $shortest to $longest flops (spread [format %.2f $spread]%), $latches lockup latches"
puts [format "Scan stitch: %.2f um a connection over %d connections, %.2f um between flops" $average $connections $flop_average]
puts "Scan stitch: $port_buffers scan port buffers"
puts "Scan stitch: chains written to $chain_file"
# The wire target is judged on routed wire, so a miss here is reported and the flow goes on.
if {$average >= 5.0} {
  puts [format "Scan stitch: MISS %.2f um a connection, not under 5 um" $average]
}
if {[llength $lengths] != $chain_count || $spread > 2.0} {
  error "scan chains miss their targets"
}
