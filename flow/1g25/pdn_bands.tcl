# South band straps of the 1.25 GHz grade

source [file join [file dirname [file dirname [file normalize [info script]]]] pdn_south.tcl]

# Stop the added M5 straps that would cover a pin's track at the top of the south band
# The stream pins enter on M5 tracks 0.384 um apart and run up their own track into the band. The added straps lie
# halfway between the 5.4 um pairs that release 1.0 draws, and one that comes within a spacing of a pin's track
# stops at the band's top. The others run through the band, where the clock branches draw the most current.
set first [expr {[$core xMin] + round(0.3 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set pin_tracks {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getName] eq "M5" && [$pin_box yMin] <= [[$block getDieArea] yMin]} {
        lappend pin_tracks [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
  }
}
set shortened 0
set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set added {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] >= $band_top} {
        continue
      }
      set pair [expr {([$box xMin] - $first + round(0.2 * $dbu)) / round(2.7 * $dbu)}]
      if {$pair % 2 == 0} {
        continue
      }
      set blocks_pin 0
      foreach track $pin_tracks {
        if {$track > [$box xMin] - $clearance && $track < [$box xMax] + $clearance} {
          set blocks_pin 1
          break
        }
      }
      if {$blocks_pin} {
        lappend added [list [$box xMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
    foreach strap $added {
      lassign $strap x_min x_max y_max
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $x_min $band_top $x_max $y_max STRIPE
      incr shortened
    }
    foreach box [$swire getWires] {
      if {[$box yMax] > $band_top} {
        continue
      }
      if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach strap $added {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
}
puts "pdn: [llength $pin_tracks] pin tracks, $shortened added M5 straps stopped at the south band, $vias via and landing shapes removed"
