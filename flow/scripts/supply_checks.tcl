# SUPPLY PINS
# Every instance's supply pins must be on a net, and each grid must reach all of them.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  set supplies {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open
    } else {
      lappend supplies $type
    }
  }
  if {"POWER" ni $supplies || "GROUND" ni $supplies} {
    puts "[$inst getName] ([[$inst getMaster] getName]) has no connected power or ground pin"
    incr open
  }
}
if {$open} {
  error "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "power grid of $net is not connected"
  }
}
