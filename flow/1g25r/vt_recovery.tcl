# Register threshold recovery

# Swap each LVT register to its RVT twin where every timed pin has at least
# margin ps of setup slack at SS. An RVT flip-flop has a longer clock-to-output
# and setup time, so the margin covers both ends of a path between two swapped
# registers. Spare flip-flops are RVT already.
proc vt_recover_registers {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || ![string match *_ASAP7_75t_L $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {CLK VDD VSS} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/$pin_name"] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst >= $margin} {
      lappend candidates $inst
    }
  }
  set swapped 0
  foreach inst $candidates {
    set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "vt recovery: $swapped registers swapped to RVT with $margin ps of setup slack or more on every pin"
  estimate_parasitics -placement
}
