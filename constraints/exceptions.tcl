# Guillemot-DFU exceptions

# Take the functional core period
# The mode files of releases 1.0 and 1.1 predate the variable and leave it unset, which keeps their 889 ps bounds.
if {![info exists core_clk_period]} {
  set core_clk_period 889
}

# Bound the crossings between the core and the TAP
# Each direction passes a two-flop synchronizer or data held stable behind one, so only the wire delay is bounded, with no hold check.
# One core_clk period puts a request into one sampling cycle and keeps the qualified status far inside the two tck cycles of its qualifier.
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck] $core_clk_period
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clock] $core_clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clock]

# Bound the core reset input
# rst_n is asynchronous and enters the three-flop synchronizer, or its bypass with test_mode high. One core_clk period keeps the wire to the synchronizer short and lets every flip-flop behind the bypass see a change within one cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_clk_period
set_false_path -hold -from [get_ports rst_n]

# Bound the TAP reset input
# trst_n clears the TAP flip-flops without a synchronizer. The release is safe in any tck cycle because Test-Logic-Reset holds with TMS high, so only its spread across the TAP is bounded, to half a tck period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
set_false_path -hold -from [get_ports trst_n]

# Find the chain ends outside shift
# The chains are stitched after global placement. Until then scan_out is tied low and has no path to bound.
set stitched 0
if {$core_clock eq "core_clk"} {
  set chain_ends [get_fanin -to [get_ports scan_out*] -flat -startpoints_only]
  set stitched [expr {[llength [get_pins -quiet $chain_ends -filter is_register_clock]] > 0}]
}

# Bound the scan outputs outside shift
# Here scan_out shows the last flip-flop of each chain and nothing outside samples it, so it gets the 6 ns that shift leaves after the tester's 40%.
if {$stitched} {
  set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 6000
}

# Bound the scan inputs outside shift
# scan_in is held static in functional use and reaches only the scan input of each chain's first flop, which scan_en low deselects. The limits give it no budget outside shift, so it is bounded like scan_out, with no hold check.
if {$stitched} {
  set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 6000
  set_false_path -hold -from [get_ports scan_in*]
}
