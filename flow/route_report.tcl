# Routing stage figures

source $::env(FLOW_SCRIPTS)/vt_mix.tcl
source $::env(FLOW_SCRIPTS)/clock_window.tcl

# Tell the stages apart by the clock net's wires, which only detailed routing makes
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] eq "NULL"} {
  vt_mix "after global route"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  set stage "after global route"
} else {
  vt_mix "after detailed route"
  set stage "after detailed route"
}

# Stop the stage if repair moved a clock cell off its lattice site
if {[clock_window_check $stage] > 0} {
  utl::error FLW 21 "more clock cells in a 10 x 10 um window than the limit $stage"
}
