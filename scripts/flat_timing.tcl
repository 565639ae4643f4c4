set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
if {$parasitics ni {spef placement none}} {
  error "flat_timing: FLAT_PARASITICS is spef, placement or none, not '$parasitics'"
}

# INPUTS
# Without SPEF the check refuses, since its figures would not be the routed design's.
set inputs [list $::env(TOP_NETLIST) $::env(STORE_NETLIST) {*}$::env(FLAT_LIBERTY)]
if {$parasitics ne "none"} {
  foreach level {TOP_SPEF STORE_SPEF} {
    if {$::env($level) eq "" || ![file exists $::env($level)]} {
      error "flat_timing: no $level ('$::env($level)'). Flat timing needs both levels routed, or\
        FLAT_PARASITICS=placement for an estimate from their placed databases."
    }
  }
  lappend inputs $::env(TOP_SPEF) $::env(STORE_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "flat_timing: missing input $path"
  }
}

# MODE
# The mode's SDC files and variables are taken from its [[mode]] entry in the sign-off configuration.
set config $::env(FLAT_CONFIG)
set entry [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    modes = tomllib.load(stream).get("mode", [])
for mode in modes:
    if mode["name"] == sys.argv[2]:
        print("{" + " ".join(mode["sdc"]) + "}")
        for name, value in mode.get("vars", {}).items():
            print(name, "{" + str(value) + "}")
} $config $mode]
if {![llength $entry]} {
  error "flat_timing: $config has no mode $mode"
}
set sdc_files [lindex $entry 0]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
foreach {name value} [lrange $entry 1 end] {
  set ::env($name) $value
  set ::$name $value
}

# Runs a script in the caller's scope and returns what it printed. Unlike with_output_to_variable,
# it passes an error on, so that a failed step stops the check.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set output [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $output
    return -options $options $result
  }
  return $output
}

# LIBRARIES
suppress_msg 1212
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
# OpenSTA links a missing module as a black box, and drops a connection to a port that does not
# exist or does not match in width, with warnings only. Every link warning stops the check.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(STORE_NETLIST)
set link_messages [captured {link_design torgau_rob}]
puts -nonewline $link_messages
set link_faults [regexp -all -line {^Warning} $link_messages]
if {$link_faults} {
  error "flat_timing: $link_faults link warnings above"
}

set unmapped {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {![llength [get_lib_cells -quiet -of_objects $cell]]} {
    lappend unmapped [get_full_name $cell]
  }
}
if {[llength $unmapped]} {
  error "flat_timing: [llength $unmapped] cells have no Liberty view: [lrange $unmapped 0 9]"
}

