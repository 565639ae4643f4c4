# CLOCK DETOURS
# The tree builder places its buffers by straight-line distance and does not see that a partition
# blocks every routing layer, nor the keep-out. Two kinds of clock net then overflow in global
# routing, and every incremental route of the stage runs all its congestion iterations on them. One
# is a leaf buffer put over the keep-out, which legalization moves to the nearest free site, on the
# far side of a partition from its registers. The other is a branch from the channel between the
# partition rows straight across a partition to the processor strip below it.
# This runs on the built tree, before the partition spine, the macro taps and the hold repair, so
# that they all see the final tree. The final legalization of the stage then puts the moved and new
# cells on free sites.
set block [ord::get_db_block]
set detour_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set signal_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set leaf_reach [ord::microns_to_dbu [expr {[info exists ::env(CLOCK_LEAF_REACH_UM)] ? $::env(CLOCK_LEAF_REACH_UM) : 40}]]
set grid [ord::microns_to_dbu 4]
set detour_split [ord::microns_to_dbu 200]
set signal_split [ord::microns_to_dbu 120]

# Blocked areas: partitions (block masters with a core_clk pin, which obstruct every layer) and the
# die's blockages (the keep-out, obstructed on every layer in the floorplan)
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm core_clk] ne "NULL"} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Placement blockages narrower than 20 um (the strips beside the partitions' pin edges) leave
# every routing layer free and are not counted.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] < [ord::microns_to_dbu 20] || [$box getDY] < [ord::microns_to_dbu 20]} {
    continue
  }
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The partition has neither, and its tree crosses only SRAMs, which leave the upper layers free.
if {![llength $blocked]} {
  puts "Clock detours: no partition or blockage in [$block getName], none needed"
  return
}

proc detour_inside {blocked x y} {
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Does a straight segment cross the inside of a blocked area?
proc detour_segment_blocked {blocked x1 y1 x2 y2} {
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    if {$y1 == $y2} {
      if {$y1 > $by1 && $y1 < $by2 && max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2} {
        return 1
      }
    } elseif {$x1 > $bx1 && $x1 < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2} {
      return 1
    }
  }
  return 0
}

proc detour_needed {blocked x1 y1 x2 y2} {
  set first [expr {[detour_segment_blocked $blocked $x1 $y1 $x2 $y1] || [detour_segment_blocked $blocked $x2 $y1 $x2 $y2]}]
  set second [expr {[detour_segment_blocked $blocked $x1 $y1 $x1 $y2] || [detour_segment_blocked $blocked $x1 $y2 $x2 $y2]}]
  expr {$first && $second}
}

proc detour_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc detour_um {value} {
  format %.1f [ord::dbu_to_microns $value]
}

# 1. LEAF BUFFERS FAR FROM THEIR REGISTERS
# A clock buffer whose loads are registers only (a leaf), whose distance from their centroid
# exceeds CLOCK_LEAF_REACH_UM and whose way to them crosses a blocked area goes to that centroid,
# with its dummy loads. The crossing condition keeps in place the many leaves of the gated clocks
# that the builder balances where they stand.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if {$driver eq "" || !$leaf || ![llength $sinks] || ![regexp {^(BUF|CLKBUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [detour_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $sinks]}]
  set cy [expr {$sum_y / [llength $sinks]}]
  lassign [$driver getLocation] dx dy
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  if {$distance <= $leaf_reach || [detour_inside $blocked $cx $cy] || ![detour_needed $blocked $dx $dy $cx $cy]} {
    continue
  }
  puts "Clock detours: leaf [$driver getName] moved from ([detour_um $dx], [detour_um $dy]) to its [llength $sinks] registers' centroid ([detour_um $cx], [detour_um $cy]), [detour_um $distance] um"
  $driver setLocation $cx $cy
  $driver setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation $cx $cy
    $dummy setPlacementStatus PLACED
  }
  incr moved
}

# 2. CONNECTIONS ACROSS A BLOCKED AREA
# A clock net connection whose two L-shaped routes both cross a blocked area (a partition or the
# keep-out) gets buffers at the corners of the shortest path around it, found on a 4 um grid.
# Signal nets between two standard cells get the same, because placement's repair buffers them by
# straight-line distance too, and the router takes such nets around the blocked area unbuffered,
# with slews of nanoseconds at SS. Their detour buffers are BUFx6f, with one more wherever a leg is
# longer than 120 um.
set die [$block getDieArea]
set columns [expr {[$die dx] / $grid + 1}]
set rows [expr {[$die dy] / $grid + 1}]
array unset free
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set free($i,$j) [expr {![detour_inside $blocked [expr {$i * $grid + $grid / 2}] [expr {$j * $grid + $grid / 2}]]}]
  }
}

