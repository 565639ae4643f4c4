set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# KEEP-OUT
# The north-east corner, a fifth of the width and of the height, holds the chip's thermal sensor
# and process monitor. Rows are cut back to its edge, and placement and every layer are blocked.
set keepout_x [expr {[$die xMax] - [$die dx] / 5}]
set keepout_y [expr {[$die yMax] - [$die dy] / 5}]
odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

puts "Keep-out: [ord::dbu_to_microns $keepout_x] [ord::dbu_to_microns $keepout_y] to the north-east corner"
