# Routing stage figures

source $::env(FLOW_SCRIPTS)/vt_mix.tcl

# Tell the stages apart by the clock net's wires, which only detailed routing makes
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] eq "NULL"} {
  vt_mix "after global route"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
} else {
  vt_mix "after detailed route"
}
