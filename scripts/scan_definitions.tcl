foreach name {SCAN_ODB SCAN_CHAIN_FILE SCAN_DEFINITIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_definitions: FAIL $name is not set"
    exit 1
  }
}
set odb_file $::env(SCAN_ODB)
set chain_file $::env(SCAN_CHAIN_FILE)
set out_file $::env(SCAN_DEFINITIONS)
set faults 0

proc fail {message} {
  global faults
  puts "scan_definitions: FAIL $message"
  incr faults
}

proc stop {} {
  global faults
  puts "scan_definitions: $faults faults, nothing written"
  exit 1
}

foreach file [list $odb_file $chain_file] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
if {$faults} {
  stop
}

read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]

proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}

# Scan loads of a net, followed through buffers, inverters and the AND gate at each scan output.
# A scan flop's QN also drives functional logic, and output ports other than scan_out are loads of it.
# Each is {kind object pin inversions}.
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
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
      if {[is_buffer $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + [is_inverter $master]}]]
        }
      } elseif {[[$inst getMaster] isBlock] && [string match scan_* $pin]} {
        lappend found [list BLOCK $inst $pin $inversions]
      } elseif {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list FLOP $inst $pin $inversions]
      } elseif {$pin eq "D" && [string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list LOCKUP $inst $pin $inversions]
      }
    }
  }
  return $found
}

# Port behind a net, back through buffers, inverters and clock gates: {port inversions cell pin},
# where cell and pin drive the net first reached that none of these drives, and port is empty then
set source_cache {}
proc source_port {net} {
  global source_cache
  set start [$net getName]
  if {[dict exists $source_cache $start]} {
    return [dict get $source_cache $start]
  }
  set inversions 0
  set result ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set result [list [[lindex $bterms 0] getName] $inversions "" ""]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set result [list "" $inversions "" ""]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      incr inversions [is_inverter $master]
      set net [[$inst findITerm A] getNet]
    } else {
      set result [list "" $inversions $inst [[$driver getMTerm] getName]]
      break
    }
    if {$net eq "NULL"} {
      set result [list "" $inversions "" ""]
      break
    }
  }
  dict set source_cache $start $result
  return $result
}

proc pin_source {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return [list "" 0 "" ""]
  }
  source_port $net
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# CHAIN FILES
# A chain file lists CHAIN index scan_in scan_out flops lockups inverted, then one line a cell in
# shift order (kind instance clock_net x_um y_um), then END.
proc read_chains {file design} {
  set chains {}
  set stream [open $file]
  set line_number 0
  set current ""
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [regexp -inline -all {\S+} $line]
    if {$line_number == 1 && ![string match "# Scan chains of $design, *" $line]} {
      fail "$file line 1 does not name $design: $line"
    }
    switch -- [lindex $fields 0] {
      "" - "#" {
      }
      CHAIN {
        if {[llength $fields] != 7 || $current ne ""} {
          fail "$file line $line_number: $line"
          continue
        }
        lassign $fields -> current in_port out_port flops lockups inverted
        if {[dict exists $chains $current]} {
          fail "$file lists chain $current twice"
        }
        dict set chains $current [list $in_port $out_port $flops $lockups $inverted {}]
      }
      FLOP - LOCKUP {
        if {[llength $fields] != 5 || $current eq ""} {
          fail "$file line $line_number: $line"
          continue
        }
        set chain [dict get $chains $current]
        lset chain 5 end+1 [list [lindex $fields 0] [lindex $fields 1]]
        dict set chains $current $chain
      }
      END {
        set current ""
      }
      default {
        fail "$file line $line_number is not understood: $line"
      }
    }
  }
  close $stream
  if {$current ne ""} {
    fail "$file ends inside chain $current"
  }
  if {![dict size $chains]} {
    fail "$file lists no chain"
  }
  return $chains
}

set listed [read_chains $chain_file $design]
if {$faults} {
  stop
}

# SCAN ENABLE
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  fail "$design has no scan_en port"
  stop
}
set scan_flops {}
set enable_pins 0
set gate_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
    set pin SE
  } elseif {[string match ICG* $master]} {
    set pin SE
  } elseif {[string match scan_out_gate_* [$inst getName]]} {
    set pin B
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    set pin scan_en
  } else {
    continue
  }
  lassign [pin_source $inst $pin] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    fail "[$inst getName]/$pin is not driven true from scan_en"
  }
  if {$pin eq "B"} {
    incr gate_pins
  } else {
    incr enable_pins
  }
}

