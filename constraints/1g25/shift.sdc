# Guillemot-DFU 1.25 GHz scan shift mode

set constraints_dir [file normalize [file join [file dirname [info script]] ..]]
set core_clk_period 800
set core_clock shift_clk
set core_period 10000
source [file join $constraints_dir clocks.tcl]

# Hold the test controls in shift
# scan_en opens every clock gate and selects the scan inputs, and test_mode bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir exceptions.tcl]
