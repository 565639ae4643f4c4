# KEEP-OUT
# Global placement can leave a few cells over the keep-out, where no row stands. They are moved
# down to just below its lower edge, and the detailed placer legalizes them.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - [$die dx] / 5}]
set keepout_y [expr {[$die yMax] - [$die dy] / 5}]
set cleared 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "PLACED" || [$box xMax] <= $keepout_x || [$box yMax] <= $keepout_y} {
    continue
  }
  $inst setLocation [$box xMin] [expr {$keepout_y - [$box getDY] - [ord::microns_to_dbu 0.3]}]
  incr cleared
}
puts "Keep-out: $cleared cells moved below its lower edge"