# TEST MODE
# A partition takes test_mode as a port. At the top it is a TAP register, which must stay out of
# the chains and drive every partition's test_mode pin.
set test_port [$block findBTerm test_mode]
if {$test_port ne "NULL"} {
  set test_source "port test_mode"
} else {
  set test_net [$block findNet test_mode]
  if {$test_net eq "NULL"} {
    fail "$design has neither a test_mode port nor a test_mode net"
    stop
  }
  lassign [source_port $test_net] -> -> test_register
  if {$test_register eq "" || [string match SDFH* [[$test_register getMaster] getName]]} {
    fail "test_mode is not driven by a non-scan register"
    stop
  }
  set test_source "register [$test_register getName] ([[$test_register getMaster] getName])"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm test_mode] ne "NULL"} {
      set net [[$inst findITerm test_mode] getNet]
      set source {"" 0 "" ""}
      if {$net ne "NULL"} {
        set source [source_port $net]
      }
      lassign $source -> inversions register pin
      if {$register ne $test_register || ($inversions + ($pin eq "QN")) % 2} {
        fail "[$inst getName]/test_mode is not driven true from [$test_register getName]"
      }
    }
  }
}

# TRACE
set traced {}
set through {}
set shift_clocks {}
foreach name [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    fail "$name has no net"
    continue
  }

  # Chains of a partition pass its pins on the way in and out
  set sinks [scan_sinks $net]
  if {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "BLOCK"} {
    lassign [lindex $sinks 0] -> inst pin inversions
    set out_pin [string map {scan_in scan_out} $pin]
    set out_net [[$inst findITerm $out_pin] getNet]
    set exits [expr {$out_net eq "NULL" ? {} : [scan_sinks $out_net]}]
    if {[llength $exits] != 1 || [lindex $exits 0 0] ne "PORT"} {
      fail "$name enters [$inst getName]/$pin, but [$inst getName]/$out_pin reaches [llength $exits] scan loads, not one port"
      continue
    }
    lassign [lindex $exits 0] -> out_port out_name out_inversions
    if {$out_name ne "scan_out\[$index\]"} {
      fail "$name passes [$inst getName] and leaves on $out_name"
    }
    regexp {\[(\d+)\]} $pin -> local
    lassign [pin_source $inst core_clk] clock
    dict set through $index [list $name $out_name [$inst getName] [[$inst getMaster] getName] $local \
      [expr {($inversions + $out_inversions) % 2}] $clock]
    continue
  }

  set cells {}
  set parity 0
  set end ""
  while {1} {
    if {[llength $sinks] != 1 || [lindex $sinks 0 0] eq "BLOCK"} {
      fail "chain from $name forks or breaks after [llength $cells] cells ([llength $sinks] scan loads)"
      break
    }
    lassign [lindex $sinks 0] kind object pin inversions
    incr parity $inversions
    if {$kind eq "PORT"} {
      set end $pin
      break
    }
    set clock [pin_source $object CLK]
    lassign $clock clock_port clock_inversions
    if {$clock_port eq ""} {
      fail "[$object getName] has no clock port behind its clock pin"
    }
    if {$clock_inversions % 2} {
      set clock_port "~$clock_port"
    }
    dict incr shift_clocks $clock_port
    set box [$object getBBox]
    lappend cells [list $kind $object $clock_port [expr {$parity % 2}] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[llength $cells] > 100000} {
      fail "chain from $name loops"
      break
    }
    if {$kind eq "FLOP"} {
      incr parity
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain from $name ends open at [$object getName]"
      break
    }
    set sinks [scan_sinks $net]
  }
  if {$end ne ""} {
    dict set traced $index [list $name $end $cells [expr {$parity % 2}]]
  }
}
if {$faults} {
  stop
}

