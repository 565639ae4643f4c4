# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture bist}} {
  error "torgau_rob.sdc: unknown mode $mode"
}

# The flow reads this file with no mode set. It then times the functional clocks with scan_en left
# free, so that shift paths get hold repair, and test_mode held at 0.
set test_inputs_held [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]

proc ports_matching {pattern {direction ""}} {
  if {$direction eq ""} {
    set found [get_ports -quiet $pattern]
  } else {
    set found [get_ports -quiet -filter "direction == $direction" $pattern]
  }
  if {![llength $found]} {
    error "torgau_rob.sdc: no $direction port matches $pattern"
  }
  return $found
}

# CLOCKS
# axi_clk is divided from core_clk outside the block with rising edges aligned, so crossings
# between them are timed as they stand. The tester drives both at 10 ns and in phase in shift
# and capture.
if {$mode in {shift capture}} {
  set core_period 10000
  set axi_period 10000
} else {
  set core_period 1111
  set axi_period 2222
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [ports_matching core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [ports_matching axi_clk]
create_clock -name tck -period 20000 -waveform {0 10000} [ports_matching tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODES
# Test mode is a TAP register that the SCAN_MODE instruction holds for a whole test, and it
# selects the raw resets around the synchronizers. It is static within every mode, the flow's too.
# The case is set on the register's own output, found back from the test_mode net through any
# buffers and inverters, so that every branch of a buffered net is held.
set test_net [get_nets -quiet test_mode]
if {![llength $test_net]} {
  error "torgau_rob.sdc: net test_mode not found"
}
set test_pin [get_pins -quiet -of_objects $test_net -filter "direction == output"]
set inversions 0
while {[llength $test_pin] == 1} {
  set driver [get_property [get_cells -of_objects $test_pin] ref_name]
  if {![string match {BUF*} $driver] && ![string match {INV*} $driver] && ![string match {HB*} $driver]} {
    break
  }
  if {[string match {INV*} $driver]} {
    incr inversions
  }
  set input [get_pins -of_objects [get_cells -of_objects $test_pin] -filter "direction == input"]
  set test_pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
}
if {[llength $test_pin] != 1} {
  error "torgau_rob.sdc: test_mode has no single register behind it"
}
set test_value [expr {$mode in {shift capture} ? 1 : 0}]
set_case_analysis [expr {$test_value ^ ($inversions % 2)}] $test_pin
if {$test_inputs_held} {
  # Scan enable is static within a sign-off mode, driven by the tester.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [ports_matching scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have typical views only, so their delays carry 10% each way.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVERS AND LOADS
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set tck_outside [at_mean_arrival tck]

# PARSER
set parser_inputs [ports_matching prs_* input]
set_input_delay {*}$core_outside -max 500 $parser_inputs
set_input_delay {*}$core_outside -min 0 $parser_inputs
set_output_delay {*}$core_outside -max 500 [ports_matching prs_ready]
set_output_delay {*}$core_outside -min 0 [ports_matching prs_ready]

# PROCESSORS
set processor_inputs [ports_matching proc_* input]
set processor_outputs [ports_matching proc_* output]
set_input_delay {*}$core_outside -max 445 $processor_inputs
set_input_delay {*}$core_outside -min 0 $processor_inputs
set_output_delay {*}$core_outside -max 445 $processor_outputs
set_output_delay {*}$core_outside -min 0 $processor_outputs

# EGRESS
set_input_delay {*}$core_outside -max 610 [ports_matching egr_ready]
set_input_delay {*}$core_outside -min 0 [ports_matching egr_ready]
set egress_outputs [ports_matching egr_* output]
set_output_delay {*}$core_outside -max 610 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AXI4-LITE
set axi_inputs [ports_matching s_axi_* input]
set axi_outputs [ports_matching s_axi_* output]
set_input_delay {*}$axi_outside -max 1110 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1110 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# TAP
set tap_inputs [ports_matching {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -max 10000 $tap_inputs
set_input_delay {*}$tck_outside -min 0 $tap_inputs
# TDO changes on the falling edge of tck and is sampled a full tck period later, so its 10 ns
# output delay counts against the falling edge.
set_output_delay {*}$tck_outside -clock_fall -max 10000 [ports_matching tap_tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [ports_matching tap_tdo]

# SCAN
# Scan ports take a fifth of the functional core period in every mode.
set scan_inputs [ports_matching scan_in*]
set scan_outputs [ports_matching scan_out*]
set_input_delay {*}$core_outside -max 222 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
if {$mode in {shift capture}} {
  set_output_delay {*}$core_outside -max 222 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
} else {
  # Outside shift and capture scan_out carries no data. Every chain, the partitions' too, ends in
  # a lockup latch that launches it on the falling edge, so its budget is counted against the
  # falling edge, as for tap_tdo, and repair spends nothing on a full-speed path that no one samples.
  set_output_delay {*}$core_outside -clock_fall -max 222 $scan_outputs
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

# ASYNCHRONOUS RESETS
# In func and bist each raw reset is asynchronous to every clock. It reaches its synchronizer's
# clear pins and the TAP's own clear pins, so it is bounded to one core period and has no hold
# check. The input delays only mark the ports as driven, and are given against each clock's edge
# at its port, not against the registers' mean arrival: -ignore_clock_latency leaves the reference
# pin's arrival in the input delay, so with the tree built the bound would lose the whole
# insertion delay.
set core_reset [ports_matching core_rst_n]
set axi_reset [ports_matching axi_rst_n]
set tap_reset [ports_matching trst_n]
if {$mode in {shift capture}} {
  # Test mode passes core_rst_n and axi_rst_n around their synchronizers to every register of
  # their domain and to the ready outputs and egr_valid. The tester drives them on the 10 ns test
  # clocks, so they are timed as inputs of core_clk and axi_clk with the scan inputs' budget, and
  # their hold is checked at every register.
  set_input_delay {*}$core_outside -max 222 $core_reset
  set_input_delay {*}$core_outside -min 0 $core_reset
  set_input_delay {*}$axi_outside -max 222 $axi_reset
  set_input_delay {*}$axi_outside -min 0 $axi_reset
  set synchronizer_clears [get_pins -quiet {u_core_reset.stage*/RESETN u_east_reset.stage*/RESETN u_axi_reset.stage*/RESETN}]
  if {[llength $synchronizer_clears] != 6} {
    error "torgau_rob.sdc: the reset synchronizers do not have six clear pins"
  }
  # The synchronizers' outputs are bypassed, so the cycle in which their own stages release
  # changes nothing. Removal at their clear pins is not checked, and recovery stays timed.
  # The unit bench reset_sync_tb holds rst_n to rst_n_raw whenever test_mode is set.
  set_false_path -hold -from [concat $core_reset $axi_reset] -to $synchronizer_clears
  # trst_n stays asynchronous, because asserting it clears test_mode and ends the test.
  set reset_ports $tap_reset
} else {
  set_input_delay -clock core_clk 0 $core_reset
  set_input_delay -clock axi_clk 0 $axi_reset
  set reset_ports [concat $core_reset $axi_reset $tap_reset]
}
set_input_delay -clock tck 0 $tap_reset
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# TCK CROSSINGS
# tck is asynchronous to the core clock. Every crossing ends in a two-flop synchronizer or in a
# capture qualified by one, so each is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
