# South band strap thinning

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Free signal tracks over the port registers under the 422 stream pins
# Every other M6 strap pair inside the 12 um band goes. Every other M5 pair also stopped at the top of the band
# until run 008, whose VSS drop reached 2.50% there (limit 2.4%): the M2 rails then ran 10.8 um between via stacks.
set band_top [expr {[$core yMin] + round(12.0 * $dbu)}]
set pitch [expr {round(5.4 * $dbu)}]

set cut_rows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M6" && [$box yMax] <= $band_top} {
        set pair [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch}]
        if {$pair % 2 == 1} {
          lappend cut_rows [list [$box yMin] [$box yMax]]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
}

# Remove the vias left on the removed M6 straps
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] > $band_top} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach row $cut_rows {
        if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}

puts "pdn: [llength $cut_rows] M6 straps removed from the south band, $removed via shapes removed"