# AGAINST THE CHAIN FILE
if {[lsort -integer [dict keys $traced]] ne [lsort -integer [dict keys $listed]]} {
  fail "chains traced {[lsort -integer [dict keys $traced]]}, chain file lists {[lsort -integer [dict keys $listed]]}"
}
set chained 0
dict for {index chain} $traced {
  if {![dict exists $listed $index]} {
    continue
  }
  lassign $chain in_port out_port cells inverted
  lassign [dict get $listed $index] listed_in listed_out listed_flops listed_lockups listed_inverted listed_cells
  set flops [llength [lsearch -all -index 0 $cells FLOP]]
  set lockups [llength [lsearch -all -index 0 $cells LOCKUP]]
  incr chained $flops
  if {$in_port ne $listed_in || $out_port ne $listed_out} {
    fail "chain $index runs from $in_port to $out_port, chain file says $listed_in to $listed_out"
  }
  if {$flops != $listed_flops || $lockups != $listed_lockups || $inverted != $listed_inverted} {
    fail "chain $index has $flops flops, $lockups lockups, inversion $inverted; chain file says $listed_flops, $listed_lockups, $listed_inverted"
  }
  set count [expr {max([llength $cells], [llength $listed_cells])}]
  for {set position 0} {$position < $count} {incr position} {
    set cell [lindex $cells $position]
    set found [expr {[llength $cell] ? "[lindex $cell 0] [[lindex $cell 1] getName]" : "nothing"}]
    set wanted [expr {$position < [llength $listed_cells] ? [join [lindex $listed_cells $position]] : "nothing"}]
    if {$found ne $wanted} {
      fail "chain $index cell [expr {$position + 1}]: database has $found, chain file has $wanted"
      break
    }
  }
  set previous_clock ""
  foreach cell $cells {
    lassign $cell kind object clock
    if {$kind eq "FLOP" && $previous_clock ne "" && $clock ne $previous_clock} {
      fail "chain $index passes from $previous_clock to $clock at [$object getName] without a lockup latch"
    }
    set previous_clock [expr {$kind eq "FLOP" ? $clock : ""}]
  }
  if {[lindex $cells end 0] ne "LOCKUP"} {
    fail "chain $index does not end in a lockup latch"
  }
}
if {$chained != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - $chained}] of [dict size $scan_flops] scan flops are on no chain"
}

# Partition chains take their length from the partition's own chain file
set partition_chains {}
if {[dict size $through]} {
  set masters [lsort -unique [lmap index [dict keys $through] {lindex [dict get $through $index] 3}]]
  if {![info exists ::env(SCAN_PARTITION_CHAIN_FILE)] || [llength $masters] != 1} {
    fail "chains pass through partitions of {$masters}, so one partition chain file (SCAN_PARTITION_CHAIN_FILE) is needed"
  } else {
    set partition_chains [read_chains $::env(SCAN_PARTITION_CHAIN_FILE) [lindex $masters 0]]
    dict for {index chain} $through {
      set local [lindex $chain 4]
      if {![dict exists $partition_chains $local]} {
        fail "chain $index enters partition chain $local, which $::env(SCAN_PARTITION_CHAIN_FILE) does not list"
      }
    }
  }
}
if {$gate_pins != [dict size $traced]} {
  fail "$gate_pins scan output gates for [dict size $traced] chains"
}
if {$faults} {
  stop
}

