# fac_slice timing constraints

# Sign-off reads this file once for each mode with SIGNOFF_MODE set (func,
# bist, shift, capture). The flow reads it without, and then leaves test_mode
# and scan_enable free, so that one netlist is repaired for the functional
# and the shift paths alike.
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if { $mode ni {flow func bist shift capture} } {
  error "fac_slice.sdc: unknown mode $mode"
}
set scan_modes [expr { $mode in {shift capture} }]

source /opt/signoff/sdc.tcl

# Find a pin of the clock control block, wherever the top puts it
proc clock_ctrl_pin { path } {
  set pins [get_pins -hierarchical */$path]
  if { [llength $pins] != 1 } {
    error "fac_slice.sdc: [llength $pins] pins match */$path"
  }
  return $pins
}

# Ports by interface
set lane_inputs [get_ports {lane0_valid lane0_data[*] lane1_valid lane1_data[*]}]
set lane_outputs [get_ports {lane0_ready lane1_ready}]
set live_inputs [get_ports live_ready]
set live_outputs [get_ports {live_valid live_data[*]}]
set bulk_inputs [get_ports {bulk_in_valid bulk_in_data[*] bulk_out_ready}]
set bulk_outputs [get_ports {bulk_in_ready bulk_out_valid bulk_out_data[*]}]
set record_inputs [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_last rec_data[*]}]
set bist_outputs [get_ports {bist_done bist_fail}]
set functional_inputs [concat $lane_inputs $live_inputs $bulk_inputs $record_inputs]
set functional_outputs [concat $lane_outputs $live_outputs $bulk_outputs $record_outputs $bist_outputs]

# Chains 0 to 7 start and end in group 0 (rising edge of scan_clk), chains 8
# to 15 in group 2 (falling edge)
set rising_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set rising_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set falling_scan_inputs [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set falling_scan_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]

# Scan clock
if { $mode in {flow shift capture} } {
  create_clock -name scan_clk -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk]
}

# Group clocks of the scan modes, on the group roots. Groups 2 and 3 run on
# the falling edge of scan_clk, so their clocks are inverted copies. Groups 1
# and 3 take the stagger delay in shift through their bypass muxes, and the
# clock propagation counts it.
if { $scan_modes } {
  create_generated_clock -name scan_g0 -source [get_ports scan_clk] -divide_by 1 \
    [clock_ctrl_pin u_root0/u_cell/X]
  create_generated_clock -name scan_g1 -source [get_ports scan_clk] -divide_by 1 \
    [clock_ctrl_pin u_root1/u_cell/X]
  create_generated_clock -name scan_g2 -source [get_ports scan_clk] -divide_by 1 -invert \
    [clock_ctrl_pin u_root2/u_cell/X]
  create_generated_clock -name scan_g3 -source [get_ports scan_clk] -divide_by 1 -invert \
    [clock_ctrl_pin u_root3/u_cell/X]
}

# The group roots select between clk and the scan clocks on test_mode, so the
# two never clock a register at the same time.
if { $mode == "flow" } {
  set_clock_groups -logically_exclusive -group clk -group scan_clk
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins. test_mode, scan_enable and bist_mode are static in each mode and
# change only while rst_n is low.
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 1 [get_ports bist_mode]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_enable]
    set_case_analysis 0 [get_ports bist_mode]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports bist_mode]
  }
}

# In the functional modes scan_clk reaches only the select latches and the
# scan inputs of the group muxes, which test_mode deselects, so it clocks
# nothing. Hold it, whether the pin toggles or not.
if { $mode in {func bist} } {
  set_case_analysis 0 [get_ports scan_clk]
}

# The delay bypass selects of groups 1 and 3 come from latches that hold
# scan_enable, which case analysis does not pass. Shift takes the delayed
# clock (select 1) and capture the undelayed one (select 0).
if { $mode == "shift" } {
  set_case_analysis 1 [clock_ctrl_pin u_select_latch1/Q]
  set_case_analysis 1 [clock_ctrl_pin u_select_latch3/Q]
}
if { $mode == "capture" } {
  set_case_analysis 0 [clock_ctrl_pin u_select_latch1/Q]
  set_case_analysis 0 [clock_ctrl_pin u_select_latch3/Q]
}

