source [file join [file dirname [info script]] scan_enable_hold.tcl]

# EGRESS STALL REGISTER
# The register that samples egr_ready is moved beside the staging column, level with the pin,
# before the chains are stitched. Its only load is the counters' register in the west band, so a
# chain of registers costs the same wire wherever it sits, and global placement leaves it far west
# of the pin. A fence of its own makes global placement diverge, so it is moved here with the gate
# that drives its data input, and the detailed placer legalizes both.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set ready_box [[lindex [[$block findBTerm egr_ready] getBPins] 0] getBBox]
set ready_y [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]
set stall_x [ord::microns_to_dbu [expr {$core_right - 33.25 - 1.08 - 3.0}]]

set stall_flops {}
foreach inst [$block getInsts] {
  if {[string match egress_stall_q* [$inst getName]]} {
    lappend stall_flops $inst
  }
}
if {[llength $stall_flops] != 1} {
  error "expected one egress stall register, found [llength $stall_flops]"
}
set flop [lindex $stall_flops 0]
set moved [list $flop]

# Gates of the data input that drive nothing else go along
set nets [list [[$flop findITerm D] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || [$gate isBlock] || [[$gate getMaster] isSequential]} {
      continue
    }
    lappend moved $gate
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
set offset 0
foreach inst $moved {
  $inst setLocation [expr {$stall_x - $offset}] $ready_y
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.5]}]
  puts [format "Egress stall: %s moved to x %.2f um, y %.2f um" [$inst getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns $ready_y]]
}

# PARSER SIDEBAND REGISTERS
# The dispatcher registers the parser's sideband (source, length, meta: 52 bits) at the pins, and
# its append stage registers it again for the order tracker in the east band. Global placement puts
# the pin registers next to the append registers, and the inputs then reach them from the west
# edge through long buffer chains that miss setup. Each sideband register goes beside its pin,
# 8 um into the west band, and the register-to-register path to the append stage gets the whole
# cycle for the crossing. The detailed placer legalizes them.
set side_x [ord::microns_to_dbu 8.0]
set side_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_dispatcher\.side_(source|length|meta)} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  # Back from the data input through single-input cells to the pin: the port buffer and the
  # buffers that timing-driven global placement strings along the way east. Those that drive
  # nothing else go along, and a port buffer that also serves other loads stays.
  set along {}
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set inputs {}
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {$driver eq "" || [llength $inputs] != 1} {
      set net "NULL"
      break
    }
    set shared [expr {[llength [$net getITerms]] != 2}]
    if {!$shared} {
      lappend along $driver
    }
    set net [[lindex $inputs 0] getNet]
    # A port buffer that serves other loads too stays where it is
    if {$shared && ($net eq "NULL" || ![llength [$net getBTerms]])} {
      set net "NULL"
      break
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "sideband register [$inst getName] has no parser pin on its data input"
  }
  set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset 0
  foreach cell [concat [list $inst] $along] {
    $cell setLocation [expr {$side_x - $offset}] $pin_y
    $cell setPlacementStatus PLACED
    set offset [expr {$offset + [[$cell getMaster] getWidth]}]
  }
  incr side_moved
}
if {$side_moved != 52} {
  error "expected 52 parser sideband registers, found $side_moved"
}
puts "Parser sideband: $side_moved registers moved beside their pins at x [ord::dbu_to_microns $side_x] um"

source [file join [file dirname [info script]] placed_checks.tcl]

source [file join [file dirname [info script]] keepout_clear.tcl]
