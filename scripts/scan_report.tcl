if {[info exists ::env(SCAN_ODB)]} {
  read_db $::env(SCAN_ODB)
}
set block [ord::get_db_block]
set design [$block getName]
set wanted_chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]
set faults 0

proc fail {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Sinks of a net through buffers and inverters, each with the number of inverters passed and
# the hops (net, driving pin, load pin) that lead to it
proc sinks {net {driver NULL}} {
  set found {}
  set queue [list [list $net 0 {} $driver]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions hops driver
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list PORT $bterm [$bterm getName] $inversions [linsert $hops end [list $net $driver $bterm]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set hop [list $net $driver $iterm]
      if {[regexp {^(BUF|HB|INV)} $master kind] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        set kind [expr {[string match INV* $master] ? "INV" : "BUF"}]
        set output [$inst findITerm Y]
        set next [$output getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + ($kind eq "INV")}] [linsert $hops end $hop] $output]
        }
      } else {
        lappend found [list INST $inst [[$iterm getMTerm] getName] $inversions [linsert $hops end $hop]]
      }
    }
  }
  return $found
}

proc pin_name {term} {
  if {[string match *dbBTerm $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Shapes on routing layers, grown by half the wire width so that a wire whose edge lands on the
# pin reaches it
proc pin_shapes {term} {
  set shapes {}
  if {[string match *dbBTerm $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set grown {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set margin [expr {[$layer getWidth] / 2}]
    lappend grown [list [$layer getName] [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  return $grown
}

# Routed metal from one pin of a net to another, along the net's wire
# The wire is read as a graph of points. Vias add no length, and every pin of the net is a node
# joined at no length to the wire points on its shapes, because the router can pass through pin
# metal. Returns {ok length} or {miss reason}.
proc routed_wire {net driver load} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list miss "net [$net getName] has no routed wire"]
  }

  # Segments and vias
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
      if {[llength $last] && [lindex $last 0] eq [lindex $point 0] && $last ne $point} {
        lappend segments [list {*}$last {*}[lrange $point 1 2]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[llength $last]} {
        lassign $last -> x y
        lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $x $y]
        set last [list [[$decoder getLayer] getName] $x $y]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder

  # Points where wires meet or touch a pin
  set points {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    lappend points [list $layer $x1 $y1] [list $layer $x2 $y2]
  }
  foreach via $vias {
    lassign $via bottom top x y
    lappend points [list $bottom $x $y] [list $top $x $y]
  }
  foreach first $segments {
    lassign $first layer x1 y1 x2 y2
    if {$y1 != $y2} {
      continue
    }
    foreach second $segments {
      lassign $second other u1 v1 u2 v2
      if {$other eq $layer && $u1 == $u2 && $v1 != $v2 &&
          $u1 >= min($x1, $x2) && $u1 <= max($x1, $x2) && $y1 >= min($v1, $v2) && $y1 <= max($v1, $v2)} {
        lappend points [list $layer $u1 $y1]
      }
    }
  }
  set terms [concat [$net getITerms] [$net getBTerms]]
  foreach term $terms {
    dict set shapes $term [pin_shapes $term]
    foreach shape [dict get $shapes $term] {
      lassign $shape layer left bottom right top
      foreach segment $segments {
        lassign $segment other x1 y1 x2 y2
        if {$other ne $layer || max($x1, $x2) < $left || min($x1, $x2) > $right || max($y1, $y2) < $bottom || min($y1, $y2) > $top} {
          continue
        }
        set x [expr {min(max(($left + $right) / 2, min($x1, $x2), $left), max($x1, $x2), $right)}]
        set y [expr {min(max(($bottom + $top) / 2, min($y1, $y2), $bottom), max($y1, $y2), $top)}]
        lappend points [list $layer $x $y]
      }
    }
  }
  set points [lsort -unique $points]

  # Edges
  set rows {}
  set columns {}
  foreach point $points {
    lassign $point layer x y
    dict lappend rows "$layer $y" $x
    dict lappend columns "$layer $x" $y
  }
  set edges {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$y1 == $y2} {
      set along [lsort -integer -unique [lmap x [dict get $rows "$layer $y1"] {
        expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) ? $x : [continue]}}]]
      set nodes [lmap x $along {list $layer $x $y1}]
    } else {
      set along [lsort -integer -unique [lmap y [dict get $columns "$layer $x1"] {
        expr {$y >= min($y1, $y2) && $y <= max($y1, $y2) ? $y : [continue]}}]]
      set nodes [lmap y $along {list $layer $x1 $y}]
    }
    for {set i 1} {$i < [llength $along]} {incr i} {
      set length [expr {[lindex $along $i] - [lindex $along $i-1]}]
      dict lappend edges [lindex $nodes $i-1] [lindex $nodes $i] $length
      dict lappend edges [lindex $nodes $i] [lindex $nodes $i-1] $length
    }
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict lappend edges [list $bottom $x $y] [list $top $x $y] 0
    dict lappend edges [list $top $x $y] [list $bottom $x $y] 0
  }
  foreach term $terms {
    foreach shape [dict get $shapes $term] {
      lassign $shape layer left bottom right top
      foreach point $points {
        lassign $point other x y
        if {$other eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          dict lappend edges [list pin $term] $point 0
          dict lappend edges $point [list pin $term] 0
        }
      }
    }
  }
  foreach term [list $driver $load] {
    if {![dict exists $edges [list pin $term]]} {
      return [list miss "pin [pin_name $term] is not reached by the wire of net [$net getName]"]
    }
  }

  # Shortest path from driver to load
  set source [list pin $driver]
  set target [list pin $load]
  set reach [dict create $source 0]
  set open [list $source]
  while {[llength $open]} {
    set nearest [lindex $open 0]
    foreach node $open {
      if {[dict get $reach $node] < [dict get $reach $nearest]} {
        set nearest $node
      }
    }
    if {$nearest eq $target} {
      return [list ok [dict get $reach $target]]
    }
    set open [lsearch -all -inline -exact -not $open $nearest]
    foreach {next length} [dict get $edges $nearest] {
      set total [expr {[dict get $reach $nearest] + $length}]
      if {![dict exists $reach $next]} {
        lappend open $next
        dict set reach $next $total
      } elseif {$total < [dict get $reach $next]} {
        dict set reach $next $total
      }
    }
  }
  return [list miss "wire of net [$net getName] is open between [pin_name $driver] and [pin_name $load]"]
}

# One end of a partition chain routed at this level: the single scan sink of a net, with the
# straight line between the two pins and the routed wire summed over the buffered hops. Returns
# {sink straight routed}, routed empty where the wire is missing, or an empty list after a fault.
proc chain_end {name net driver} {
  global wire_mode
  set next {}
  foreach sink [sinks $net $driver] {
    lassign $sink kind object pin
    if {$kind eq "PORT"} {
      set scan [string match scan_out* $pin]
    } else {
      set master [$object getMaster]
      set scan [expr {($pin eq "SI" && [string match SDFH* [$master getName]]) ||
                      ($pin eq "D" && [string match DLL* [$master getName]]) ||
                      ([$master isBlock] && [string match scan_in* $pin])}]
    }
    if {$scan} {
      lappend next $sink
    }
  }
  if {[llength $next] != 1} {
    fail "$name [expr {[llength $next] ? "forks to [llength $next] scan sinks" : "reaches no scan sink"}]"
    return {}
  }

  set sink [lindex $next 0]
  set hops [lindex $sink 4]
  set straight [distance [center $driver] [center [lindex $hops end 2]]]
  set routed 0
  foreach hop $hops {
    lassign [routed_wire {*}$hop] status value
    if {$status ne "ok"} {
      set routed ""
      if {$wire_mode eq "routed"} {
        fail "$name: $value"
      }
      break
    }
    incr routed $value
  }
  return [list $sink $straight $routed]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc is_first_stage {inst} {
  set name [$inst getName]
  expr {[string match *.stage1\$* $name] || [string match *.stage1 $name]}
}

# SCAN_WIRE=routed judges the scan wire by routed metal instead of the straight line between cells.
set wire_mode [expr {[info exists ::env(SCAN_WIRE)] ? $::env(SCAN_WIRE) : "straight"}]
if {$wire_mode ni {straight routed}} {
  fail "SCAN_WIRE is $wire_mode, not straight or routed"
}

# TRACE
# Each free scan input is followed from pin to pin to a scan output. Scan inputs that feed a
# partition belong to that partition's own chains, and only the two connections that this level
# routes for such a chain are measured, from scan_in[i] to the partition and from the partition to
# scan_out[i].
set chains {}
set passed_through 0
set chain_ends {}
foreach bterm [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  if {$net eq "NULL"} {
    fail "$bterm has no net"
    continue
  }
  set into_block 0
  foreach sink [sinks $net] {
    if {[lindex $sink 0] eq "INST" && [[[lindex $sink 1] getMaster] isBlock]} {
      set into_block 1
    }
  }
  if {$into_block} {
    incr passed_through

    # Partition scan input
    set end [chain_end $bterm $net [$block findBTerm $bterm]]
    if {![llength $end]} {
      continue
    }
    lassign $end sink straight routed
    lassign $sink kind object pin
    if {$kind ne "INST" || ![[$object getMaster] isBlock] || ![regexp {^scan_in\[(\d+)\]$} $pin -> partition_index]} {
      fail "$bterm reaches [pin_name [lindex $sink 4 end 2]], not a partition scan input"
      continue
    }
    lappend chain_ends [list $straight $routed]

    # Partition scan output
    set driver [$object findITerm "scan_out\[$partition_index\]"]
    set name "[$object getName]/scan_out\[$partition_index\]"
    if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
      fail "$name has no net"
      continue
    }
    set end [chain_end $name [$driver getNet] $driver]
    if {![llength $end]} {
      continue
    }
    lassign $end sink straight routed
    lassign $sink kind object pin
    if {$kind ne "PORT" || $pin ne "scan_out\[$index\]"} {
      fail "$name reaches [pin_name [lindex $sink 4 end 2]], not scan_out\[$index\]"
      continue
    }
    set drivers 0
    foreach iterm [[$object getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      fail "$pin has $drivers drivers"
    }
    lappend chain_ends [list $straight $routed]
    continue
  }

  set cells {}
  set driver [$block findBTerm $bterm]
  set point [center $driver]
  set wire 0
  set routed 0
  set measured 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set next {}
    foreach sink [sinks $net $driver] {
      lassign $sink kind object pin passed
      if {$kind eq "PORT" && [string match scan_out* $pin]} {
        lappend next $sink
      } elseif {$kind eq "INST" && (($pin eq "SI" && [string match SDFH* [[$object getMaster] getName]]) ||
                                    ($pin eq "D" && [string match DLL* [[$object getMaster] getName]]))} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      fail "chain from $bterm forks or breaks after [llength $cells] cells ([llength $next] scan sinks)"
      set end broken
      break
    }
    lassign [lindex $next 0] kind object pin passed hops
    incr inversions $passed

    # Routed wire of the connection, summed over its buffered hops
    set length 0
    foreach hop $hops {
      lassign [routed_wire {*}$hop] status value
      if {$status ne "ok"} {
        set length ""
        if {$wire_mode eq "routed"} {
          fail "chain $index connection [expr {[llength $cells] + 1}]: $value"
        }
        break
      }
      incr length $value
    }
    if {$length ne ""} {
      incr routed $length
      incr measured
    }

    if {$kind eq "PORT"} {
      set drivers 0
      foreach iterm [[$object getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        fail "$pin has $drivers drivers"
      }
      incr wire [distance $point [center $object]]
      set end $pin
      break
    }
    set here [center $object]
    incr wire [distance $point $here]
    set point $here
    lappend cells $object
    if {[llength $cells] > 100000} {
      fail "chain from $bterm loops"
      set end broken
      break
    }
    if {[string match DLL* [[$object getMaster] getName]]} {
      set driver [$object findITerm Q]
    } else {
      incr inversions
      set driver [$object findITerm QN]
    }
    set net [$driver getNet]
    if {$net eq "NULL"} {
      fail "chain from $bterm ends open at [$object getName]"
      set end broken
    }
  }
  if {$end ne "broken"} {
    dict set chains $index [list $bterm $end $cells $wire $inversions $routed $measured]
  }
}

# CHAIN RULES
# Every chain ends in a lockup latch, every change of clock domain goes through one, and a
# synchronizer's first stage shifts only into the stage it feeds.
set lengths {}
set latches 0
set total_wire 0
set connections 0
set total_routed 0
set routed_connections 0
# The chain file lists the same chains in the same order
set listed_cells {}
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set stream [open $::env(SCAN_CHAIN_FILE)]
  while {[gets $stream line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
      CHAIN {
        set current [lindex $fields 1]
        dict set listed_flops $current [lindex $fields 4]
        dict set listed_inversion $current [lindex $fields 6]
        dict set listed_cells $current {}
      }
      FLOP - LOCKUP {
        dict lappend listed_cells $current [lindex $fields 1]
      }
    }
  }
  close $stream
}
dict for {index chain} $chains {
  lassign $chain start end cells wire inversions routed measured
  set flops 0
  set previous "NULL"
  set previous_domain ""
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {[string match DLL* $master]} {
      incr latches
    } else {
      incr flops
      if {$previous ne "NULL" && ![string match DLL* [[$previous getMaster] getName]] && $domain ne $previous_domain} {
        fail "chain $index passes from $previous_domain to $domain at [$inst getName] without a lockup latch"
      }
    }
    if {$previous ne "NULL" && [is_first_stage $previous]} {
      set fed 0
      foreach sink [sinks [[$previous findITerm QN] getNet]] {
        if {[lindex $sink 1] eq $inst && [lindex $sink 2] eq "D"} {
          set fed 1
        }
      }
      if {!$fed} {
        fail "chain $index shifts synchronizer stage [$previous getName] into [$inst getName]"
      }
    }
    set previous $inst
    set previous_domain $domain
  }
  if {$previous eq "NULL" || ![string match DLL* [[$previous getMaster] getName]]} {
    fail "chain $index does not end in a lockup latch"
  }
  set last_flop "NULL"
  foreach inst $cells {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      set last_flop $inst
    }
  }
  if {$last_flop ne "NULL" && [is_first_stage $last_flop]} {
    fail "chain $index ends on synchronizer stage [$last_flop getName]"
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index runs from $start to $end"
  }
  lappend lengths $flops
  incr total_wire $wire
  incr connections [expr {[llength $cells] + 1}]
  incr total_routed $routed
  incr routed_connections $measured
  set routed_note [format "%.1f um routed" [ord::dbu_to_microns $routed]]
  if {$measured != [llength $cells] + 1} {
    append routed_note " over $measured of [expr {[llength $cells] + 1}] connections"
  }
  puts [format "chain %2d  %-12s %-13s %5d flops  %d latches  %s  %.1f um straight-line  %s" $index $start $end $flops \
    [expr {[llength $cells] - $flops}] [expr {$inversions % 2 ? "inverting" : "true     "}] [ord::dbu_to_microns $wire] $routed_note]
  if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    if {![dict exists $listed_cells $index]} {
      fail "chain $index is not in the chain file"
    } elseif {[dict get $listed_flops $index] != $flops || [dict get $listed_inversion $index] != $inversions % 2 ||
              [dict get $listed_cells $index] ne [lmap inst $cells {$inst getName}]} {
      fail "chain $index differs from the chain file"
    }
  }
}

