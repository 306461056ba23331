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

# Power recovery of the logic
# The layout tool's power recovery trades slack for area only, and on this
# netlist took itself back (runs/020), so this pass does the work by name.
# Every logic cell whose outputs keep size_margin ps of setup slack at SS
# drops one drive strength in its own family and Vt; one that keeps only
# vt_margin moves one Vt up (SLVT to LVT, LVT to RVT) if its flavour is in
# vt_flavours (SL, L). Flip-flops, clock
# cells, clock gates, hold cells, tie cells, spares and cells on dont_use or
# dont_touch are left alone. Setup and electrical repair follow.
proc recover_logic {size_margin vt_margin vt_flavours dont_use} {
  set block [ord::get_db_block]
  set families [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> family whole part fast vt]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        set size [expr {$whole + ($part eq "" ? 0 : [string range $part 1 end] / 10.0)}]
        dict lappend families $family,$vt [list $size $master]
      }
    }
  }
  set next_vt {SL L L R}
  set downsized 0
  set raised 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|TIE|HB)} $name]
        || [regexp {^(hold|spare_)} [$inst getName]]} {
      continue
    }
    if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> family whole part fast vt]} {
      continue
    }
    set worst 1e9
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$clock || $worst >= 1e9} {
      continue
    }
    set size [expr {$whole + ($part eq "" ? 0 : [string range $part 1 end] / 10.0)}]
    if {$worst >= $size_margin} {
      set smaller ""
      set smaller_size 0
      foreach entry [dict get $families $family,$vt] {
        lassign $entry other_size other
        if {$other_size < $size && $other_size > $smaller_size} {
          set smaller $other
          set smaller_size $other_size
        }
      }
      if {$smaller ne "" && [$inst swapMaster $smaller]} {
        incr downsized
        continue
      }
    }
    if {$worst >= $vt_margin && $vt in $vt_flavours} {
      set higher [[ord::get_db] findMaster [regsub "_$vt\$" $name _[dict get $next_vt $vt]]]
      if {$higher ne "NULL" && [$inst swapMaster $higher]} {
        incr raised
      }
    }
  }
  puts "power recovery: $downsized logic cells downsized with $size_margin ps of setup slack, $raised moved one Vt up with $vt_margin ps"
  estimate_parasitics -placement
}
