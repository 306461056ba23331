# North band SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the banks by master type and read bank (f, p) from the instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_bank_f([01])_p([0-3])} [$inst getName] -> freq position]} {
    utl::error FLW 1 "macro [$inst getName] is not a bank u_bank_f<F>_p<P>"
  }
  dict set banks $freq,$position $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 2 "expected 8 banks, found [dict size $banks]"
}

set master [[dict get $banks 0,0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Keep 1 um between every SRAM and the nearest cell or SRAM
set halo [expr {round(1.0 * $dbu)}]
set back_gap [expr {2 * $halo}]

# Put the band flush with the north core edge, with origins on the M4 pitch
set m4_pitch [expr {round(0.048 * $dbu)}]
set band_bottom [expr {[$core yMax] - $macro_height}]
if {$band_bottom % $m4_pitch != 0} {
  utl::error FLW 3 "core top [expr {[$core yMax] / double($dbu)}] puts the SRAM origins off the 0.048 um grid"
}

# Share the rest of the core width out to the four accumulate channels
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel [expr {($core_width - 8 * $macro_width - 3 * $back_gap) / 4}]
set channel [expr {$channel / $site_width * $site_width}]
set pair_pitch [expr {2 * $macro_width + $channel + $back_gap}]
puts "floorplan: channel [expr {$channel / double($dbu)}] um, pair pitch [expr {$pair_pitch / double($dbu)}] um"

# Find the M5 tracks, which the plain banks' pin edges are aligned to below
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set pin_track_offset [expr {round(0.020 * $dbu)}]

# Place the pairs west to east, bank (0, p) mirrored so that its pins face the channel
for {set position 0} {$position < 4} {incr position} {
  set pair_left [expr {[$core xMin] + $position * $pair_pitch}]
  set mirrored [dict get $banks 0,$position]
  set plain [dict get $banks 1,$position]

  # Put the mirrored bank's east edge 20 nm west of an M5 track when the layout asks for it
  # The derivative's pair pitch left one pin edge 40 nm short of a track, and the router
  # could not reach the pins there without breaking M4 spacing.
  set mirrored_left $pair_left
  if {[info exists ::env(MIRRORED_PIN_TRACK)] && $::env(MIRRORED_PIN_TRACK)} {
    foreach x $m5_tracks {
      if {$x - $pin_track_offset >= $pair_left + $macro_width} {
        set mirrored_left [expr {$x - $pin_track_offset - $macro_width}]
        break
      }
    }
  }
  $mirrored setOrient MY
  $mirrored setLocation $mirrored_left $band_bottom
  $mirrored setPlacementStatus FIRM

  # Put the plain bank's west edge 20 nm east of an M5 track
  # With 32 nm or more to the track, the vias down to its 24 nm pins broke M4 spacing to the supply rails beside them.
  set plain_left [expr {$pair_left + $macro_width + $channel}]
  foreach x $m5_tracks {
    if {$x <= $plain_left} {
      set track $x
    }
  }
  set plain_left [expr {$track + $pin_track_offset}]
  $plain setOrient R0
  $plain setLocation $plain_left $band_bottom
  $plain setPlacementStatus FIRM

  puts "floorplan: position $position banks at x [expr {$mirrored_left / double($dbu)}] and [expr {$plain_left / double($dbu)}] um"
}
