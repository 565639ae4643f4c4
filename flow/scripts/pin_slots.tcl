# Port names of a bus in bit order, or the scalar port itself.
proc bus_bits {base} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "no port named $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spreads ports evenly, in list order, over the tracks of the given layers along one die edge,
# from one coordinate to the other (microns along the edge).
proc place_edge_pins {ports edge from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set low [ord::microns_to_dbu [expr {min($from, $to)}]]
  set high [ord::microns_to_dbu [expr {max($from, $to)}]]

  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {left right}} {
      set coordinates [$grid getGridY]
    } else {
      set coordinates [$grid getGridX]
    }
    foreach coordinate $coordinates {
      if {$coordinate >= $low && $coordinate <= $high} {
        lappend slots [list $coordinate $layer_name [$layer getWidth]]
      }
    }
  }
  set slots [lsort -integer -index 0 [expr {$from <= $to ? "-increasing" : "-decreasing"}] $slots]

  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "$count ports need more than the [llength $slots] tracks on the $edge edge"
  }
  set stride [expr {double([llength $slots]) / $count}]

  set depth 0.4
  set inset [expr {$depth / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int($index * $stride)}]] coordinate layer_name width
    set along [ord::dbu_to_microns $coordinate]
    set width [ord::dbu_to_microns $width]
    switch $edge {
      left   { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $along]; set size [list $depth $width] }
      right  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $along]; set size [list $depth $width] }
      bottom { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]]; set size [list $width $depth] }
      top    { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]]; set size [list $width $depth] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location -pin_size $size
  }
}
