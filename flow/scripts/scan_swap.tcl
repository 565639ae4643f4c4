set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan_en has no net to drive the scan enables"
}
set scan_net [$scan_port getNet]

# SWAP
# ASAP7 has no scan flop with Q, so every DFFHQN of any size becomes the SDFHx1 of its own
# threshold voltage. The master can't be swapped in place because SDFH has two more pins, so each
# flop is rebuilt under its own name. Scan inputs stay open until the chains are stitched.
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master_name -> flavor]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no SDFHx1 master for flavor $flavor"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

# REPORT
set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "Scan swap: $swapped flops to SDFHx1, $kept excluded, [expr {$remaining - $kept}] left over"
if {$remaining != $kept} {
  error "flops left without a scan twin"
}
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]
puts "Scan chains: $chains of [expr {($swapped + $chains - 1) / $chains}] flops at most"
