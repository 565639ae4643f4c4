# CLOCK LEAF REACH
# A clock leaf that the tree builder stretches over the SRAMs drives some of its registers from far
# away, and their clock pins then see far more slew than the specification's 60 ps.
# Registers further than CLOCK_LEAF_SPLIT_UM from their leaf buffer get a buffer of their own at
# their centroid, fed from the same leaf net, one for each CLOCK_LEAF_SPLIT_UM square that holds
# such registers. The buffer is BUFx4f, whose delay about equals the long wire's that it replaces.
set block [ord::get_db_block]
set split_reach [ord::microns_to_dbu [expr {[info exists ::env(CLOCK_LEAF_SPLIT_UM)] ? $::env(CLOCK_LEAF_SPLIT_UM) : 40}]]
set split_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set split_buffers 0
set split_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] rx ry
    if {abs($rx - $dx) + abs($ry - $dy) > $split_reach} {
      dict lappend far "[expr {$rx / $split_reach}],[expr {$ry / $split_reach}]" $iterm
    }
  }
  dict for {square iterms} $far {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] rx ry
      incr sum_x $rx
      incr sum_y $ry
    }
    set buffer [odb::dbInst_create $block $split_master clock_leaf_split_[incr split_buffers]]
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set split_net [odb::dbNet_create $block [$buffer getName]_clk]
    $split_net setSigType CLOCK
    [$buffer findITerm Y] connect $split_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $split_net
      incr split_registers
    }
    puts [format "Clock leaf reach: %d registers of %s more than %.0f um from %s get %s" [llength $iterms] \
      [$net getName] [ord::dbu_to_microns $split_reach] [$driver getName] [$buffer getName]]
  }
}
puts "Clock leaf reach: $split_buffers buffers for $split_registers registers"
