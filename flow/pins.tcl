# Stream, clock and test pin placement

# South edge order from the west end, each bus from its lowest bit
# The four pixels lie contiguous from the west end, as on the neighbour's port, and the sideband follows east of position 3.
# This table is the only place that fixes the neighbour's order.
set south_order {
  s_axis_tdata[47:0]    m_axis_tdata[47:0]
  s_axis_tdata[95:48]   m_axis_tdata[95:48]
  s_axis_tdata[143:96]  m_axis_tdata[143:96]
  s_axis_tdata[191:144] m_axis_tdata[191:144]
  s_axis_tuser[15:0]    s_axis_tvalid  s_axis_tlast  s_axis_tready
  m_axis_tuser[15:0]    m_axis_tvalid  m_axis_tlast  m_axis_tready
}

# West edge from north to south, with clk at the middle of the list
set west_order {
  scan_in[15:0] scan_en test_mode tck rst_n
  clk
  trst_n tms tdi tdo scan_out[15:0]
}

proc expand_ports {order} {
  set names {}
  foreach entry $order {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Spread the stream pins over the core width, a whole number of M5 tracks apart
set south_pins [expand_ports $south_order]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set south_pitch [expr {int($core_width / ([llength $south_pins] - 1) / 0.048) * 0.048}]
set south_first [expr {round(($die_width - ([llength $south_pins] - 1) * $south_pitch) / 2 / 0.048) * 0.048 + 0.012}]
set index 0
foreach name $south_pins {
  set x [expr {$south_first + $index * $south_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "pins: [llength $south_pins] stream pins on M5 from x $south_first um, $south_pitch um apart"

# Centre clk on the west edge, the other pins 10 M4 tracks apart
set west_pins [expand_ports $west_order]
set west_pitch 0.48
set clk_index [lsearch -exact $west_pins clk]
set clk_y [expr {round($die_height / 2 / 0.048) * 0.048 + 0.012}]
set index 0
foreach name $west_pins {
  set y [expr {$clk_y + ($clk_index - $index) * $west_pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts "pins: [llength $west_pins] clock, reset, TAP and test pins on M4, clk at y $clk_y um"
