# South band strap thinning

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Free signal tracks over the port registers under the 422 stream pins.
# Every other M5 strap pair stops at the top of the 12 um band, and every other M6 pair inside it goes.
set band_top [expr {[$core yMin] + round(12.0 * $dbu)}]
set pitch [expr {round(5.4 * $dbu)}]

set cut_columns {}
set cut_rows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M5" && [$box yMin] < $band_top && [$box yMax] > $band_top} {
        set pair [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch}]
        if {$pair % 2 == 1} {
          set width [expr {[$box xMax] - [$box xMin]}]
          lappend cut_columns [list [expr {[$box xMin] - $width}] [expr {[$box xMax] + $width}]]
          odb::dbSBox_create $swire $layer [$box xMin] $band_top [$box xMax] [$box yMax] STRIPE
          odb::dbSBox_destroy $box
        }
      } elseif {[$layer getName] eq "M6" && [$box yMax] <= $band_top} {
        set pair [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch}]
        if {$pair % 2 == 1} {
          lappend cut_rows [list [$box yMin] [$box yMax]]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
}

# Remove the via stacks left under the cut M5 straps and on the removed M6 straps.
# The lower vias of a stack sit on M3 tracks, up to a strap width off the strap's edges.
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] > $band_top} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
      } else {
        set bottom [[$box getTechLayer] getName]
        set top $bottom
        if {$bottom ni {M3 M4}} {
          continue
        }
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set orphan 0
      if {$bottom in {M2 M3 M4 M5}} {
        foreach column $cut_columns {
          if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
            set orphan 1
          }
        }
      }
      if {"M6" in [list $bottom $top]} {
        foreach row $cut_rows {
          if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
            set orphan 1
          }
        }
      }
      if {$orphan} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

puts "pdn: [llength $cut_columns] M5 straps stop at the south band, [llength $cut_rows] M6 straps removed from it, $removed via shapes removed"
