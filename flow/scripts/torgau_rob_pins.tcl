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
# below, scan above, clocks and resets in between. The top's own chains run to the east band and
# back, so their ports come first, next to the channel between the partition rows, which keeps
# the stubs short. The partitions' scan ports follow.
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
set scan [concat [lrange $scan_inputs 64 end] [lrange $scan_outputs 64 end] [bus_bits scan_en] \
  [lrange $scan_inputs 0 63] [lrange $scan_outputs 0 63]]
set middle [expr {$die_height / 2}]
place_edge_pins $control left 8 80 {M4 M6}
place_edge_pins $parser left 95 [expr {$middle - 8}] {M4 M6}
place_edge_pins $clocks left [expr {$middle - 4}] [expr {$middle + 4}] {M4}
place_edge_pins $scan left [expr {$middle + 20}] [expr {$die_height - 8}] {M4 M6}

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

# EAST RESET SYNCHRONIZER
# Global placement put the east-band synchronizer in the channel between the partition columns,
# pulled west by the raw reset from the west edge, 370 um from egr_valid (placement 6: -62.2 ps,
# the only functional miss). Moved after placement, its reset tree stayed behind. So it is fixed
# beside the egress logic before placement, and the tree is built around it. Its raw input is
# asynchronous and bounded to a period.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set ready_box [[lindex [[$block findBTerm egr_ready] getBPins] 0] getBBox]
set ready_y [ord::dbu_to_microns [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]]
set site [expr {floor(($core_right - 33.25 - 1.08 - 12.0 - $core_left) / 0.054)}]
set row [expr {floor(($ready_y + 2.0 - $core_bottom) / 0.27)}]
set fixed 0
foreach inst [$block getInsts] {
  if {[string match u_east_reset.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set x [expr {$core_left + $site * 0.054}]
    set y [expr {$core_bottom + $row * 0.27}]
    foreach placement_row [$block getRows] {
      if {[lindex [$placement_row getOrigin] 1] == [ord::microns_to_dbu $y]} {
        $inst setOrient [$placement_row getOrient]
      }
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set site [expr {$site + [[$inst getMaster] getWidth] / [ord::microns_to_dbu 0.054] + 4}]
    puts [format "East reset: %s fixed at x %.3f um, y %.3f um" [$inst getName] $x $y]
    incr fixed
  }
}
if {$fixed != 2} {
  error "expected two east reset flops, found $fixed"
}