# Shortest grid path with a cost for each bend, as a list of corner cells
proc detour_path {from to} {
  upvar free free
  upvar columns columns
  upvar rows rows
  set bend 8
  set moves {{1 0} {-1 0} {0 1} {0 -1}}
  array set cost {}
  array set back {}
  set buckets [dict create]
  lassign $from fi fj
  for {set d 0} {$d < 4} {incr d} {
    set cost($fi,$fj,$d) 0
    dict lappend buckets 0 [list $fi $fj $d]
  }
  set found ""
  set level 0
  while {[dict size $buckets] && $found eq ""} {
    set level [tcl::mathfunc::min {*}[dict keys $buckets]]
    set states [dict get $buckets $level]
    dict unset buckets $level
    foreach state $states {
      lassign $state i j d
      if {$cost($i,$j,$d) < $level} {
        continue
      }
      if {[list $i $j] eq $to} {
        set found $state
        break
      }
      for {set e 0} {$e < 4} {incr e} {
        lassign [lindex $moves $e] di dj
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows} {
          continue
        }
        if {!$free($ni,$nj) && [list $ni $nj] ne $to} {
          continue
        }
        set next [expr {$level + 1 + ($e != $d ? $bend : 0)}]
        if {![info exists cost($ni,$nj,$e)] || $next < $cost($ni,$nj,$e)} {
          set cost($ni,$nj,$e) $next
          set back($ni,$nj,$e) $state
          dict lappend buckets $next [list $ni $nj $e]
        }
      }
    }
  }
  if {$found eq ""} {
    return ""
  }
  set cells {}
  set state $found
  while {[info exists back([join $state ,])]} {
    set cells [linsert $cells 0 $state]
    set state $back([join $state ,])
  }
  set corners {}
  set previous ""
  foreach state $cells {
    lassign $state i j d
    if {$previous ne "" && $d != [lindex $previous 2]} {
      lappend corners [lrange $previous 0 1]
    }
    set previous $state
  }
  return $corners
}


# 3. SOURCE OF A CLOCK DETOUR
# A detour around a partition is far longer than the straight connection that the builder balanced,
# and the registers below it (the egress arbiter's among them) are then clocked late. The tree's
# hold repair puts delay cells on the paths into them where they share a driver, the order
# tracker's read-hold register outputs included, and the paths from there into the link regfiles
# miss setup. A clock detour is therefore fed from the tree buffer whose arrival, plus the
# detour's delay, brings the registers below it back to the tree's register median: the buffer of
# the same gating (behind the same clock gate, or none) that comes nearest to that target. The
# detour's delay is estimated at CLOCK_DETOUR_PS_PER_UM (0.85 ps/um at the slow corner for BUFx12f
# every 200 um on the platform's own clock wire, about 0.52 ps/um with the clock wire on M5, as the
# flow times it), then measured, and pad buffers make up what the estimate misses (below).
set detour_ps_per_um [expr {[info exists ::env(CLOCK_DETOUR_PS_PER_UM)] ? $::env(CLOCK_DETOUR_PS_PER_UM) : 0.85}]

proc detour_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc detour_is_buffer {inst} {
  regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]
}

# The first cell above a clock net that is not a buffer (a clock gate), or the clock port's net
proc detour_gating_root {net} {
  while {1} {
    set driver [detour_net_driver $net]
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![detour_is_buffer $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "inst [$inst getName]"
    }
    set net [$input getNet]
  }
}

