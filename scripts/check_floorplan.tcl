read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fail {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc pass {message} {
  puts "ok   $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# Edge of the die that a pin lies on: west, east, south or north.
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Port that drives a net, through any buffers or hold delay cells that the flow added: from the
# tree on, hold repair may put an HB cell at the root of scan_en (routing trial 9).
proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan cells fed by a net through any buffers: flop SI pins, lockup latch D pins and output ports
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list PORT [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list INST $inst]
      }
    }
  }
  return $found
}

# UTILIZATION
# Standard cells, taps and macros over the core, as the sign-off placement figures count them.
set used 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "[$inst getName] is not placed"
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  incr placed_cells
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of a %.1f x %.1f um core, %d instances" $utilization [um [$core dx]] [um [$core dy]] $placed_cells]
if {$design eq "context_store"} {
  if {abs($utilization - 52.0) > 3.0} {
    fail [format "partition utilization %.1f%% is not within 3 points of 52%%" $utilization]
  } else {
    pass [format "partition utilization %.1f%%" $utilization]
  }
}

# ROUTING LAYERS
# Signals and pins stay at or below the level's top layer; only the top's grid goes above it.
set top_layer [expr {$design eq "context_store" ? "M6" : "M7"}]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
} else {
  pass "routing layers up to $top_layer"
}
# CHECK_WIRE_LAYER lowers the layer that pins and wires are held to, to see the check fail.
set wire_layer [expr {[info exists ::env(CHECK_WIRE_LAYER)] ? $::env(CHECK_WIRE_LAYER) : $top_layer}]
set top_level [[$tech findLayer $wire_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins} {
  fail "$high_pins signal pin shapes above $wire_layer"
}
# Routed wires are read segment by segment; a placed database has none.
set high_wires 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wire shapes above $wire_layer"
}

# MACROS
# Partition SRAMs stand in pairs, A above B in one column, with pins facing west into their
# processor's logic: B in R0 and A mirrored (MX), so that A's read data sit at its top. At the top the north row of partitions is mirrored and the memories stay in
# the east band with their pins facing west.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName] $inst
  }
}
set macros [lsort -dictionary -stride 2 -index 0 $macros]
if {$design eq "context_store"} {
  set srams [dict values $macros]
  if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs, not 8"
  }
  foreach {a b} $srams {
    set a_box [$a getBBox]
    set b_box [$b getBBox]
    if {[$a getOrient] ne "MX" || [$b getOrient] ne "R0"} {
      fail "[$a getName] is [$a getOrient] and [$b getName] [$b getOrient], not MX above R0"
    } elseif {[$a_box xMin] != [$b_box xMin] || [$a_box yMin] <= [$b_box yMax] ||
              [um [expr {[$a_box yMin] - [$b_box yMax]}]] > 5} {
      fail "[$a getName] does not stand right above [$b getName]"
    } else {
      pass "[$a getName] above [$b getName], pins west"
    }
  }
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set east_band [expr {[$die xMax] - [$die dx] / 5}]
  foreach {name inst} $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$master eq "context_store"} {
      set wanted [expr {[$box yMin] > $middle ? "MX" : "R0"}]
      if {$orient ne $wanted} {
        fail "$name is $orient, not $wanted"
      } else {
        pass "$name $orient"
      }
    } elseif {$orient ne "R0" || [$box xMin] < $east_band} {
      fail "$name ($master) is $orient at [um [$box xMin]] um, not R0 in the east band"
    }
  }
  set stores {}
  foreach {name inst} $macros {
    if {[[$inst getMaster] getName] eq "context_store"} {
      lappend stores $inst
    }
  }
  foreach first $stores {
    foreach second $stores {
      set one [$first getBBox]
      set two [$second getBBox]
      if {[$two xMin] >= [$one xMax] && [$two yMin] < [$one yMax] && [$one yMin] < [$two yMax]} {
        set gap [um [expr {[$two xMin] - [$one xMax]}]]
        if {$gap < 30 && $gap > 12.001} {
          fail "channel of $gap um between [$first getName] and [$second getName]"
        } elseif {$gap < 30} {
          pass "channel of $gap um between [$first getName] and [$second getName]"
        }
      }
      if {[$two yMin] >= [$one yMax] && [$two xMin] < [$one xMax] && [$one xMin] < [$two xMax]} {
        set gap [um [expr {[$two yMin] - [$one yMax]}]]
        if {$gap > 12.001} {
          fail "channel of $gap um between [$first getName] and [$second getName]"
        } else {
          pass "channel of $gap um between [$first getName] and [$second getName]"
        }
      }
    }
  }
}

