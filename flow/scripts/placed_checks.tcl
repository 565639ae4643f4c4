# SCAN CHAINS
# The chains are stitched first, so that every scan input and scan output is driven when the
# timing setup is checked. A stitch that misses its targets still leaves its database behind for
# study, as a failed placement does.
if {[catch {source [file join [file dirname [info script]] scan_stitch.tcl]} message]} {
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  error $message
}
estimate_parasitics -placement

# CONSTRAINTS
# Every port must have a delay, every endpoint be timed, every register clocked and no loop left
# open.
set faults 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $error 1 end]
  if {[llength $objects]} {
    puts "[lindex $error 0]"
    foreach name [lrange $objects 0 19] {
      puts "  $name"
    }
    incr faults [llength $objects]
  }
}
puts "Timing setup: $faults faults"
if {$faults} {
  error "timing setup is incomplete"
}

# PLACED TIMING
puts "Placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > [file join $::env(REPORTS_DIR) 3_3_place_gp_setup.rpt]
