# PIN EDGE STRIPS BEFORE DETAILED PLACEMENT
# The placement blockages beside the east partitions' pin edges (torgau_rob_macros.tcl) start at
# the partition's edge and cover the end caps at the west end of the east band's rows. Global
# placement keeps cells out of them, but the detailed placer then finds those end caps off the
# rows (DPL-0004 "Placed in rows check failed", DPL-0033). Each strip is cut back here to start
# east of the end caps it covers.
set block [ord::get_db_block]
set trimmed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  # Only the narrow strips, not the keep-out
  if {[$box getDX] >= [ord::microns_to_dbu 20]} {
    continue
  }
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set new_x1 $x1
  foreach inst [$block getInsts] {
    if {![string match PHY_EDGE_ROW_* [$inst getName]]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox xMax] > $x1 && [$ibox xMin] < $x2 && [$ibox yMax] > $y1 && [$ibox yMin] < $y2} {
      set new_x1 [expr {max($new_x1, [$ibox xMax])}]
    }
  }
  if {$new_x1 == $x1} {
    continue
  }
  if {$new_x1 >= $x2} {
    error "pin edge strip at x [ord::dbu_to_microns $x1] um lies wholly over end caps"
  }
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block $new_x1 $y1 $x2 $y2
  puts "Pin edge strip: [ord::dbu_to_microns $x1] -> [ord::dbu_to_microns $new_x1] to [ord::dbu_to_microns $x2] um, clear of the end caps"
  incr trimmed
}
puts "Pin edge strips: $trimmed cut back"
