# SRAM clocks, port budgets and repair after the tree

source $::env(FLOW_SCRIPTS)/vt_mix.tcl
source $::env(FLOW_SCRIPTS)/clock_window.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Return the late arrival of core_clk at a pin at the slow corner, in ps
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Find the mean register arrival, the aim of the SRAM clocks less their lead
set ::clock_tree_built 1
set register_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set arrivals {}
foreach pin $register_pins {
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_lead 30.0
puts [format "post cts: mean register clock arrival %.1f ps over %d registers, %.1f to %.1f ps" $mean [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Give each SRAM a buffer of its own beside its clock pins
# Each clock pin loads 25 fF, so the two on a tree net would slow every register behind it.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_names [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 0}]]
set sram_buffers {}
foreach sram_name $sram_names {
  set sram [$block findInst $sram_name]
  set sram_box [$sram getBBox]
  set pin_box [[$sram findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set outside [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? [$sram_box xMin] - round(3.0 * $dbu) : [$sram_box xMax] + round(2.0 * $dbu)}]
  set buffer [odb::dbInst_create $block $sram_buffer_master ${sram_name}_clock_buffer]
  lassign [clock_site_near $outside $pin_y] left bottom orient centre
  clock_place $buffer $centre $bottom $orient
  set sram_net [odb::dbNet_create $block ${sram_name}_clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach pin {wclk rclk} {
    [$sram findITerm $pin] connect $sram_net
  }
  lappend sram_buffers $buffer
}
detailed_placement
estimate_parasitics -placement

# Feed each SRAM buffer from the tree net that brings its clock pins closest to 30 ps ahead of the registers
# The buffer and its branch come after the net's own wire, so the nets that serve lie a level or two above the leaves.
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $sram_buffers $inst] < 0} {
      set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if {$arrival ne ""} {
        lappend clock_drivers [list $net $inst $arrival]
      }
    }
  }
}
set aim [expr {$mean - $sram_lead}]
foreach buffer $sram_buffers {
  set box [$buffer getBBox]
  set sram_pin [get_pins [string map {_clock_buffer {}} [$buffer getName]]/rclk]

  # Rank the nets within 80 um by their driver's arrival
  set nearest ""
  set nearest_distance 1e9
  set candidates {}
  foreach entry $clock_drivers {
    lassign $entry net driver arrival
    set driver_box [$driver getBBox]
    set distance [expr {(abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])) / double($dbu)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $entry
    }
    if {$distance <= 80.0} {
      lappend candidates $entry
    }
  }

  # Measure the buffer and its branch once on the nearest net
  [$buffer findITerm A] connect [lindex $nearest 0]
  estimate_parasitics -placement
  set branch_delay [expr {[clock_arrival $sram_pin] - [lindex $nearest 2]}]
  [$buffer findITerm A] disconnect

  # Try up to 20 nets in the order that the measured branch puts them near the aim, until one lands within 5 ps
  # The root net is measured but never taken. A branch there loads the stage ahead of every register, and on
  # release 1.5 the root-fed SRAM clock came 30 ps earlier routed than the placement estimate, 78 ps ahead.
  set ranked [lsort -real -index 1 [lmap entry $candidates {
    list [lindex $entry 0] [expr {abs([lindex $entry 2] + $branch_delay - $aim)}]
  }]]
  set best ""
  set best_error 1e9
  foreach candidate [lrange $ranked 0 19] {
    [$buffer findITerm A] connect [lindex $candidate 0]
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $sram_pin] - $aim)}]
    [$buffer findITerm A] disconnect
    if {[[lindex $candidate 0] getName] eq "clock_root_net"} {
      continue
    }
    if {$error < $best_error} {
      set best_error $error
      set best [lindex $candidate 0]
    }
    if {$best_error < 5.0} {
      break
    }
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "post cts: %s fed from %s, SRAM clock %.1f ps ahead of the registers (branch %.1f ps)" \
    [$buffer getName] [$best getName] [expr {$mean - [clock_arrival $sram_pin]}] $branch_delay]
}

# Buffer the output ports that a register drives straight, the chain ends on scan_out among them
set port_buffer_master BUFx2_ASAP7_75t_L
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set location [list [expr {[$pin_box xMin] / double($dbu) + 1.0}] [expr {[$pin_box yMin] / double($dbu) + 1.0}]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -location $location \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "post cts: $port_buffers output ports buffered"
detailed_placement

# Read the constraints again so that the port budgets follow the tree
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
vt_mix "after the clock tree"
clock_window_check "after the clock tree"

# Repair setup, then hold at both corners
# Release 1.3 runs its own recovery between the two and sets ::post_cts_own_repair.
if {[info exists ::post_cts_own_repair]} {
  return
}
repair_timing_helper -setup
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
