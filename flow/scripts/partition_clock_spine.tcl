# PARTITION CLOCK SPINE
# The partitions' clock pins, held off the tree in cts_prepare.tcl, get a buffered spine of their
# own from the clock port along the channel between the partition rows, where all four pins lie.
# The tree builder would put them on its leaves behind long unbuffered wires and delay the
# registers by a long buffer chain to balance. That wire-heavy partition branch speeds up less at
# the fast corner than buffers do, and the partitions' inputs then miss hold there.
# The spine is then balanced so that the registers' median arrival is the partition's own
# insertion delay (its slow view's max_clock_tree_path) after the partition pins.
set block [ord::get_db_block]
set spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set spine_step [ord::microns_to_dbu 60]
set spine_clock core_clk

proc spine_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "partition clock spine: no clock arrival at $pin"
  }
  return $arrival
}

proc spine_median {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "partition clock spine: no register clock arrival for $clock"
  }
  lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]
}

proc spine_cell {block master name input x y} {
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  return $cell
}

# Puts a new cell between a net and the given loads
proc spine_pad {block master name net loads x y} {
  set cell [spine_cell $block $master $name $net $x $y]
  set output [[$cell findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $cell
}

# Insertion delay of the partition, from its slow view
set partition_insertion ""
foreach lib [split $::env(SLOW_LIB_FILES)] {
  if {[string match *context_store_slow.lib $lib]} {
    set text [read [set stream [open $lib]]]
    close $stream
    regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> partition_insertion
  }
}
if {$partition_insertion eq ""} {
  error "partition clock spine: no max_clock_tree_path on core_clk in the partition's slow view"
}

set root [$block findNet $spine_clock]
set bterm [$block findBTerm $spine_clock]
if {$root eq "NULL" || $bterm eq "NULL"} {
  error "partition clock spine: no port net $spine_clock"
}
set port_box [[lindex [$bterm getBPins] 0] getBBox]

# Columns of partition pins and the channel between the rows
set columns {}
set ys {}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $entry
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set channel_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set column_xs [lsort -integer [dict keys $columns]]

# Trunk from the port to the last column, a buffer every 60 um
set trunk_net $root
set x [expr {[$port_box xMax] + [ord::microns_to_dbu 3]}]
set stage 0
set taps {}
foreach column_x $column_xs {
  while {$x + $spine_step < $column_x} {
    set cell [spine_cell $block $spine_master partition_clock_trunk_[incr stage] $trunk_net $x $channel_y]
    set trunk_net [[$cell findITerm Y] getNet]
    incr x $spine_step
  }
  set tap [spine_cell $block $spine_master partition_clock_tap_[llength $taps] $trunk_net $column_x $channel_y]
  foreach entry [dict get $columns $column_x] {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect [[$tap findITerm Y] getNet]
  }
  lappend taps $tap
}
estimate_parasitics -placement

proc column_arrival {tap} {
  set latest 0
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set latest [expr {max($latest, [spine_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
    }
  }
  return $latest
}

# Columns balanced to the latest by pad buffers ahead of the earlier taps, the first one alone to
# learn its delay
set pads 0
foreach tap $taps {
  set latest [tcl::mathfunc::max {*}[lmap other $taps {column_arrival $other}]]
  set count 1
  while {[set now [column_arrival $tap]] < $latest - 8 && $pads < 40} {
    lassign [$tap getLocation] tap_x tap_y
    for {set i 0} {$i < $count} {incr i} {
      spine_pad $block $pad_master partition_clock_pad_[incr pads] [[$tap findITerm A] getNet] \
        [list [$tap findITerm A]] [expr {$tap_x - [ord::microns_to_dbu 2]}] $tap_y
    }
    estimate_parasitics -placement
    set step [expr {([column_arrival $tap] - $now) / $count}]
    if {$step <= 1} {
      error "partition clock spine: a pad buffer added [format %.1f $step] ps"
    }
    set count [expr {max(1, int(($latest - [column_arrival $tap]) / $step - 0.5))}]
  }
}

# Registers the partition's insertion delay after the partition pins, by pads at the trunk's root
# or at the register tree's root, whichever is early
set first [$block findInst partition_clock_trunk_1]
if {$first eq "NULL"} {
  set first [lindex $taps 0]
}
set spine_input [$first findITerm A]
set pad_x [expr {[$port_box xMax] + [ord::microns_to_dbu 2]}]
set pad_y [$port_box yMin]
set median [spine_median $spine_clock]
set partition [tcl::mathfunc::max {*}[lmap tap $taps {column_arrival $tap}]]
set start_median $median
set start_partition $partition
set register_pads 0
set count 1
while {abs($median - $partition - $partition_insertion) > 8 && $pads + $register_pads < 120} {
  set before [expr {$median - $partition}]
  for {set i 0} {$i < $count} {incr i} {
    if {$median - $partition > $partition_insertion} {
      set pad [spine_pad $block $pad_master partition_clock_pad_[incr pads] $root [list $spine_input] \
        $pad_x $pad_y]
      set spine_input [$pad findITerm A]
    } else {
      set loads {}
      foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne [$spine_input getInst]} {
          lappend loads $iterm
        }
      }
      spine_pad $block $pad_master partition_clock_register_pad_[incr register_pads] $root $loads \
        $pad_x $pad_y
    }
  }
  estimate_parasitics -placement
  set median [spine_median $spine_clock]
  set partition [tcl::mathfunc::max {*}[lmap tap $taps {column_arrival $tap}]]
  set step [expr {abs($median - $partition - $before) / $count}]
  if {$step <= 1} {
    error "partition clock spine: a pad buffer moved the balance by [format %.1f $step] ps"
  }
  set count [expr {max(1, int(abs($median - $partition - $partition_insertion) / $step - 0.5))}]
}
puts [format "Partition clock spine: %d trunk buffers, %d taps, %d spine pads, %d register pads" \
  $stage [llength $taps] $pads $register_pads]
puts [format "Partition clock spine: partition pins %.1f -> %.1f ps, register median %.1f -> %.1f ps, partition insertion %.1f ps" \
  $start_partition $partition $start_median $median $partition_insertion]
foreach tap $taps {
  puts [format "Partition clock spine: %s %.1f ps" [$tap getName] [column_arrival $tap]]
}
