# CLOCK WIRE
# The platform estimates clock wire at about 51 ohm/um, while the tree is routed on M5 and above
# with about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts SRAM clock pins on a macro tree of their own, which it balances against the
# registers coarsely. They are taken off the clock net here and tapped from the register tree after
# it is built (cts_repair.tcl). The regfiles' read clocks are among them, because on the macro tree
# they arrive well before the registers that launch the read address and enable.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# PARTITION CLOCK PINS
# The partitions' clock pins are also taken off the net, and get a spine of their own after the
# tree is built (partition_clock_spine.tcl).
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm core_clk] eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::partition_clock_pins [list [$inst getName] core_clk [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::partition_clock_pins] partition clock pins held off the tree"

# LEGALIZATION REACH
# The stage's own legalization after the tree takes the configured reach (LEGALIZE_ARGS) when it
# has one. At the top the tree builder can put a leaf buffer and its dummy load on the die's north
# edge over the keep-out, farther from the nearest row than the default reach (DPL-0036).
if {[env_var_or_empty LEGALIZE_ARGS] ne "" && [info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    if {[llength $args] == 0} {
      set args [env_var_or_empty LEGALIZE_ARGS]
    }
    ::detailed_placement_default {*}$args
  }
}