set partitions [get_cells -filter "ref_name == context_store" *]
if {![llength $partitions]} {
  error "flat_timing: the top has no context_store instance"
}
set open_pins {}
foreach partition $partitions {
  foreach pin [get_pins [get_full_name $partition]/*] {
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      lappend open_pins [get_full_name $pin]
    }
  }
}
if {[llength $open_pins]} {
  error "flat_timing: [llength $open_pins] partition pins are not connected at the top: [lrange $open_pins 0 9]"
}

# PARASITICS
# A partition's SPEF is read once for each instance, below its path. A warning while reading
# means a name that the netlist does not have, so the SPEF is of another database.
if {$parasitics ne "none"} {
  set spef_messages [captured {
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $::env(STORE_SPEF)
    }
  }]
  set spef_faults [regexp -all -line {^(Warning|Error)} $spef_messages]
  if {$spef_faults} {
    puts [join [lrange [split $spef_messages "\n"] 0 9] "\n"]
    error "flat_timing: $spef_faults SPEF warnings, the first above"
  }
}

# CONSTRAINTS
# The SDC places its port budgets on the built tree only when told that the tree is built. A
# placed database has no tree, so estimates keep ideal clocks, as the flow does before its tree.
if {$parasitics eq "spef"} {
  set ::clock_tree_built 1
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
}

# An ICG whose ENA or SE is held at 1 passes no rising clock edge in OpenSTA, which leaves every
# register behind it untimed (in shift, all gated registers). Such a pin only holds the gate open,
# so its constant is lifted with set_logic_dc, and OpenSTA's warning for each is suppressed. The
# pins are released in one command, because each set_logic_dc propagates the constants again
# (one at a time, 178 pins took 9 minutes).
suppress_msg 1521
set released {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach enable {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$enable]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      dict set released [get_full_name $pin] $pin
    }
  }
}
if {[dict size $released]} {
  set_logic_dc [dict values $released]
}
puts "flat_timing: [dict size $released] clock gate enables held at 1 released"

# REPORT
set out $::env(FLAT_OUT)
set report $out/${mode}_${corner}.rpt
set stream [open $report w]
puts $stream "Flat timing of torgau_rob, mode $mode, corner $corner"
puts $stream "Top netlist: $::env(TOP_NETLIST)"
set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
}
puts $stream "Partition netlist: $::env(STORE_NETLIST), as [join $partition_names {, }]"
puts $stream "Constraints: $sdc_files"
switch $parasitics {
  spef {
    puts $stream "Parasitics: $::env(TOP_SPEF), and $::env(STORE_SPEF) for each partition"
    puts $stream "Clocks: propagated"
  }
  placement {
    puts $stream "ESTIMATE: parasitics estimated from placement ($::env(TOP_SPEF), $::env(STORE_SPEF)), not extracted"
    puts $stream "ESTIMATE: clocks ideal, since a placed database has no clock tree"
  }
  none {
    puts $stream "ESTIMATE: ideal wires, no parasitics"
    puts $stream "ESTIMATE: clocks ideal"
  }
}
close $stream

proc section {title} {
  set stream [open $::report a]
  puts $stream "\n[string toupper $title]\n"
  close $stream
}

section "worst setup paths"
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
section "worst hold paths"
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

# BOUNDARY CROSSINGS
# Each crossing is reported through leaf pins: the loads inside on an input's net, the loads
# outside on an output's net. A -through list of the partition's own hierarchical pins took
# minutes a report. Clock nets are left out.
proc crossing_pins {scope direction} {
  set found {}
  foreach port [get_pins -filter "direction == $direction" $scope/*] {
    set net [get_nets -quiet $scope/[get_property $port name]]
    if {![llength $net]} {
      error "flat_timing: no net inside $scope for its port [get_property $port name]"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [sta::is_clock $pin]} {
        continue
      }
      if {$direction eq "input"} {
        lappend found $pin
      } elseif {[get_property $pin direction] eq "output"} {
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
          set load [[$edges next] to_pin]
          if {![string match $scope/* [get_full_name $load]]} {
            lappend found $load
          }
        }
        $edges finish
      }
    }
  }
  return $found
}

foreach partition $partitions {
  set name [get_full_name $partition]
  foreach direction {input output} crossing {into "out of"} {
    set pins [crossing_pins $name $direction]
    foreach delay {max min} check {setup hold} {
      section "worst $check path $crossing $name"
      report_checks -through $pins -path_delay $delay -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}

# FIGURES
set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# The released gate enables are constant in silicon, so they are no unconstrained endpoints.
set unconstrained {}
foreach line [split [captured {check_setup -verbose -unconstrained_endpoints}] "\n"] {
  set name [string trim $line]
  if {[string match "  *" $line] && ![dict exists $released $name]} {
    lappend unconstrained $name
  }
}

# A driver whose net has no load, such as an unused input port, needs no parasitics and may
# have none in the SPEF. It is listed but does not fail the check.
proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  set connections [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$connections > 1}]
}

set unannotated {}
set unloaded {}
set annotation ideal
if {$parasitics ne "none"} {
  set annotation_messages [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found \d+ unannotated drivers} $annotation_messages]
      || ![regexp {Found \d+ partially unannotated drivers} $annotation_messages]} {
    error "flat_timing: report_parasitic_annotation gave no counts"
  }
  foreach line [split $annotation_messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $line]} {
      continue
    }
    if {[has_load $name]} {
      lappend unannotated $name
    } else {
      lappend unloaded $name
    }
  }
  set annotation [expr {[llength $unannotated] ? "[llength $unannotated]_missing" : "all"}]
}

section "summary"
set stream [open $report a]
puts $stream [format "setup: worst slack %.1f ps, TNS %.1f ps" $setup_slack $setup_tns]
puts $stream [format "hold: worst slack %.1f ps, TNS %.1f ps" $hold_slack $hold_tns]
puts $stream "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 49]"
puts $stream "clock gate enables released: [dict size $released]"
if {$parasitics ne "none"} {
  puts $stream "drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 49]"
  puts $stream "drivers without parasitics or loads: [llength $unloaded] [lrange $unloaded 0 49]"
}
close $stream

set figures [format "%s %s setup_slack_ps=%.1f setup_tns_ps=%.1f hold_slack_ps=%.1f hold_tns_ps=%.1f unconstrained=%d spef_annotated=%s parasitics=%s" \
  $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns [llength $unconstrained] $annotation $parasitics]
if {$parasitics ne "spef"} {
  append figures " ESTIMATE"
}
set stream [open $out/${mode}_${corner}.fig w]
puts $stream $figures
close $stream
puts "flat_timing: $figures"

# VERDICT
set failures {}
if {$setup_slack < 0} {
  lappend failures "setup"
}
if {$hold_slack < 0} {
  lappend failures "hold"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers without parasitics"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL $mode $corner: [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS $mode $corner"
