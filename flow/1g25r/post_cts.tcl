# Restitch, recovery and repair after the tree

set ::post_cts_own_repair 1
source $::env(FLOW_SCRIPTS)/post_cts.tcl
source $::env(FLOW_SCRIPTS)/1g25r/vt_recovery.tcl

# Stitch the chains again by clock leaf
source $::env(FLOW_SCRIPTS)/1g25r/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold the spare flip-flops now that the tree and the chains are built
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Swap registers with slack on every pin to RVT, then repair setup
vt_recover_registers $::env(RVT_REGISTER_SLACK)
repair_timing_helper -setup
vt_mix "after the register swap and setup repair"

# Recover power off the critical paths, with the power corner named
# The layout tool's recovery takes itself back here when it saves no area
# (runs/020), so the scripted pass that follows does the downsizing and the
# Vt moves, and setup and electrical repair mend what it costs.
report_power -corner slow
repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(RECOVER_POWER_MARGIN) -verbose
recover_logic $::env(LOGIC_SIZE_SLACK) $::env(LOGIC_VT_SLACK) $::env(LOGIC_VT_FLAVOURS) $::env(DONT_USE_CELLS)
repair_design
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_power -corner slow
report_worst_slack -max
vt_mix "after power recovery"

# Repair hold last, since a lighter load on a QN net speeds the scan link it drives
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
vt_mix "after repair at the clock tree"
if {[clock_window_check "after repair at the clock tree"] > 0} {
  utl::error FLW 20 "more clock cells in a 10 x 10 um window than the limit"
}
