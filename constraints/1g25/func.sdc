# Guillemot-DFU 1.25 GHz functional mode

set constraints_dir [file normalize [file join [file dirname [info script]] ..]]
set core_clk_period 800
set core_clock core_clk
set core_period $core_clk_period
source [file join $constraints_dir clocks.tcl]

# Hold the test controls off
# In functional use scan_en and test_mode are tied low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir exceptions.tcl]
