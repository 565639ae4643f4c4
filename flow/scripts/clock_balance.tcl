# CLOCK BALANCE
# axi_clk is divided from core_clk outside the block with its rising edges aligned, and paths
# between the two are timed as they stand. The tree builder builds each clock's tree on its own,
# and at the top core_clk is balanced against the partitions' own trees, so axi_clk reaches its
# registers far sooner and hold between the domains fails. Each clock named in CLOCK_BALANCE gets
# a chain of delay cells at its root, as long as brings the median of its registers' clock
# arrival to that of CLOCK_REFERENCE.
set block [ord::get_db_block]
set reference [expr {[info exists ::env(CLOCK_REFERENCE)] ? $::env(CLOCK_REFERENCE) : "core_clk"}]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$delay_master eq "NULL"} {
  error "clock balance: no HB4xp67_ASAP7_75t_L"
}

proc balance_median {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock balance: no register clock arrival for $clock"
  }
  lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]
}

proc balance_insert {block master port_net name x y} {
  set chain_net [odb::dbNet_create $block ${name}_out]
  $chain_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $chain_net
    }
  }
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $port_net
  [$cell findITerm Y] connect $chain_net
}

foreach clock [expr {[info exists ::env(CLOCK_BALANCE)] ? $::env(CLOCK_BALANCE) : {}}] {
  estimate_parasitics -placement
  set target [balance_median $reference]
  set start [balance_median $clock]
  set port_net [$block findNet $clock]
  if {$port_net eq "NULL"} {
    error "clock balance: no net $clock at the port"
  }
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {[$box xMax] + [ord::microns_to_dbu 3]}]
  set y [$box yMin]
  set count 0
  set now $start
  # One cell at a time to learn its delay, then the rest at once, then one at a time to the end
  while {$now < $target - 15 && $count < 80} {
    set before $now
    balance_insert $block $delay_master $port_net clock_balance_${clock}_[incr count] $x $y
    estimate_parasitics -placement
    set now [balance_median $clock]
    set step [expr {$now - $before}]
    if {$step <= 1} {
      error "clock balance: a delay cell on $clock added [format %.1f $step] ps"
    }
    set more [expr {int(($target - 15 - $now) / $step) - 1}]
    for {set i 0} {$i < $more && $count < 80} {incr i} {
      balance_insert $block $delay_master $port_net clock_balance_${clock}_[incr count] $x $y
    }
    if {$more > 0} {
      estimate_parasitics -placement
      set now [balance_median $clock]
    }
  }
  puts [format "Clock balance: %s median %.1f -> %.1f ps with %d delay cells, %s median %.1f ps" \
    $clock $start $now $count $reference $target]
}