# PIN SIDES
set bus_widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base]} {
    dict incr bus_widths $base
  }
}
set misplaced 0
set pins 0
set inner_reach [expr {[$die yMax] - [ord::microns_to_dbu 70]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  set edge [pin_edge $bterm]
  set box [$bterm getBBox]
  if {$design eq "context_store"} {
    switch -glob $name {
      proc_*                 { set wanted south }
      dsp_in_* - ret_in_*    { set wanted west }
      dsp_out_* - ret_out_*  { set wanted east }
      default                { set wanted north }
    }
    if {$wanted in {west east} && [$box yMin] < $inner_reach} {
      set wanted "$wanted within 70 um of the north edge"
    }
  } else {
    switch -glob $name {
      proc_*  {
        regexp {^(\w+)\[(\d+)\]$} $name -> base index
        set processor [expr {$index / ([dict get $bus_widths $base] / 16)}]
        set wanted [expr {$processor < 8 ? "north" : "south"}]
      }
      egr_*   { set wanted east }
      default { set wanted west }
    }
  }
  incr pins
  if {$edge ne $wanted} {
    incr misplaced
    if {$misplaced <= 20} {
      puts "FAIL port $name is on the $edge edge, not $wanted"
    }
  }
}
if {$misplaced} {
  fail "$misplaced of $pins ports off their edge"
} else {
  pass "$pins ports on their edges"
}

# KEEP-OUT
# At the top the north-east fifth of width and height holds no cell, row, pin or metal, and every
# routing and cut layer carries an obstruction over it.
if {$design ne "context_store"} {
  set x1 [expr {[$die xMax] - [$die dx] / 5}]
  set y1 [expr {[$die yMax] - [$die dy] / 5}]
  set x2 [$die xMax]
  set y2 [$die yMax]
  set inside 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      incr inside
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      incr inside
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $x1 $y1 $x2 $y2]} {
          incr inside
        }
      }
    }
  }
  set path_itr [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $x1 $y1 $x2 $y2]} {
          incr inside
        }
      }
    }
    # Routed wires, shape by shape (dbWire has no geometry list of its own)
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWirePathItr_begin $path_itr $wire
      while {[odb::dbWirePathItr_getNextPath $path_itr $wire_path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[odb::dbShape_xMax $shape] > $x1 && [odb::dbShape_yMax $shape] > $y1 &&
              [odb::dbShape_xMin $shape] < $x2 && [odb::dbShape_yMin $shape] < $y2} {
            incr inside
          }
        }
      }
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked} {
      lappend open_layers [$layer getName]
    }
  }
  if {$inside} {
    fail "$inside cells, rows, pins or shapes in the keep-out"
  } else {
    pass "keep-out empty"
  }
  if {[llength $open_layers]} {
    fail "keep-out not blocked on [join $open_layers {, }]"
  } else {
    pass "keep-out blocked on every layer"
  }
}

# SCAN
# Every flop outside the excluded ones is a scan flop on scan_en, and every scan flop is on one of
# 16 chains. Chains are walked from each scan input that feeds this level's own flops, from SI to
# QN of a flop and from D to Q of a lockup latch. Scan inputs that feed a partition belong to its
# chains.
set scan_flops 0
set stitched 0
set plain 0
set off_enable 0
set enable_nets {}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr off_enable
    } elseif {![dict exists $enable_nets [$enable getName]]} {
      dict set enable_nets [$enable getName] [driving_port $enable]
    }
    if {$enable ne "NULL" && [dict get $enable_nets [$enable getName]] ne "scan_en"} {
      incr off_enable
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match DFFHQ* $master]} {
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      incr plain
    }
  }
}
if {$plain} {
  fail "$plain flops without scan"
} else {
  pass "every flop outside the exclusions is a scan flop ($scan_flops)"
}
if {$off_enable} {
  fail "$off_enable scan flops not enabled from scan_en"
} else {
  pass "$scan_flops scan enables driven from scan_en over [dict size $enable_nets] nets"
}
if {$stitched == 0} {
  fail "scan chains are not stitched"
} else {
  set lengths {}
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next [scan_sinks $net]
      set cells [lsearch -all -inline -index 0 $next INST]
      set ports [lsearch -all -inline -index 0 $next PORT]
      if {[llength $cells] == 0} {
        set end [lindex $ports 0 1]
        break
      }
      if {[llength $cells] > 1} {
        fail "chain from [$bterm getName] forks after $length flops"
        break
      }
      set inst [lindex $cells 0 1]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set last latch
        set net [[$inst findITerm Q] getNet]
      } else {
        set last flop
        incr length
        set net [[$inst findITerm QN] getNet]
      }
    }
    if {$length == 0} {
      continue
    }
    lappend lengths $length
    incr chained $length
    if {![string match scan_out* $end]} {
      fail "chain from [$bterm getName] does not reach a scan output"
    } elseif {$design eq "context_store" && $last ne "latch"} {
      fail "chain from [$bterm getName] to $end does not end in a lockup latch"
    }
  }
  set wanted 16
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  if {[llength $lengths] != $wanted} {
    fail "[llength $lengths] chains, not $wanted"
  } elseif {$longest - $shortest > 0.02 * $shortest} {
    fail "chain lengths from $shortest to $longest differ by more than 2%"
  } else {
    pass "[llength $lengths] chains of $shortest to $longest flops"
  }
  if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops on no chain"
  }
}

if {$faults} {
  puts "check_floorplan: $faults faults in $design"
  exit 1
}
puts "check_floorplan: $design passes"
exit 0
