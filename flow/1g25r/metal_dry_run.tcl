# Metal-only dry run on a copy of the routed recovery database
#
# The inputs of the NAND2 in two islands are moved from the island's tie net
# to existing signal nets nearby. The gate's output stays open, so the
# function does not change. Only wires change: no cell is added, removed,
# resized or moved, and the fill stays.

set platform $::env(PLATFORM_DIR)
read_db $::env(DRY_RUN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Return the output nets of the three logic cells nearest an instance
proc nearby_nets {block inst count} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$other getName]] || [regexp {^(FILLER|DECAP|TAP)} [$master getName]]} {
      continue
    }
    set other_box [$other getBBox]
    set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
    if {$distance < 10 * [$block getDbUnitsPerMicron]} {
      lappend ranked [list $other $distance]
    }
  }
  set nets {}
  foreach entry [lsort -integer -index 1 $ranked] {
    set other [lindex $entry 0]
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    if {[llength $nets] >= $count} {
      break
    }
  }
  return $nets
}

# Move each chosen gate's inputs onto existing nets
set touched {}
foreach island $::env(DRY_RUN_ISLANDS) {
  set gate [$block findInst spare_${island}_nand0]
  if {$gate eq "NULL"} {
    utl::error FLW 70 "no spare gate spare_${island}_nand0"
  }
  set nets [nearby_nets $block $gate 2]
  if {[llength $nets] < 2} {
    utl::error FLW 71 "fewer than two signal nets near spare_${island}_nand0"
  }
  # The spares and their tie nets are held dont_touch against repair, so the hold is lifted for the edit
  $gate setDoNotTouch 0
  foreach pin {A B} net $nets {
    set iterm [$gate findITerm $pin]
    set tie [$iterm getNet]
    lappend touched $tie $net
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    puts "metal dry run: spare_${island}_nand0/$pin moved to [$net getName]"
  }
  $gate setDoNotTouch 1
}

# Route the touched nets again, every cell left where it stands
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRY_RUN_RESULTS)/dry_run_route_drc.rpt -verbose 1
global_connect
write_db $::env(DRY_RUN_RESULTS)/5_route.odb
puts "metal dry run: [llength [lsort -unique $touched]] nets routed again"
