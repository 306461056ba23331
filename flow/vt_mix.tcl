# Threshold voltage mix

# Count the logic cells of each Vt, taps, fill and SRAMs left out
proc vt_mix {stage} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      continue
    }
    dict incr counts $flavor
    incr total
  }
  set share {}
  foreach flavor {SL L R} {
    lappend share [format "%s %.1f%%" $flavor [expr {100.0 * [dict get $counts $flavor] / max($total, 1)}]]
  }
  puts "vt mix: $stage: $total cells, [join $share {, }]"
  set slvt [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
  if {$slvt > 25.0} {
    puts "vt mix: $stage: SLVT above the 25% working ceiling"
  }
  return $slvt
}
