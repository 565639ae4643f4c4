source [file join [file dirname [info script]] pin_slots.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# PROCESSOR PINS
# South edge, in four spans of a quarter width each, under the processor's own SRAM column.
set processors 4
for {set processor 0} {$processor < $processors} {incr processor} {
  set ports {}
  foreach base {proc_start_valid proc_start_ready proc_req_valid proc_req_ready proc_req_write
                proc_rsp_valid proc_done_valid proc_done_ready} {
    lappend ports [lindex [bus_bits $base] $processor]
  }
  foreach {base bits} {proc_start_context 5 proc_req_context 5 proc_req_word 2 proc_done_context 5} {
    lappend ports {*}[lrange [bus_bits $base] [expr {$processor * $bits}] [expr {($processor + 1) * $bits - 1}]]
  }
  set request_data [lrange [bus_bits proc_req_data] [expr {$processor * 256}] [expr {$processor * 256 + 255}]]
  set response_data [lrange [bus_bits proc_rsp_data] [expr {$processor * 256}] [expr {$processor * 256 + 255}]]
  foreach request $request_data response $response_data {
    lappend ports $request $response
  }
  set span [expr {$width / $processors}]
  place_edge_pins $ports bottom [expr {$processor * $span + 3}] [expr {($processor + 1) * $span - 3}] {M5}
}

# DISPATCH AND RETURN BUSES
# West in, east out, in the same order and tracks so that neighbors abut across the channel,
# and within 70 um of the inner edge so that the return bus passes below the keep-out. They use
# M4 alone, because a mirrored copy can't bring both M4 and M6 pins onto the top's tracks. The
# last SRAM column stands against the east edge up to 104.9 um, and pins beside it could reach the
# band only over the SRAM on M5, which overflows. The pins keep to the top 51.66 um, whose 1,055
# M4 tracks hold the 1,047 pins.
set west {}
set east {}
foreach {input output} {dsp_in_valid dsp_out_valid dsp_in_last dsp_out_last dsp_in_proc dsp_out_proc
                        dsp_in_context dsp_out_context dsp_in_queue dsp_out_queue dsp_in_data dsp_out_data
                        ret_in_valid ret_out_valid ret_in_last ret_out_last ret_in_data ret_out_data} {
  lappend west {*}[bus_bits $input]
  lappend east {*}[bus_bits $output]
}
place_edge_pins $west left [expr {$height - 1}] [expr {$height - 51.66}] {M4}
place_edge_pins $east right [expr {$height - 1}] [expr {$height - 51.66}] {M4}

# INNER EDGE
# Completion lanes, egress requests, credits, BIST and scan face the channel. The clock and the
# egress requests enter at the middle of the edge, because each request reaches the SRAM address
# flops of all four processors in the same cycle.
# The clock pin's centre is put on the M5 track nearest the middle of the edge, because a pin even
# a few nanometres off the track leaves the top's router no access point to it (DRT-0073). The top
# places the partitions on its M5 pitch, so a pin on the partition's track is on the top's.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set clock_x [ord::microns_to_dbu [expr {$width / 2}]]
set track_x ""
foreach x [$m5_grid getGridX] {
  if {$track_x eq "" || abs($x - $clock_x) < abs($track_x - $clock_x)} {
    set track_x $x
  }
}
if {$track_x eq ""} {
  error "context_store_pins: no M5 track for core_clk"
}
place_pin -pin_name core_clk -layer M5 -location [list [ord::dbu_to_microns $track_x] [expr {$height - 0.2}]] -pin_size {0.024 0.4}
set requests {}
foreach base {erq_valid erq_proc erq_context} {
  lappend requests {*}[bus_bits $base]
}
set lanes {}
foreach base {cmp_valid cmp_context cmp_queue read_hold dsp_credit} {
  lappend lanes {*}[bus_bits $base]
}
set control {}
foreach base {core_rst_n test_mode store_id ret_east bist_start bist_done bist_fail} {
  lappend control {*}[bus_bits $base]
}
place_edge_pins $requests top [expr {$width / 2 + 1}] [expr {$width / 2 + 4}] {M5}
place_edge_pins $lanes top [expr {$width / 2 + 8}] [expr {$width - 20}] {M5}
place_edge_pins $control top 20 [expr {$width / 2 - 4}] {M5}

# Scan ports take the west end of the edge, the end nearest the top's scan ports on the west edge
# in every placement of the partition, because the top routes each of the 32 chain ends from there.
set scan {}
foreach base {scan_en scan_in scan_out} {
  lappend scan {*}[bus_bits $base]
}
place_edge_pins $scan top 3 17 {M5}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}
