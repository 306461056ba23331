# Guillemot-DFU ports

# Drive the clock, reset and test pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk tck rst_n trst_n scan_en test_mode}]

# Start the reset pins on their own clocks
# Both resets are asynchronous. The zero delay only gives their paths a launch clock, and the bounds in exceptions.tcl replace the clock relation.
set_input_delay -clock $core_clock 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# TAP interface
# TDO is launched on the falling edge of tck and retimed outside on the next falling edge.
set tap_inputs [get_ports {tms tdi}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $tap_inputs
set_load -pin_load 10 [get_ports tdo]
set_input_delay -clock tck -max 10000 $tap_inputs
set_input_delay -clock tck -min 0 $tap_inputs
set_output_delay -clock tck -clock_fall -max 10000 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0 [get_ports tdo]

# Stream and scan interfaces
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast s_axis_tready}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_load -pin_load 10 $scan_outputs

# Time the scan pins in shift
# The tester drives and strobes them at 40% of the 10 ns period, at the pin.
if {$core_clock eq "shift_clk"} {
  set tester_delay [expr {0.4 * $core_period}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
  set_input_delay -clock shift_clk -max $tester_delay $scan_inputs
  set_input_delay -clock shift_clk -min 0 $scan_inputs
  set_output_delay -clock shift_clk -max $tester_delay $scan_outputs
  set_output_delay -clock shift_clk -min 0 $scan_outputs
}

# Time the stream pins against the mean clock arrival
# The fabric abuts and shares the balanced core clock in every mode, so its budgets count from the mean register latency: 355 ps and 400 ps in func and bist, 40% of the period in shift.
source /opt/signoff/sdc.tcl
set_load -pin_load 4 $stream_outputs
set outside [at_mean_arrival $core_clock]
if {$core_clock eq "shift_clk"} {
  set_input_delay {*}$outside -max $tester_delay $stream_inputs
  set_output_delay {*}$outside -max $tester_delay $stream_outputs
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
  set_output_delay -clock core_clk 0 $scan_outputs
  set_input_delay {*}$outside -max 355 $stream_inputs
  set_output_delay {*}$outside -max 400 $stream_outputs
}
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -min 0 $stream_outputs
