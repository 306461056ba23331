# Register setup slack histogram

# Read both corners' cells and the layout at a stage, with placement parasitics
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Bin each register by the worst setup slack over its timed pins, in 25 ps steps
set bins [dict create]
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set worst ""
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {CLK VDD VSS} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/$pin_name"] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set bin [expr {$worst eq "" ? "untimed" : min(int(floor($worst / 25.0)) * 25, 700)}]
  dict incr bins $bin
  incr registers
}
foreach bin [lsort -dictionary [dict keys $bins]] {
  puts "register slack: $bin ps and up: [dict get $bins $bin]"
}
puts "register slack: $registers registers"
