# CLOCK DETOURS
# The tree builder places its buffers by straight-line distance and does not see that a partition
# blocks every routing layer, nor the keep-out. In routing trial 4 it left two kinds of clock net
# that global routing could not route without overflow (284 over 489 gcells, and each of the
# stage's incremental routes ran all its congestion iterations on them). One was a leaf buffer put
# over the keep-out, which legalization then moved to the nearest free site, 110 um from its
# registers on the far side of a partition (clknet_leaf_81_core_clk_regs, and the net feeding it,
# net28848). The other was a branch from the channel between the partition rows straight across a
# partition to the processor strip below it (net28841).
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
# with its dummy loads. Without the crossing condition 123 leaves of the gated clocks would move,
# which the builder had balanced where they stand.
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
# straight-line distance too. In routing trial 5, 8 signal nets (10 connections) crossed a
# partition or the keep-out that way, and the router took them around unbuffered, among them
# _22571_, a NOR2x1 output 506 um long across both south partitions (2.439 ns of slew at SS).
# Their detour buffers are BUFx6f, with one more wherever a leg is longer than 120 um.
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

set detours 0
set signal_detours 0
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
    set from [list [expr {$dx / $grid}] [expr {$dy / $grid}]]
    set to [list [expr {$sx / $grid}] [expr {$sy / $grid}]]
    set corners [detour_path $from $to]
    if {![llength $corners]} {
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
    set input $net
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
    append route " -> ([detour_um $sx], [detour_um $sy])"
    puts "$label: [$net getName] to [[$iterm getInst] getName]/[[$iterm getMTerm] getName] around the blocked areas, [llength $points] buffers: $route"
  }
}
puts "Clock detours: $moved leaf buffers moved to their registers, $detours detour buffers"
puts "Signal detours: $signal_detours detour buffers"
