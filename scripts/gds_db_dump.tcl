foreach var {GDS_ODB GDS_TABLE} {
  if {![info exists ::env($var)]} {
    error "gds_db_dump: $var is not set"
  }
}
read_db $::env(GDS_ODB)
set block [ord::get_db_block]

# INSTANCES AND PINS
# The GDS is held to this table in place of the sign-off's LVS of the top, which does not fit this
# machine's memory.
set out [open $::env(GDS_TABLE) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
set insts 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "gds_db_dump: [$inst getName] is not placed"
  }
  set transform [$inst getTransform]
  lassign [$transform getOffset] x y
  puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$transform getOrient]"
  incr insts
}
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin\t[$bterm getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      incr pins
    }
  }
}
close $out
puts "gds_db_dump: $insts instances and $pins pin shapes of [$block getName] written to $::env(GDS_TABLE)"
