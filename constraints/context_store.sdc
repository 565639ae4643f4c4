# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture bist}} {
  error "context_store.sdc: unknown mode $mode"
}

# The flow reads this file with no mode set. It then times the functional clock with scan_en left
# free, so that shift paths get hold repair, and test_mode held at 0.
set test_inputs_held [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]

proc ports_matching {pattern} {
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    error "context_store.sdc: no port matches $pattern"
  }
  return $found
}

# CORE CLOCK
if {$mode in {shift capture}} {
  set core_period 10000
} else {
  set core_period 1111
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [ports_matching core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST MODES
# Test mode passes the raw reset around the reset synchronizer in shift and capture. It comes from
# the TAP and is static within every mode, the flow's too.
set_case_analysis [expr {$mode in {shift capture} ? 1 : 0}] [ports_matching test_mode]
if {$test_inputs_held} {
  # Scan enable is static within a sign-off mode, driven by the tester.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [ports_matching scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# Timing views are written without drivers, because a driving cell on the clock port would be
# counted into every arc of the model.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# PROCESSOR PORTS
# Top budget of 445 ps plus 25 ps for the top's port buffer and edge wiring. Every processor input
# passes that buffer, which takes at least 13 ps at the fast corner, so 12 ps is the least delay.
set processor_inputs [ports_matching {proc_start_ready* proc_req_valid* proc_req_write* proc_req_context* proc_req_word* proc_req_data* proc_done_valid* proc_done_context*}]
set processor_outputs [ports_matching {proc_start_valid* proc_start_context* proc_req_ready* proc_rsp_valid* proc_rsp_data* proc_done_ready*}]
set_input_delay {*}$core_outside -max 470 $processor_inputs
set_input_delay {*}$core_outside -min 12 $processor_inputs
set_output_delay {*}$core_outside -max 470 $processor_outputs
set_output_delay {*}$core_outside -min 0 $processor_outputs

# DISPATCH AND RETURN BUSES
# Register to register between neighbors: 500 ps on each side and 110 ps in the channel. Each input
# comes from a register, whose clock-to-output is at least 24 ps at the fast corner.
set bus_inputs [ports_matching {dsp_in_* ret_in_* bist_start}]
set bus_outputs [ports_matching {dsp_out_* ret_out_*}]
set_input_delay {*}$core_outside -max 610 $bus_inputs
set_input_delay {*}$core_outside -min 20 $bus_inputs
set_output_delay {*}$core_outside -max 610 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# TIE-OFFS
# Store number and row position are tied at the top and never change, so they are bounded like
# asynchronous inputs, with no hold check, rather than timed against the clock.
set tie_inputs [ports_matching {store_id* ret_east}]
set_input_delay {*}$core_outside 0 $tie_inputs
set_max_delay 1111 -ignore_clock_latency -from $tie_inputs
set_false_path -hold -from $tie_inputs

# COMPLETION, CREDIT AND HOLD LANES
# These registers feed the order tracker and dispatcher across the block, so the top takes 750 ps.
set lane_outputs [ports_matching {cmp_* dsp_credit read_hold* bist_done bist_fail*}]
set_output_delay {*}$core_outside -max 780 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# EGRESS REQUEST
# The grant register sits in the east band, up to 450 um away, and the request passes the
# priority select before the SRAM address flops.
set request_inputs [ports_matching {erq_*}]
set_input_delay {*}$core_outside -max 555 $request_inputs
set_input_delay {*}$core_outside -min 20 $request_inputs

# SCAN
set scan_inputs [ports_matching {scan_in*}]
set scan_outputs [ports_matching {scan_out*}]
set_input_delay {*}$core_outside -max 610 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
if {$mode in {shift capture}} {
  set_output_delay {*}$core_outside -max 610 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
} else {
  # Outside shift and capture scan_out carries no data. The lockup latch that ends each chain
  # launches it on the falling edge, so its budget is counted against the falling edge, as for
  # tap_tdo at the top, and repair spends nothing on a full-speed path that no one samples.
  set_output_delay {*}$core_outside -clock_fall -max 610 $scan_outputs
  set_output_delay {*}$core_outside -clock_fall -min 0 $scan_outputs
}
if {!$test_inputs_held} {
  # Scan enable changes only between shift and capture at 100 MHz. The flow times it against
  # core_clk from the edge itself so that its tree is buffered and its hold is repaired.
  set_input_delay {*}$core_outside 0 [ports_matching scan_en]
  # Scan enable also holds each chain's output low outside shift. Sign-off holds it constant in
  # every mode, where this path does not exist, so the flow does not time scan_en to scan_out.
  set_false_path -from [ports_matching scan_en] -to $scan_outputs
}

# ASYNCHRONOUS INPUTS
# In func and bist the raw reset is asynchronous to core_clk and reaches only the synchronizer's
# clear pins, so it is bounded to one period and has no hold check. Its input delay only marks the
# port as driven, and is given against the clock's edge at the port, not against the registers'
# mean arrival: -ignore_clock_latency leaves the reference pin's arrival in the input delay, so
# with the tree built the bound would lose the whole insertion delay.
set reset_port [ports_matching core_rst_n]
if {$mode in {shift capture}} {
  # Test mode passes the raw reset around the synchronizer to every register and to the ready
  # and start outputs. The tester drives it on the 10 ns test clock, so it is timed against
  # core_clk with its hold checked. The top gives it 222 ps at its port and takes up to 332 ps
  # more to the east stores at SS, so the bus inputs' 610 ps covers it. It passes the top's port
  # buffer, so it has the processor inputs' least delay of 12 ps.
  set_input_delay {*}$core_outside -max 610 $reset_port
  set_input_delay {*}$core_outside -min 12 $reset_port
  set synchronizer_clears [get_pins -quiet {u_reset.stage*/RESETN}]
  if {[llength $synchronizer_clears] != 2} {
    error "context_store.sdc: the reset synchronizer does not have two clear pins"
  }
  # The synchronizer's output is bypassed, so the cycle in which its own stages release changes
  # nothing. Removal at its clear pins is not checked, and recovery stays timed.
  # The unit bench reset_sync_tb holds rst_n to rst_n_raw whenever test_mode is set.
  set_false_path -hold -from $reset_port -to $synchronizer_clears
} else {
  set_input_delay -clock core_clk 0 $reset_port
  set_max_delay 1111 -ignore_clock_latency -from $reset_port
  set_false_path -hold -from $reset_port
}
