# CONSTRAINTS
# Every port must have a delay, every endpoint be timed, every register clocked and no loop left
# open. Open scan inputs, and scan outputs that no chain drives yet, are counted apart, because the
# chains are stitched after placement.
set faults 0
set open_scan_inputs 0
set open_scan_outputs 0
set block [ord::get_db_block]
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $error 1 end]
  if {[string match "*unconstrained endpoint*" [lindex $error 0]]} {
    set objects [lmap name $objects {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [$pin port_name] eq "SI" && [$pin net] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
      if {$pin ne "NULL" && [$pin is_top_level_port] && [string match scan_out* $name]} {
        incr open_scan_outputs
        continue
      }
      set name
    }]
  }
  if {[llength $objects]} {
    puts "[lindex $error 0]"
    foreach name [lrange $objects 0 19] {
      puts "  $name"
    }
    incr faults [llength $objects]
  }
}
puts "Timing setup: $faults faults, $open_scan_inputs open scan inputs and $open_scan_outputs scan outputs left for stitching"
if {$faults} {
  error "timing setup is incomplete"
}

# PLACED TIMING
puts "Placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > [file join $::env(REPORTS_DIR) 3_3_place_gp_setup.rpt]
