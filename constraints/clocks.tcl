# Guillemot-DFU clocks

# Create the clock on clk
# The mode file names it (core_clk or shift_clk) and gives its period in ps.
create_clock -name $core_clock -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks $core_clock]
set_clock_uncertainty -hold 8 [get_clocks $core_clock]

# Create the TAP clock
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