# The clock port's net above a clock net, through buffers and clock gates
proc detour_clock_root {net} {
  while {1} {
    set driver [detour_net_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

# Clock nets below a net, through every cell whose output is a clock net, and the registers' clock
# pins on them
proc detour_tree_below {net} {
  set nets [list $net]
  set registers {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $nets $registers
}

proc detour_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  expr {$arrival eq "" || $arrival eq "INF" ? "" : $arrival}
}

proc detour_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [detour_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}

proc detour_median {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [detour_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]
}

# Length of a grid path from a point through corner cells to a point
proc detour_length {grid from_x from_y corners to_x to_y} {
  set length 0
  set last [list $from_x $from_y]
  foreach corner $corners {
    lassign $corner i j
    set point [list [expr {$i * $grid + $grid / 2}] [expr {$j * $grid + $grid / 2}]]
    incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
    set last $point
  }
  incr length [expr {abs($to_x - [lindex $last 0]) + abs($to_y - [lindex $last 1])}]
  return $length
}

set detours 0
set signal_detours 0
set clock_sources {}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach net [$block getNets] {
  set sig_type [$net getSigType]
  if {$sig_type ni {CLOCK SIGNAL} || [$net isSpecial]} {
    continue
  }
  if {$sig_type eq "CLOCK"} {
    set master $detour_master
    set split $detour_split
    set prefix clock_detour_
    set label "Clock detours"
  } else {
    set master $signal_master
    set split $signal_split
    set prefix signal_detour_
    set label "Signal detours"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [detour_center $driver] dx dy
  if {[detour_inside $blocked $dx $dy]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [detour_center $iterm] sx sy
    if {[detour_inside $blocked $sx $sy] || ![detour_needed $blocked $dx $dy $sx $sy]} {
      continue
    }
    set source_net $net
    set source_name [[$driver getInst] getName]
    set to [list [expr {$sx / $grid}] [expr {$sy / $grid}]]
    if {$sig_type eq "CLOCK"} {
      # The target arrival at the detour's end: the registers below it at the tree's median
      lassign [detour_tree_below [detour_clock_root $net]] clock_nets clock_registers
      set sink_net [expr {[detour_is_buffer [$iterm getInst]] ? [[[$iterm getInst] findITerm Y] getNet] : ""}]
      if {$sink_net eq "" || $sink_net eq "NULL"} {
        error "detours: clock connection to [[$iterm getInst] getName], which is not a buffer"
      }
      lassign [detour_tree_below $sink_net] below_nets below_registers
      set median [detour_median $clock_registers]
      set below_mean [detour_mean $below_registers]
      set sink_now [detour_arrival "[[$iterm getInst] getName]/A"]
      if {$median eq "" || $below_mean eq "" || $sink_now eq ""} {
        error "detours: no clock arrival at [[$iterm getInst] getName] or its registers"
      }
      set target [expr {$sink_now + $median - $below_mean}]
      # Candidate sources: tree buffers of the same gating, outside the branch being moved
      set root [detour_gating_root $net]
      set excluded [dict create]
      foreach below $below_nets {
        dict set excluded [$below getName] 1
      }
      set ranked {}
      foreach candidate_net $clock_nets {
        if {[dict exists $excluded [$candidate_net getName]]} {
          continue
        }
        set candidate [detour_net_driver $candidate_net]
        if {$candidate eq "" || ![detour_is_buffer [$candidate getInst]] ||
            [regexp {^(clock_detour|partition_clock|macro_clock_tap|clkload)} [[$candidate getInst] getName]] ||
            [detour_gating_root $candidate_net] ne $root} {
          continue
        }
        lassign [detour_center $candidate] cx cy
        if {[detour_inside $blocked $cx $cy]} {
          continue
        }
        set arrival [detour_arrival "[[$candidate getInst] getName]/Y"]
        if {$arrival eq ""} {
          continue
        }
        set straight [expr {abs($sx - $cx) + abs($sy - $cy)}]
        set estimate [expr {$arrival + $detour_ps_per_um * [ord::dbu_to_microns $straight]}]
        lappend ranked [list [expr {abs($estimate - $target)}] $candidate_net $candidate $cx $cy $arrival]
      }
      # The twelve nearest the target by straight distance are measured along their grid path
      set best ""
      foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
        lassign $entry - candidate_net candidate cx cy arrival
        set path [detour_path [list [expr {$cx / $grid}] [expr {$cy / $grid}]] $to]
        if {![llength $path] && [detour_needed $blocked $cx $cy $sx $sy]} {
          continue
        }
        set length [detour_length $grid $cx $cy $path $sx $sy]
        set estimate [expr {$arrival + $detour_ps_per_um * [ord::dbu_to_microns $length]}]
        if {$best eq "" || abs($estimate - $target) < [lindex $best 0]} {
          set best [list [expr {abs($estimate - $target)}] $candidate_net $candidate $cx $cy $estimate]
        }
      }
      if {$best ne ""} {
        lassign $best - source_net candidate dx dy estimate
        set source_name [[$candidate getInst] getName]
        puts [format "Clock detours: %s fed from %s, estimated %.1f ps at its input against the target %.1f ps (registers below at %.1f ps, median %.1f ps)" \
          [[$iterm getInst] getName] $source_name $estimate $target $below_mean $median]
      }
      set clock_entry [list [$iterm getInst] $below_registers $median $net]
    }
    set from [list [expr {$dx / $grid}] [expr {$dy / $grid}]]
    set corners [detour_path $from $to]
    if {![llength $corners] && [detour_needed $blocked $dx $dy $sx $sy]} {
      error "detours: no path around the blocked areas from [[$driver getInst] getName] to [[$iterm getInst] getName]"
    }
    # A corner within three grid steps of either end needs no buffer of its own
    set corners [lmap corner $corners {
      lassign $corner i j
      if {abs($i - [lindex $from 0]) + abs($j - [lindex $from 1]) <= 3 ||
          abs($i - [lindex $to 0]) + abs($j - [lindex $to 1]) <= 3} {
        continue
      }
      set corner
    }]
    # Buffer points at the corners, and along any leg longer than the split length
    set points {}
    set last [list $dx $dy]
    foreach corner [concat $corners [list $to]] {
      lassign $corner i j
      set point [list [expr {$i * $grid + $grid / 2}] [expr {$j * $grid + $grid / 2}]]
      if {$corner eq $to} {
        set point [list $sx $sy]
      }
      set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      set pieces [expr {int(ceil(double($length) / $split))}]
      for {set k 1} {$k < $pieces} {incr k} {
        lappend points [list [expr {[lindex $last 0] + ([lindex $point 0] - [lindex $last 0]) * $k / $pieces}] \
          [expr {[lindex $last 1] + ([lindex $point 1] - [lindex $last 1]) * $k / $pieces}]]
      }
      if {$corner ne $to} {
        lappend points $point
      }
      set last $point
    }
    $iterm disconnect
    set input $source_net
    set route "([detour_um $dx], [detour_um $dy])"
    foreach point $points {
      lassign $point px py
      if {$sig_type eq "CLOCK"} {
        set cell [odb::dbInst_create $block $master $prefix[incr detours]]
      } else {
        set cell [odb::dbInst_create $block $master $prefix[incr signal_detours]]
      }
      $cell setLocation [expr {$px - [$master getWidth] / 2}] $py
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $input
      set input [odb::dbNet_create $block [$cell getName]_[expr {$sig_type eq "CLOCK" ? "clk" : "out"}]]
      $input setSigType $sig_type
      [$cell findITerm Y] connect $input
      append route " -> ([detour_um $px], [detour_um $py])"
    }
    $iterm connect $input
    if {$sig_type eq "CLOCK"} {
      # The first cell behind the source, before which pad buffers may go
      set first [expr {[llength $points] ? "${prefix}[expr {$detours - [llength $points] + 1}]" : [[$iterm getInst] getName]}]
      lappend clock_sources [concat $clock_entry [list $first]]
    }
    append route " -> ([detour_um $sx], [detour_um $sy])"
    puts "$label: [$net getName] to [[$iterm getInst] getName]/[[$iterm getMTerm] getName] around the blocked areas from $source_name, [llength $points] buffers: $route"
  }
}

# Tree buffers that a moved branch left without loads are removed, up to the first that still
# drives something.
set removed 0
foreach entry $clock_sources {
  set net [lindex $entry 3]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [detour_net_driver $net]
    if {$driver eq "" || ![detour_is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
# The estimate per micron is coarse. Pad buffers go in ahead of the detour's first cell until the
# registers below are within 15 ps of the median.
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pads 0
foreach entry $clock_sources {
  lassign $entry sink registers median net first
  set first [$block findInst $first]
  set count 1
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set mean [detour_mean $registers]
    if {$mean >= $median - 15} {
      break
    }
    for {set i 0} {$i < $count} {incr i} {
      set input [[$first findITerm A] getNet]
      set pad [odb::dbInst_create $block $pad_master clock_detour_pad_[incr pads]]
      lassign [$first getLocation] fx fy
      $pad setLocation $fx $fy
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $input
      set pad_net [odb::dbNet_create $block [$pad getName]_clk]
      $pad_net setSigType CLOCK
      [$pad findITerm Y] connect $pad_net
      [$first findITerm A] disconnect
      [$first findITerm A] connect $pad_net
    }
    estimate_parasitics -placement
    set step [expr {([detour_mean $registers] - $mean) / $count}]
    if {$step <= 1} {
      error "detours: a pad buffer added [format %.1f $step] ps"
    }
    set count [expr {max(1, int(($median - [detour_mean $registers]) / $step + 0.5))}]
  }
}
if {[llength $clock_sources]} {
  estimate_parasitics -placement
  foreach entry $clock_sources {
    lassign $entry sink registers median
    puts [format "Clock detours: %s at %.1f ps, its %d registers at a mean of %.1f ps against the median %.1f ps; %d tree buffers left without loads removed" \
      [$sink getName] [detour_arrival "[$sink getName]/A"] [llength $registers] [detour_mean $registers] $median $removed]
  }
}
puts "Clock detours: $moved leaf buffers moved to their registers, $detours detour buffers, $pads pad buffers"
puts "Signal detours: $signal_detours detour buffers"
