# Guillemot-DFU scan shift mode

set constraints_dir [file dirname [info script]]
set core_clock shift_clk
set core_period 10000
source [file join $constraints_dir clocks.tcl]

# Hold the test controls in shift
# test_mode opens every clock gate and bypasses the reset synchronizer, and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir exceptions.tcl]
