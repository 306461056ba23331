# Guillemot-DFU functional mode

set constraints_dir [file dirname [info script]]
set core_clock core_clk
set core_period 889
source [file join $constraints_dir clocks.tcl]

# Hold the test controls off
# In functional use scan_en and test_mode are tied low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir exceptions.tcl]
