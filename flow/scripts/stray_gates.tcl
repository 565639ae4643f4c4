# STRAY GATES
# A combinational gate that global placement left far from everything it connects to, with a chain
# of buffers strung after it back to its loads. Its nets can then reach it only across a partition
# or through the keep-out, where global routing overflows, and the path misses setup after the
# tree.
# Before the global route, each such gate goes to the centroid of its drivers and real loads, its
# chain of buffers is removed (buffers only, no inverter, so the logic is the same), and the
# detailed placer legalizes it. The stage's repairs then buffer and repair the nets as they
# stand. A gate is stray when it lies more than STRAY_DISTANCE_UM (150) from that centroid while
# its drivers and real loads lie within 60 um of it.
set block [ord::get_db_block]
set stray_distance [ord::microns_to_dbu [expr {[info exists ::env(STRAY_DISTANCE_UM)] ? $::env(STRAY_DISTANCE_UM) : 150}]]
set stray_spread [ord::microns_to_dbu 60]

proc stray_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(BUF|HB)} $master] && [[$inst getMaster] getType] eq "CORE"}
}

proc stray_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The real loads of a net, through buffers, and the buffers passed
proc stray_loads {net chain_name} {
  upvar $chain_name chain
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[stray_is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend chain $inst
      lappend loads {*}[stray_loads [[$inst findITerm Y] getNet] chain]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" ||
      [stray_is_buffer $inst] || [regexp {^(INV|TIE|TAP|DECAP|FILL)} [$master getName]]} {
    continue
  }
  set points {}
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $net
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend points [stray_center [$other getInst]]
      }
    }
  }
  if {$output eq "" || [llength [$output getBTerms]]} {
    continue
  }
  set chain {}
  set loads [stray_loads $output chain]
  foreach load $loads {
    lappend points [stray_center [$load getInst]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set cx [expr {$sum_x / [llength $points]}]
  set cy [expr {$sum_y / [llength $points]}]
  set spread 0
  foreach point $points {
    set spread [expr {max($spread, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
  }
  lassign [stray_center $inst] x y
  if {abs($x - $cx) + abs($y - $cy) > $stray_distance && $spread < $stray_spread} {
    lappend stray [list $inst $output $loads $chain $cx $cy]
  }
}

set removed 0
foreach entry $stray {
  lassign $entry inst output loads chain cx cy
  lassign [stray_center $inst] x y
  # Real loads onto the gate's own output, then the chain goes
  foreach load $loads {
    if {[$load getNet] ne $output} {
      $load disconnect
      $load connect $output
    }
  }
  set chain_nets {}
  foreach buffer [lsort -unique $chain] {
    lappend chain_nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach net $chain_nets {
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "Stray gates: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d real loads, %d buffers removed" \
    [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cx] \
    [ord::dbu_to_microns $cy] [llength $loads] [llength [lsort -unique $chain]]]
}
if {[llength $stray]} {
  detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
  foreach entry $stray {
    lassign [stray_center [lindex $entry 0]] x y
    puts [format "Stray gates: %s legalized at (%.1f, %.1f) um" [[lindex $entry 0] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
puts "Stray gates: [llength $stray] moved, $removed buffers removed"
