# ROWS UNDER MACROS
# The tapcell stage left two rows of the top (152 and 355) whole across the staging column, with
# their east end caps inside the SRAMs, and the detailed placer's check stopped on the overlap
# (DPL-0033). Each row that a macro or partition crosses, halo included, is cut around it here,
# the end caps inside a macro go, and each new row end gets an end cap like the rest of its row.
set block [ord::get_db_block]
# The floorplan's MACRO_ROWS_HALO_X, which the flow no longer exports at placement
set halo_x [ord::microns_to_dbu [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 1.08}]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# End caps inside a macro
set caps_removed 0
foreach inst [$block getInsts] {
  if {![string match PHY_EDGE_ROW_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr caps_removed
      break
    }
  }
}

# Rows cut around the macros that cross them
set cap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set rows_cut 0
set caps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend spans [list [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}]]
    }
  }
  if {![llength $spans]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set name [$row getName]
  set y [$box yMin]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set next {}
    foreach piece $free {
      lassign $piece a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend next $piece
        continue
      }
      if {$x0 > $a} {
        lappend next [list $a $x0]
      }
      if {$x1 < $b} {
        lappend next [list $x1 $b]
      }
    }
    set free $next
  }
  set origin_x [$box xMin]
  odb::dbRow_destroy $row
  incr rows_cut
  set part 0
  foreach piece $free {
    lassign $piece a b
    # Whole sites on the row's own grid
    set a [expr {$origin_x + (($a - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set count [expr {($b - $a) / $site_width}]
    if {$count < 4} {
      continue
    }
    odb::dbRow_create $block ${name}_cut_[incr part] $site $a $y $orient HORIZONTAL $count $site_width
    set end [expr {$a + $count * $site_width}]
    # An end cap at each new end, on the row's orientation
    foreach {cap_x side} [list $a Left [expr {$end - [$cap_master getWidth]}] Right] {
      set taken 0
      foreach inst [$block getInsts] {
        if {![string match PHY_EDGE_ROW_* [$inst getName]]} {
          continue
        }
        set ibox [$inst getBBox]
        if {[$ibox yMin] == $y && [$ibox xMin] < $cap_x + [$cap_master getWidth] && [$ibox xMax] > $cap_x} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      set cap [odb::dbInst_create $block $cap_master PHY_EDGE_ROW_${name}_cut_${part}_$side]
      $cap setOrient $orient
      $cap setLocation $cap_x $y
      $cap setPlacementStatus LOCKED
      incr caps_added
    }
  }
}
global_connect
puts "Rows under macros: $rows_cut rows cut, $caps_removed end caps removed, $caps_added added"
