# Stops the flow on a macro that is unplaced, off the grid, outside the core, in a wrong
# orientation, over another macro or over a placement blockage.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$inst getOrient] ni $orientations} {
      puts "macro $name is [$inst getOrient], not one of $orientations"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
          [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        puts "macro $name lies over a placement blockage"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "[expr {[llength $boxes] / 2}] macros placed legally"
}
