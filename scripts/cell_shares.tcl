read_db $::env(SHARES_ODB)
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# LIMITS
# At most 35% SLVT cells, and hold buffers under 10% of cell area
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
set hold_limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

# Fill, taps and other physical-only cells are not logic, and macros are not standard cells.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  # The resizer names the buffers it adds for hold hold<N>
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  error "cell_shares: no standard cells in $::env(SHARES_ODB)"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
puts [format "cell_shares: %d cells, %d SLVT (%.1f%%, limit %.1f%%)" $cells $slvt $slvt_pct $slvt_limit]
puts [format "cell_shares: %d hold buffers, %.1f of %.1f um2 (%.1f%%, limit %.1f%%)" $hold_cells \
  [expr {$hold_area / $um2}] [expr {$area / $um2}] $hold_pct $hold_limit]
set failed 0
if {$slvt_pct > $slvt_limit} {
  puts "cell_shares: FAIL SLVT share"
  set failed 1
}
if {$hold_pct >= $hold_limit} {
  puts "cell_shares: FAIL hold-buffer share"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "cell_shares: PASS"
