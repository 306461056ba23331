# Spare-cell trial (design review P1): one island added to a copy of release
# 1.2's routed database, one flip-flop joined to a scan chain and one left out
# of the chains with SI and SE tied low, both clocked from the leaf net of a
# neighbouring register. The copy is written as a DEF for sign-off's logic and
# constraint checks; its new nets are not routed.

source $::env(FLOW_SCRIPTS)/1g25r/spares.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x 60.0
set y 30.0

# The scan flip-flop nearest the island's place gives the clock leaf and the chain link
set nearest ""
set best 1e12
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set d [expr {abs([$box xMin] - $x * $dbu) + abs([$box yMin] - $y * $dbu)}]
  if {$d < $best} {
    set best $d
    set nearest $inst
  }
}
set leaf [[$nearest findITerm CLK] getNet]
puts "spare trial: clock leaf [$leaf getName] from [$nearest getName]"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
remove_fillers
if {$::env(TRIAL_ROUTE)} {
  global_route -start_incremental
}
set insts [spare_island trial $x $y $leaf]

# ff0 joins the chain ahead of the neighbour unless TRIAL_JOIN=0; ff1 stays out with SI and SE low
set ff0 [$block findInst ${::spare_prefix}trial_ff0]
set ff1 [$block findInst ${::spare_prefix}trial_ff1]
set lo [$block findNet ${::spare_prefix}trial_lo]
if {$::env(TRIAL_JOIN)} {
  set link [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$ff0 findITerm SI] connect $link
  set new_link [odb::dbNet_create $block ${::spare_prefix}trial_link]
  [$ff0 findITerm QN] connect $new_link
  [$nearest findITerm SI] connect $new_link
  [$ff0 findITerm SE] connect [[$nearest findITerm SE] getNet]
} else {
  [$ff0 findITerm SI] connect $lo
  [$ff0 findITerm SE] connect $lo
}
[$ff1 findITerm SI] connect $lo
[$ff1 findITerm SE] connect $lo
spare_hold $insts

global_connect
detailed_placement
check_placement
if {$::env(TRIAL_ROUTE)} {
  # The leaf net gained two clock pins, so its wire is routed again with the island's nets
  odb::dbWire_destroy [$leaf getWire]
  global_route -end_incremental
  detailed_route -output_drc $::env(TRIAL_OUT)/route_drc.rpt
  set fill {}
  foreach flavor {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill ${cell}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fill
  global_connect
}
foreach inst $insts {
  set box [$inst getBBox]
  puts [format "spare trial: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
file mkdir $::env(TRIAL_OUT)
write_def $::env(TRIAL_OUT)/6_final.def
write_verilog $::env(TRIAL_OUT)/6_final.v
puts "spare trial: [llength $insts] cells written to $::env(TRIAL_OUT)"
