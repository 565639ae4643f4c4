source [file join [file dirname [info script]] .. scripts macro_checks.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# SRAMS BY PROCESSOR
# Names sort as processor, then SRAM A before B, so the eight instances fall into four pairs.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected 8 SRAMs, found [llength $srams]"
}

# STACKS
# Each processor's pair stands in one column with its pins facing west into the processor's
# logic: B mirrored (MX) below, A in R0 above, and the return band between them. Both read-data
# windows (the lowest 12.3 um of the pin edge in R0) then face the band, where the processor's
# return-chain stage stands. With B in R0 under A (routing trials 4 to 11), B's 256 read-data
# wires climbed about 93 um of the channel beside the stack to a band above it, and the router's
# violations lay in those channels.
# The columns stand with equal channels on their pin sides and a strip along the core's east
# edge, so that the east bus pins beside the last column reach the logic.
set processors 4
set sram_width 33.25
set sram_height 46.8
set row_height 0.27
set site_width 0.054
set stack_rows [expr {[info exists ::env(STORE_STACK_ROWS)] ? $::env(STORE_STACK_ROWS) : 30}]
set band_rows [expr {[info exists ::env(STORE_BAND_ROWS)] ? $::env(STORE_BAND_ROWS) : 52}]
set east_strip 12.0
set channel [expr {($core_right - $core_left - $east_strip - $processors * $sram_width) / $processors}]
set b_y [expr {$core_bottom + $stack_rows * $row_height}]
set a_y [expr {$b_y + $sram_height + $band_rows * $row_height}]
set columns {}
for {set processor 0} {$processor < $processors} {incr processor} {
  set x [expr {$core_left + $channel + $processor * ($channel + $sram_width)}]
  lappend columns $x
  place_macro -macro_name [lindex $srams [expr {2 * $processor}]] -location [list $x $a_y] -orientation R0
  place_macro -macro_name [lindex $srams [expr {2 * $processor + 1}]] -location [list $x $b_y] -orientation MX
}

check_macros {R0 MX}

# PIN ESCAPE
# Every M4 track of an SRAM's read-data and write-data windows holds a pin. Rows are cut beside
# each window, beyond the halo, so that the router has room for the vias that turn those wires
# onto the vertical layers. A placement blockage does the same for the placer, but it also counts
# inside every fenced region, whose global placement then diverged (GPL-0305).
set halo [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 1.08}]
set escape [expr {[info exists ::env(STORE_ESCAPE)] ? $::env(STORE_ESCAPE) : 3.24}]
set strips {}
foreach sram [expr {$escape > 0 ? $srams : {}}] {
  set inst [$block findInst $sram]
  set box [$inst getBBox]
  set x2 [expr {[$box xMin] - [ord::microns_to_dbu $halo]}]
  set x1 [expr {$x2 - [ord::microns_to_dbu $escape]}]
  if {[$inst getOrient] eq "R0"} {
    set windows {{0 12.4} {19.4 31.9}}
  } else {
    set windows {{34.4 46.8} {14.9 27.4}}
  }
  foreach window $windows {
    lassign $window low high
    lappend strips [list $x1 [expr {[$box yMin] + [ord::microns_to_dbu $low]}] $x2 \
      [expr {[$box yMin] + [ord::microns_to_dbu $high]}]]
  }
}
set cut 0
foreach strip $strips {
  lassign $strip x1 y1 x2 y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$row_box xMin]
    set right [$row_box xMax]
    set bottom [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $left) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $bottom $orient HORIZONTAL $left_sites $pitch
    }
    set start [expr {$left + (($x2 - $left + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($right - $start) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $bottom $orient HORIZONTAL $right_sites $pitch
    }
    incr cut
  }
}
puts "Pin escape: [llength $strips] strips, $cut row segments cut"

# RETURN CHAIN REGIONS
# Each processor's return-chain stage is fenced in the band between its SRAMs, from 20 um west
# of the column to its east edge, so that the 512-bit chain runs west to east between the two
# read-data windows. The fence's edges lie on the row and site grid, or the detailed placer leaves
# edge cells outside.
set fence_rows [expr {$band_rows - 12}]
for {set processor 0} {$processor < $processors} {incr processor} {
  set x [lindex $columns $processor]
  set row [expr {int(ceil(($b_y - $core_bottom + $sram_height) / $row_height)) + 6}]
  set site [expr {int(floor(($x - 20.0 - $core_left) / $site_width))}]
  set sites [expr {int(floor(($sram_width + 20.0 - 0.5) / $site_width))}]
  set low_x [ord::microns_to_dbu [expr {$core_left + $site * $site_width}]]
  set high_x [ord::microns_to_dbu [expr {$core_left + ($site + $sites) * $site_width}]]
  set low_y [ord::microns_to_dbu [expr {$core_bottom + $row * $row_height}]]
  set high_y [ord::microns_to_dbu [expr {$core_bottom + ($row + $fence_rows) * $row_height}]]
  set region [odb::dbRegion_create $block return_stage_$processor]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $low_x $low_y $high_x $high_y
  set group [odb::dbGroup_create $region return_stage_$processor]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "g_proc\\\[$processor\\\].u_return_stage/" [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of the return stage of processor $processor"
  }
  puts "Return stage $processor: $members cells fenced at x [format %.1f [ord::dbu_to_microns $low_x]] to [format %.1f [ord::dbu_to_microns $high_x]] um, y [format %.1f [ord::dbu_to_microns $low_y]] to [format %.1f [ord::dbu_to_microns $high_y]] um"
}
