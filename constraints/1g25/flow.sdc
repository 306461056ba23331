# Guillemot-DFU 1.25 GHz layout constraints

# The synthesis and layout tools read this file from copies, so it sources nothing of the project's own.
set core_clk_period 800

# Core clock
create_clock -name core_clk -period $core_clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Derate cells and nets for OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAM derate
# The fakeregfile_128x64 view is typical only, so its early arcs get 10% instead of 5%.
# Its late arcs get 40%, because the kit's flip-flops are 1.4 times slower at SS than at TT, which times the 218 ps clock-to-output at 305 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.40 [get_lib_cells */fakeregfile_128x64]

# Drive the clock, reset and test pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk tck rst_n trst_n scan_en test_mode scan_in*}]

# Start the reset and test pins on a clock
# They are asynchronous or static. The zero delay only gives their paths a launch clock, and the bounds below replace the clock relation.
set_input_delay -clock core_clk 0 [get_ports {rst_n scan_en test_mode}]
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

# Scan interface
# scan_en and test_mode stay free here, so the shift paths are timed on core_clk and get hold repair. The pins keep a zero delay at the pin, which gives the same hold check as shift.
set_load -pin_load 10 [get_ports scan_out*]
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0 [get_ports scan_out*]

# Stream interface
# The fabric abuts and shares the balanced core clock, so its 355 ps and 400 ps count from the mean register latency.
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_load -pin_load 4 $stream_outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 355 $stream_inputs

# Take the stream inputs 10 ps early for hold
# At FF sign-off's extraction gave the ingress input paths up to 13.4 ps less
# hold slack than the layout's timing did, which left two of them short.
set_input_delay {*}$outside -min -10 $stream_inputs
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Bound the crossings between the core and the TAP
# Each direction passes a two-flop synchronizer or data held stable behind one, so only the wire delay is bounded, with no hold check.
# One core_clk period puts a request into one sampling cycle and keeps the qualified status far inside the two tck cycles of its qualifier.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_clk_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# Bound the core reset input
# rst_n is asynchronous and enters the three-flop synchronizer, or its bypass with test_mode high. One core_clk period keeps the wire to the synchronizer short and lets every flip-flop behind the bypass see a change within one cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_clk_period
set_false_path -hold -from [get_ports rst_n]

# Bound the TAP reset input
# trst_n clears the TAP flip-flops without a synchronizer. The release is safe in any tck cycle because Test-Logic-Reset holds with TMS high, so only its spread across the TAP is bounded, to half a tck period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
set_false_path -hold -from [get_ports trst_n]

# Bound the test controls
# scan_en and test_mode change only between shift and capture, at tester speed. They get the 6 ns that a 10 ns shift cycle leaves after the tester's 40%, and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] 6000
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Bound the scan pins at shift speed
# The chain ends are timed here on core_clk only to get hold repair. Their setup gets the same 6 ns as in shift, not a core cycle.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 6000
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 6000
