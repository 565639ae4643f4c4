source [file join [file dirname [info script]] pin_slots.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set keepout_y [expr {$die_height - $die_height / 5}]

# PROCESSOR PINS
# Each processor port lands on the die edge straight across from the partition pin that it feeds,
# on the same layer, so the top wire is a short stub through the port buffer.
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match proc_* $name]} {
    continue
  }
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "context_store"} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "$name reaches no partition pin"
  }
  set box [$partition_pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[ord::dbu_to_microns [$box yMin]] > $die_height / 2} {
    set y [expr {$die_height - 0.2}]
  } else {
    set y 0.2
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4}
  incr placed
}
puts "Processor pins: $placed placed across from their partition pins"

# WEST EDGE
# Parser beside the dispatcher between the two partition rows' dispatch inputs, AXI and TAP
# below, clocks and resets level with the channel between the partition rows, and the partitions'
# scan ports just above them, since their chain ends stand at the west end of the partitions'
# inner edges. The top's own chains have their ports at the south corner, below AXI, and fourteen
# of them cross to the east band along the strip under the south partitions. Along the channel
# they overflowed global routing beside the crossing of the two channels.
set parser {}
foreach base {prs_valid prs_ready prs_last prs_source prs_length prs_meta prs_data} {
  lappend parser {*}[bus_bits $base]
}
set control {}
foreach base {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
              s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata
              s_axi_rresp s_axi_rvalid s_axi_rready tck trst_n tap_tms tap_tdi tap_tdo} {
  lappend control {*}[bus_bits $base]
}
set clocks {}
foreach base {core_rst_n axi_rst_n core_clk axi_clk} {
  lappend clocks {*}[bus_bits $base]
}
set scan_inputs [bus_bits scan_in]
set scan_outputs [bus_bits scan_out]
set scan [concat [lrange $scan_inputs 32 63] [lrange $scan_outputs 32 63] [bus_bits scan_en] \
  [lrange $scan_inputs 0 31] [lrange $scan_outputs 0 31]]
set top_scan [concat [lrange $scan_inputs 64 79] [lrange $scan_outputs 64 79]]
set middle [expr {$die_height / 2}]
place_edge_pins $control left 8 80 {M4 M6}
place_edge_pins $parser left 95 [expr {$middle - 8}] {M4 M6}
place_edge_pins $clocks left [expr {$middle - 4}] [expr {$middle + 4}] {M4}
place_edge_pins $scan left [expr {$middle + 6}] [expr {$middle + 32}] {M4 M6}
place_edge_pins $top_scan left 1.5 7 {M4 M6}

# EAST EDGE
# Egress leaves below the keep-out, level with the staging SRAMs.
set egress {}
foreach base {egr_valid egr_ready egr_last egr_source egr_length egr_meta egr_data} {
  lappend egress {*}[bus_bits $base]
}
place_edge_pins $egress right 40 [expr {$keepout_y - 20}] {M4 M6}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# RESET SYNCHRONIZERS
# Global placement put the core and east synchronizers in the channels between the partitions,
# pulled there by the raw reset, which also reaches the partitions. From there the east one missed
# egr_valid (-62.2 ps, placement 6) and the core one prs_ready (-62.5 ps, placement 7). Moved after
# placement, a synchronizer's reset tree stayed behind, so both are fixed before placement, each
# beside the logic that it releases and the port that it reaches. The raw reset is asynchronous
# and bounded to a period.
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]

proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fix_flops {pattern x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set site [expr {floor(($x - $core_left) / 0.054)}]
  set row [expr {floor(($y - $core_bottom) / 0.27)}]
  set row_y [ord::microns_to_dbu [expr {$core_bottom + $row * 0.27}]]
  set fixed 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach placement_row [$block getRows] {
      if {[lindex [$placement_row getOrigin] 1] == $row_y} {
        $inst setOrient [$placement_row getOrient]
      }
    }
    $inst setLocation [ord::microns_to_dbu [expr {$core_left + $site * 0.054}]] $row_y
    $inst setPlacementStatus FIRM
    set site [expr {$site + [[$inst getMaster] getWidth] / [ord::microns_to_dbu 0.054] + 4}]
    puts [format "Reset: %s fixed at x %.3f um, y %.3f um" [$inst getName] \
      [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns $row_y]]
    incr fixed
  }
  if {$fixed != 2} {
    error "expected two flops of $pattern, found $fixed"
  }
}

fix_flops u_east_reset.* [expr {$core_right - 33.25 - 1.08 - 12.0}] [expr {[pin_y egr_ready] + 2.0}]
fix_flops u_core_reset.* 12.0 [expr {[pin_y prs_ready] + 2.0}]