# WRITE
set checksum [lindex [exec md5sum $odb_file] 0]
set out_chains [lsort -integer [concat [dict keys $through] [dict keys $traced]]]
set clock_ports [lsort [dict keys $shift_clocks]]
foreach index [dict keys $through] {
  lappend clock_ports [lindex [dict get $through $index] 6]
}
set clock_ports [lsort -unique $clock_ports]
set temporary $out_file.partial
set out [open $temporary w]
puts $out "# Scan chain definitions of $design, generated by scripts/scan_definitions.tcl from its final database"
puts $out "# $odb_file (md5 $checksum)"
puts $out "# and the flow's chain file $chain_file."
puts $out "# Every chain was traced in the database from its scan-in port through SI and QN pins and lockup latches to"
puts $out "# its scan-out port, and matches the chain file cell for cell."
puts $out "#"
puts $out "# Shift clocks: [join $clock_ports {, }], rising edge, 10 ns (100 MHz) in shift and capture, driven in phase."
puts $out "# Scan enable: scan_en, active high. 1 shifts (SDFHx1 takes SI, every ICGx1 clock gate is open), 0 captures."
puts $out "#   Its $enable_pins loads (SE pins of scan flops and clock gates[expr {[dict size $through] ? ", partition scan_en pins" : ""}]) are all driven true from the port."
puts $out "#   scan_en also gates each chain's scan-out, which reads 0 while scan_en is 0."
if {$test_port ne "NULL"} {
  puts $out "# Test mode: test_mode = 1 in shift and capture, 0 in functional and BIST modes. It is driven by the top's TAP"
  puts $out "#   (instruction SCAN_MODE, IR 0100) and passes the raw core reset around the reset synchronizer."
} else {
  puts $out "# Test mode: with trst_n high, load the TAP instruction SCAN_MODE (IR 0100, shifted LSB first). From"
  puts $out "#   Test-Logic-Reset, TMS is 0 1 1 0 0 0 0 0 1 1 0 at eleven rising tck edges, and TDI is 0 0 1 0 at edges 6 to 9."
  puts $out "#   test_mode is 1 from the falling edge in Update-IR (edge 10) and stays while the TAP waits in Run-Test/Idle"
  puts $out "#   or tck is stopped. Test-Logic-Reset, another instruction or trst_n clears it. It comes from the"
  puts $out "#   $test_source, drives the partitions' test_mode pins,"
  puts $out "#   and passes the raw resets around the reset synchronizers. Those and the TAP are not on any chain."
  puts $out "# Chains 0 to 63 run through the partitions: top chain 16s+j is chain j of u_store<s>, and its flops are"
  puts $out "#   listed in the partition's own definitions."
}
puts $out "# Cells: SDFHx1 flops shift on the rising edge and drive the next cell from QN, so each flop inverts. The DLLx1"
puts $out "#   lockup latches are transparent while their clock is low. One ends every chain and one sits wherever a chain"
puts $out "#   changes clock domain."
puts $out "# Names are database instance names, with brackets escaped as OpenROAD writes them. A FLOP line gives the"
puts $out "#   position from scan-in, instance, clock port, SI parity (1 when the flop takes the complement of the bit at"
puts $out "#   scan-in) and placed centre x y in um. A LOCKUP line gives the latch, clock port, SI parity and centre."
puts $out ""
puts $out "DESIGN $design"
puts $out "SHIFT_CLOCKS [join $clock_ports]"
puts $out "SCAN_ENABLE scan_en 1"
if {$test_port ne "NULL"} {
  puts $out "TEST_MODE port test_mode 1"
} else {
  puts $out "TEST_MODE instruction SCAN_MODE 0100 register [$test_register getName]"
}
puts $out "CHAINS [llength $out_chains]"
foreach index $out_chains {
  puts $out ""
  if {[dict exists $through $index]} {
    lassign [dict get $through $index] in_port out_port inst master local inverted clock
    puts $out "CHAIN $index"
    puts $out "SCAN_IN $in_port"
    puts $out "SCAN_OUT $out_port"
    lassign [dict get $partition_chains $local] -> -> flops lockups partition_inverted
    puts $out "PARTITION $inst $master chain $local"
    puts $out "LENGTH $flops"
    puts $out "LOCKUPS $lockups"
    puts $out "CLOCKS $clock $flops"
    puts $out "OUTPUT_INVERSION [expr {($inverted + $partition_inverted) % 2}]"
    puts $out "FLOPS ${master}_scan_definitions.txt chain $local, under instance $inst"
    puts $out "END"
    continue
  }
  lassign [dict get $traced $index] in_port out_port cells inverted
  set flops [lsearch -all -inline -index 0 $cells FLOP]
  set counts {}
  foreach cell $flops {
    dict incr counts [lindex $cell 2]
  }
  puts $out "CHAIN $index"
  puts $out "SCAN_IN $in_port"
  puts $out "SCAN_OUT $out_port"
  puts $out "LENGTH [llength $flops]"
  puts $out "LOCKUPS [llength [lsearch -all -index 0 $cells LOCKUP]]"
  puts $out "CLOCKS [join [lmap {clock count} $counts {expr {"$clock $count"}}] {, }]"
  puts $out "OUTPUT_INVERSION $inverted"
  set position 0
  foreach cell $cells {
    lassign $cell kind object clock parity x y
    if {$kind eq "FLOP"} {
      puts $out "FLOP [incr position] [$object getName] $clock $parity $x $y"
    } else {
      puts $out "LOCKUP [$object getName] $clock $parity $x $y"
    }
  }
  puts $out "END"
}
close $out
file rename -force $temporary $out_file

set lengths [lmap index [dict keys $traced] {llength [lsearch -all -index 0 [lindex [dict get $traced $index] 2] FLOP]}]
set partition_note [expr {[dict size $through] ? ", [dict size $through] more through partitions" : ""}]
puts "scan_definitions: $design, [dict size $traced] chains traced of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops$partition_note, $enable_pins scan enable loads, written to $out_file"
