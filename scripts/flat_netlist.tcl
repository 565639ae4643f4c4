set estimate [info exists ::env(FLAT_SPEF)]
if {$estimate} {
  suppress_message STA 1212
  foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
  }
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# NETLIST
# Taps, fill and decaps have no Liberty view, so they are left out, as the flow's final netlist does.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLAT_VERILOG)
puts "flat_netlist: [$block getName] written to $::env(FLAT_VERILOG)"

# PLACEMENT PARASITICS
if {$estimate} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    error "flat_netlist: $unplaced instances of $::env(FLAT_ODB) are not placed, so there is no placement to estimate from"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  puts "flat_netlist: placement parasitics of [$block getName] written to $::env(FLAT_SPEF)"
}
