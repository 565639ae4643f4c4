source [file join [file dirname [info script]] macro_checks.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc instances_of {master_name count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count instances of $master_name, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# PARTITION ARRAY
# Two rows of two with a 12 um channel between them and between the columns. The north row is
# mirrored so that its processor pins face the north edge and its inner edge faces the channel.
# Origins are set exactly so that every partition pin lands on a top track: x on the M5 pitch,
# y on the M4 pitch for the south row, and for the mirrored north row where its pins, mirrored
# about the partition's height, meet the same tracks. With the north row half an M4 pitch off,
# every M4 pin of the mirrored copies lies between tracks (DRT-0418), and some have no access
# point at all (DRT-0073).
set stores [instances_of context_store 4]
set store_master [[$block findInst [lindex $stores 0]] getMaster]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
set pitch 0.048
set west_band 24.0
set channel 12.0
set south_y [expr {round(($die_height - 2 * $store_height - $channel) / 2 / $pitch) * $pitch}]
set m4_offset [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 0]
set pitch_dbu [ord::microns_to_dbu $pitch]
set south_dbu [ord::microns_to_dbu $south_y]
set height_dbu [$store_master getHeight]
set mirrored [expr {(2 * $m4_offset - $height_dbu - $south_dbu) % $pitch_dbu}]
set north_dbu [expr {$south_dbu + $height_dbu + [ord::microns_to_dbu $channel]}]
set north_dbu [expr {$north_dbu - ($north_dbu - $mirrored) % $pitch_dbu}]
set north_y [ord::dbu_to_microns $north_dbu]
set east_x [expr {round(($west_band + $store_width + $channel) / $pitch - 0.5) * $pitch}]
place_macro -macro_name [lindex $stores 0] -location [list $west_band $north_y] -orientation MX -exact
place_macro -macro_name [lindex $stores 1] -location [list $east_x $north_y] -orientation MX -exact
place_macro -macro_name [lindex $stores 2] -location [list $west_band $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $stores 3] -location [list $east_x $south_y] -orientation R0 -exact

# EAST BAND
# Staging SRAMs stack against the east edge with their pins facing west into the egress logic.
# The link regfiles sit in a row along the south edge, each with a 10 um gap of tracker logic on
# its pin side, clear of the return buses that enter higher up.
set east_band [expr {$die_width - $die_width / 5}]
set sram_width 33.25
set sram_height 46.8
set regfile_width 8.36
set regfile_height 33.6
set staging_x [expr {$core_right - $sram_width}]
set staging_y [expr {$core_bottom + $regfile_height + 4}]
foreach sram [instances_of fakeram7_64x256 4] {
  place_macro -macro_name $sram -location [list $staging_x $staging_y] -orientation R0
  set staging_y [expr {$staging_y + $sram_height + 2.16}]
}
set regfile_x [expr {$east_band + 10}]
foreach regfile [instances_of fakeregfile_128x64 4] {
  place_macro -macro_name $regfile -location [list $regfile_x $core_bottom] -orientation R0
  set regfile_x [expr {$regfile_x + $regfile_width + 10}]
}

# PIN EDGE STRIPS
# The east partitions' east edges carry their return and read-data pins into the east band. With
# the band's cells against those edges behind the rows' halo of 1.08 um, the router's violations
# gather beside them. A placement blockage 4.32 um wide beyond the halo, as high as each
# partition, leaves the router room to reach the pins. Routing layers stay free.
set strip_halo [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 1.08}]
set strip_width 4.32
foreach store [list [lindex $stores 1] [lindex $stores 3]] {
  set box [[$block findInst $store] getBBox]
  set x1 [$box xMax]
  set x2 [expr {$x1 + [ord::microns_to_dbu [expr {$strip_halo + $strip_width}]]}]
  odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]
  puts "Pin edge strip: [ord::dbu_to_microns $x1] to [ord::dbu_to_microns $x2] um beside $store"
}

check_macros {R0 MX}
