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

# Sinks of a net through buffers and inverters, each with the number of inverters passed
proc sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list PORT $bterm [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master kind] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        set kind [expr {[string match INV* $master] ? "INV" : "BUF"}]
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + ($kind eq "INV")}]]
        }
      } else {
        lappend found [list INST $inst [[$iterm getMTerm] getName] $inversions]
      }
    }
  }
  return $found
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

# TRACE
# Each free scan input is followed from pin to pin to a scan output. Scan inputs that feed a
# partition belong to that partition's own chains.
set chains {}
set passed_through 0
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
    continue
  }

  set cells {}
  set point [center [$block findBTerm $bterm]]
  set wire 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set next {}
    foreach sink [sinks $net] {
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
    lassign [lindex $next 0] kind object pin passed
    incr inversions $passed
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
      set net [[$object findITerm Q] getNet]
    } else {
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain from $bterm ends open at [$object getName]"
      set end broken
    }
  }
  if {$end ne "broken"} {
    dict set chains $index [list $bterm $end $cells $wire $inversions]
  }
}

# CHAIN RULES
# Every chain ends in a lockup latch, every change of clock domain goes through one, and a
# synchronizer's first stage shifts only into the stage it feeds.
set lengths {}
set latches 0
set total_wire 0
set connections 0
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
  lassign $chain start end cells wire inversions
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
  puts [format "chain %2d  %-12s %-13s %5d flops  %d latches  %s  %.1f um" $index $start $end $flops \
    [expr {[llength $cells] - $flops}] [expr {$inversions % 2 ? "inverting" : "true     "}] [ord::dbu_to_microns $wire]]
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
if {[dict size $chains] != $wanted_chains} {
  fail "[dict size $chains] chains traced, not $wanted_chains"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  set average [expr {[ord::dbu_to_microns $total_wire] / $connections}]
  puts [format "scan_report %s: %d chains, %d to %d flops, spread %.2f%%, %.2f um a connection over %d, %d lockup latches" \
    $design [dict size $chains] $shortest $longest $spread $average $connections $latches]
  if {$spread > 2.0} {
    fail [format "chain lengths spread %.2f%%, more than 2%%" $spread]
  }
  if {$average >= 5.0} {
    fail [format "scan connections average %.2f um, not under 5 um" $average]
  }
}
if {$faults} {
  puts "scan_report: $faults faults in $design"
  exit 1
}
puts "scan_report: $design passes"
exit 0
