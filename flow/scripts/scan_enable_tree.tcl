# SCAN ENABLE TREE
# The resize stage buffers scan_en for slew and load only, and its tree reached the scan enables
# 2.7 ns after the edge (top placement 8, -1,652.9 ps in the flow's own mode), which the repair
# after the clock tree cannot mend on 7,450 loads. Its buffers are taken out here and a tree is
# built by location instead. The loads are split in halves across the longer side of their box
# until each group has at most SCAN_ENABLE_LEAF loads, each group gets a buffer at its centre,
# and the buffers are grouped the same way, level by level, up to the port buffer. The resizer
# then mends slew and load on the long upper nets, and the detailed placer legalizes the buffers.
set block [ord::get_db_block]
set leaf_size [expr {[info exists ::env(SCAN_ENABLE_LEAF)] ? $::env(SCAN_ENABLE_LEAF) : 24}]
set branch_size 10
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$leaf_master eq "NULL" || $branch_master eq "NULL"} {
  error "scan enable tree: buffer masters not found"
}

proc se_is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

# Port buffer and the tree below it
set port_net [$block findNet scan_en]
if {$port_net eq "NULL"} {
  error "scan enable tree: net scan_en not found"
}
# Every buffer behind the port is the resize stage's, and goes. The port gets one new buffer at
# its pin, whose output is the tree's trunk.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set trunk [odb::dbNet_create $block scan_en_tree_trunk]
set sinks {}
set old_buffers {}
set old_nets {}
set nets [list $port_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[se_is_buffer $load]} {
        lappend old_buffers $load
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend old_nets $output
          lappend next $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  set nets $next
}
puts "Scan enable tree: [llength $sinks] loads behind [llength $old_buffers] buffers of the resize stage"

# Take the resize stage's buffers out
foreach iterm $sinks {
  $iterm disconnect
}
foreach buffer $old_buffers {
  odb::dbInst_destroy $buffer
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Groups by halving the longer side at the median
proc se_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [se_split [lrange $sorted $half end] $size]]
}

proc se_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# Items are {kind object x y}: a load's iterm, or a new buffer
# The partitions' scan_en pins lead into their own trees (612 ps of setup at the pin in the view),
# so each gets a buffer of its own beside the pin, fed from the trunk.
set items {}
set block_buffers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu 2.0]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$branch_master getWidth]}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$branch_master getHeight]}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    set buffer [odb::dbInst_create $block $branch_master scan_en_tree_[$inst getName]]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$buffer getName]_out]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend block_buffers $buffer
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend items [list $iterm $x $y]
}

set level 0
set size $leaf_size
set master $leaf_master
set count 0
while {[llength $items] > $branch_size || $level == 0} {
  incr level
  set next {}
  foreach group [se_split $items $size] {
    lassign [se_centre $group] x y
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_[incr count]]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$buffer getName]_out]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set object [lindex $item 0]
      if {[string match "*dbITerm*" $object]} {
        $object connect $net
      } else {
        [$object findITerm A] connect $net
      }
    }
    lappend next [list $buffer [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
  puts "Scan enable tree: level $level, [llength $next] buffers of [$master getName]"
  set items $next
  set size $branch_size
  set master $branch_master
}
foreach item $items {
  [[lindex $item 0] findITerm A] connect $trunk
}
foreach buffer $block_buffers {
  [$buffer findITerm A] connect $trunk
}
puts "Scan enable tree: [llength $block_buffers] partition pins on buffers of their own"
set port_buffer [odb::dbInst_create $block $branch_master scan_en_tree_port]
$port_buffer setLocation [expr {[$port_box xMax] + 2000}] [expr {[$port_box yMin] - [$branch_master getHeight] / 2}]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk
global_connect

# Slew and load on the upper nets, then the arrival at the scan enables in the flow's mode
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_checks -from [get_ports scan_en] -group_path_count 1 -format end
report_checks -from [get_ports scan_en] -path_delay max -fields {fanout} -digits 1