# The flow times the undelayed groups, as capture does. With the selects
# free, a propagated clock would reach groups 1 and 3 late by the whole step
# D, and hold repair would pad every path between groups by that much. The
# delayed shift edges are timed at sign-off.
if { $mode == "flow" } {
  set_case_analysis 0 [clock_ctrl_pin u_select_latch1/Q]
  set_case_analysis 0 [clock_ctrl_pin u_select_latch3/Q]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Functional ports against the mean clock arrival
if { !$scan_modes } {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 3.3 $lane_inputs
  set_input_delay {*}$outside -min 0.0 $lane_inputs
  set_output_delay {*}$outside -max 3.3 $lane_outputs
  set_output_delay {*}$outside -min 0.0 $lane_outputs
  set_input_delay {*}$outside -max 3.75 $live_inputs
  set_input_delay {*}$outside -min 0.0 $live_inputs
  set_output_delay {*}$outside -max 3.75 $live_outputs
  set_output_delay {*}$outside -min 0.0 $live_outputs
  set_input_delay {*}$outside -max 4.5 $bulk_inputs
  set_input_delay {*}$outside -min 0.0 $bulk_inputs
  set_output_delay {*}$outside -max 4.5 $bulk_outputs
  set_output_delay {*}$outside -min 0.0 $bulk_outputs
  set_input_delay {*}$outside -max 4.2 $record_inputs
  set_input_delay {*}$outside -min 0.0 $record_inputs
  set_output_delay {*}$outside -max 4.2 $record_outputs
  set_output_delay {*}$outside -min 0.0 $record_outputs

  # bist_done and bist_fail are levels that the tester reads once bist_done
  # has risen. They are allowed 1 ns outside, as every port without a budget.
  set_output_delay {*}$outside -max 1.0 $bist_outputs
  set_output_delay {*}$outside -min 0.0 $bist_outputs
}

# Scan ports carry no test data in the functional modes. They are allowed
# 1 ns outside, so that every port keeps a bound.
if { $mode in {func bist} } {
  set_input_delay {*}$outside -max 1.0 [get_ports scan_in[*]]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
  set_output_delay {*}$outside -max 1.0 [get_ports scan_out[*]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
}

# Scan ports against the undelayed edge that clocks the ends of their chains
if { $scan_modes } {
  set rising [at_mean_arrival scan_g0]
  set falling [at_mean_arrival scan_g2]
  set_input_delay {*}$rising -max 12.0 $rising_scan_inputs
  set_input_delay {*}$rising -min 0.0 $rising_scan_inputs
  set_output_delay {*}$rising -max 12.0 $rising_scan_outputs
  set_output_delay {*}$rising -min 0.0 $rising_scan_outputs
  set_input_delay {*}$falling -max 12.0 $falling_scan_inputs
  set_input_delay {*}$falling -min 0.0 $falling_scan_inputs
  set_output_delay {*}$falling -max 12.0 $falling_scan_outputs
  set_output_delay {*}$falling -min 0.0 $falling_scan_outputs

  # The functional ports carry no test data in the scan modes, and the chip
  # may drive the inputs freely. They are allowed 1 ns outside, as every port
  # without a budget.
  set_input_delay {*}$rising -max 1.0 $functional_inputs
  set_input_delay {*}$rising -min 0.0 $functional_inputs
  set_output_delay {*}$rising -max 1.0 $functional_outputs
  set_output_delay {*}$rising -min 0.0 $functional_outputs
}

# The flow has no group clocks, so it takes the scan ports on the two edges
# of scan_clk. It times scan_enable as the tester drives it, from 22.0 ns
# after the rising edge of scan_clk until 1 ns before the next, and the pin
# must reach every scan flop before that edge. Sign-off holds scan_enable by
# case analysis, and scripts/check_scan_enable.tcl times the window with the
# delayed group edges.
# The flow bypasses the step D, so the group 3 edge comes D early here. The
# earliest change is therefore given as 2.0 ns after the falling edge instead
# of the pin's 9.5 ns, which is 9.5 ns less D (7.1 ns at the slow corner in
# run r14) less 0.4 ns of margin. The latest change stays at 11.5 ns.
if { $mode == "flow" } {
  set_input_delay -clock scan_clk -max 12.0 $rising_scan_inputs
  set_input_delay -clock scan_clk -min 0.0 $rising_scan_inputs
  set_output_delay -clock scan_clk -max 12.0 $rising_scan_outputs
  set_output_delay -clock scan_clk -min 0.0 $rising_scan_outputs
  set_input_delay -clock scan_clk -clock_fall -max 12.0 $falling_scan_inputs
  set_input_delay -clock scan_clk -clock_fall -min 0.0 $falling_scan_inputs
  set_output_delay -clock scan_clk -clock_fall -max 12.0 $falling_scan_outputs
  set_output_delay -clock scan_clk -clock_fall -min 0.0 $falling_scan_outputs
  set_input_delay -clock scan_clk -clock_fall -max 11.5 [get_ports scan_enable]
  set_input_delay -clock scan_clk -clock_fall -min 2.0 [get_ports scan_enable]
  # The select latch gates come through D, so the early change above does not
  # apply to them, and hold repair would put delay cells before them. Their
  # hold against the pin's 9.5 ns is timed with the real D at both corners by
  # scripts/check_scan_enable.tcl.
  set_false_path -hold -from [get_ports scan_enable] -to [get_pins u_clock_ctrl/u_select_latch*/D]
}

# Scan flop inputs that the mode does not capture
# The kit's Liberty times D and SCD of a scan flop whatever SCE holds. In
# shift, scan_enable is 1 by case analysis and every scan flop takes SCD, so
# its D is not captured, and the paths into D between the staggered groups
# would otherwise show hold misses of up to the step D. In the other modes
# scan_enable is 0 and every scan flop takes D, so its SCD is not captured.
# The shift simulation clocks the chains through shift, capture and shift
# with delays at both corners.
if { $mode in {func bist shift capture} } {
  set unused_pin [expr { $mode == "shift" ? "D" : "SCD" }]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == $unused_pin"]
}

# Clock gate enables in shift
# The kit's clock gate latches GATE or SCE, and its Liberty times GATE
# whatever SCE holds. The logic gates take test_mode on SCE, which is 1 in
# shift, so they pass every edge. The memory port gates take 0 on SCE and
# have GATE held at 0 in the scan modes. GATE is therefore not captured, and
# the paths into it between the staggered groups would show misses of up to
# the step D. scripts/check_scan_enable.tcl fails unless every gate has SCE
# at 1 or GATE at 0 in this mode.
if { $mode == "shift" } {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
  set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]
}

# Reset
# rst_n is asynchronous. It is bounded to one core clock period from the pin
# and has no hold check, because its release is taken through reset_sync in
# the functional modes, and the tester holds it high while scan_clk runs in
# the scan modes.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