# TARGETS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
puts "$passed_through scan inputs feed partition chains"

# Partition chain ends
# Their connections count with this level's own in the averages below, because this level routes
# them.
if {[llength $chain_ends]} {
  set end_wire 0
  set end_routed 0
  set end_measured 0
  foreach connection $chain_ends {
    lassign $connection straight routed
    incr end_wire $straight
    if {$routed ne ""} {
      incr end_routed $routed
      incr end_measured
    }
  }
  if {$end_measured} {
    set routed_note [format "%.1f um routed, %.2f um a connection over %d" [ord::dbu_to_microns $end_routed] \
      [expr {[ord::dbu_to_microns $end_routed] / $end_measured}] $end_measured]
  } else {
    set routed_note "no routed wire"
  }
  puts [format "partition chain ends: %d connections, %.1f um straight-line, %.2f um a connection, %s" [llength $chain_ends] \
    [ord::dbu_to_microns $end_wire] [expr {[ord::dbu_to_microns $end_wire] / [llength $chain_ends]}] $routed_note]
  incr total_wire $end_wire
  incr connections [llength $chain_ends]
  incr total_routed $end_routed
  incr routed_connections $end_measured
}

if {[dict size $chains] != $wanted_chains} {
  fail "[dict size $chains] chains traced, not $wanted_chains"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  set average [expr {[ord::dbu_to_microns $total_wire] / $connections}]
  if {$routed_connections} {
    set routed_average [expr {[ord::dbu_to_microns $total_routed] / $routed_connections}]
    set routed_note [format "%.2f um routed over %d" $routed_average $routed_connections]
  } else {
    set routed_note "no routed wire"
  }
  set ends_note [expr {[llength $chain_ends] ? " ([llength $chain_ends] at partition chain ends)" : ""}]
  puts [format "scan_report %s: %d chains, %d to %d flops, spread %.2f%%, %.2f um a connection straight-line over %d%s, %s, %d lockup latches" \
    $design [dict size $chains] $shortest $longest $spread $average $connections $ends_note $routed_note $latches]
  if {$spread > 2.0} {
    fail [format "chain lengths spread %.2f%%, more than 2%%" $spread]
  }

  # Judged scan wire
  if {$wire_mode eq "routed"} {
    if {$routed_connections == 0} {
      fail "no scan connection has routed wire"
    } elseif {$routed_average >= 5.0} {
      fail [format "scan connections average %.2f um of routed wire, not under 5 um" $routed_average]
    }
  } elseif {$average >= 5.0} {
    fail [format "scan connections average %.2f um straight-line, not under 5 um" $average]
  }
}
if {$faults} {
  puts "scan_report: $faults faults in $design"
  exit 1
}
puts "scan_report: $design passes"
exit 0
