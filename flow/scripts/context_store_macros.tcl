source [file join [file dirname [info script]] macro_checks.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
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

# COLUMNS
# Each processor's pair is stacked at the east side of its quarter, B below and A above it. Pins
# face west into the processor's logic, and the dispatch and return buses run in the band above
# the stacks. A is mirrored about its horizontal axis (MX), which keeps its pins on the west edge
# but puts its read data (the lowest 12.3 um of the pin edge in R0) at its top, next to the
# return-chain band, and its clock next to B's. With both in R0, the pair's 512 read-data wires
# climb the channel beside the stack and turn into the band at one corner, which detailed routing
# cannot clear. The stacks stand 30 rows above the core's south edge, so that processor pins under
# a stack reach their logic in the channel beneath it on the horizontal layers instead of crossing
# the stack on M6 alone.
set processors 4
set span [expr {$width / $processors}]
set sram_width 33.25
set sram_height 46.8
set stack_gap 2.16
set stack_base [expr {$core_bottom + 30 * 0.27}]
for {set processor 0} {$processor < $processors} {incr processor} {
  set x [expr {($processor + 1) * $span - ($width - $core_right) - $sram_width}]
  set b_y $stack_base
  set a_y [expr {$stack_base + $sram_height + $stack_gap}]
  place_macro -macro_name [lindex $srams [expr {2 * $processor}]] -location [list $x $a_y] -orientation MX
  place_macro -macro_name [lindex $srams [expr {2 * $processor + 1}]] -location [list $x $b_y] -orientation R0
}

check_macros {R0 MX}

# RETURN CHAIN REGIONS
# Each processor's return-chain stage is fenced in the band just above its SRAM pair, so that the
# 512-bit chain runs west to east where every horizontal layer is free. Unfenced, the stages spread
# beside the read pins along the whole stack, and the chain crosses each stack on M6.
# The fence's edges lie on the row and site grid, or the detailed placer leaves edge cells outside.
# The fence reaches 20 um west of the stack, over the channel that the read data climb, and is
# 40 rows (10.8 um) tall, because the stage's 512 AND-OR cells have 2,048 pins. A smaller fence
# beginning at the stack's west edge brings the read data, the chain's input and its output
# together at that corner, where detailed routing cannot clear them.
set core_left [ord::dbu_to_microns [$core xMin]]
set row_height 0.27
set site_width 0.054
for {set processor 0} {$processor < $processors} {incr processor} {
  set x [expr {($processor + 1) * $span - ($width - $core_right) - $sram_width}]
  set row [expr {ceil(($stack_base - $core_bottom + 2 * $sram_height + $stack_gap + 3.0) / $row_height)}]
  set site [expr {floor(($x - 20.0 - $core_left) / $site_width)}]
  set sites [expr {int(floor(($sram_width + 20.0 - 0.5) / $site_width))}]
  set low_x [ord::microns_to_dbu [expr {$core_left + $site * $site_width}]]
  set high_x [ord::microns_to_dbu [expr {$core_left + ($site + $sites) * $site_width}]]
  set low_y [ord::microns_to_dbu [expr {$core_bottom + $row * $row_height}]]
  set high_y [ord::microns_to_dbu [expr {$core_bottom + ($row + 40) * $row_height}]]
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
