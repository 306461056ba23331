# Functional ECO on the routed database

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set out_dir $::env(ECO_RESULTS)
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : "route"}]

# Read both corners' cells, the older release where the kit has two, as the flow does
define_corners slow fast
set libs $platform/lib/NLDM
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $libs/fakeregfile_128x64.lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
source $flow_dir/clock_window.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc report_timing_figures {stage} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: %s: %s setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
  }
}

estimate_parasitics -placement
report_timing_figures "released layout, placement parasitics"

# Take the fill out, so that new cells can use its sites, and start the incremental router
remove_fillers
global_route -start_incremental

# Procedures that the generated patch calls
set ::eco_new_insts {}
set ::eco_touched_nets {}
set ::eco_registers {}
set ::eco_tie_count 0

proc eco_net {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name
  switch -- $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 40 "eco: routed net $name not found"
      }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    tie {
      incr ::eco_tie_count
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$::eco_tie_count]
      set net [odb::dbNet_create $block eco_tie_${::eco_tie_count}_net]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::eco_new_insts $tie
    }
    default {
      utl::error FLW 41 "eco: unknown reference $ref"
    }
  }
  lappend ::eco_touched_nets [$net getName]
  return $net
}

proc eco_cell {name master pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 42 "eco: cannot create $name of $master"
  }
  dict for {pin ref} $pins {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  lappend ::eco_new_insts $inst
}

proc eco_register {name master pins peers} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin ref} $pins {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  lappend ::eco_new_insts $inst
  lappend ::eco_registers [list $inst $peers]
}

proc eco_reconnect {inst_name pin ref} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 43 "eco: register $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [eco_net $ref]
}

# Apply the patch
source $::env(ECO_PATCH)
puts "eco: patch added [llength $::eco_new_insts] cells, [llength $::eco_registers] of them registers"

# Clock each new register as its count's low half is clocked
# Walk up from the clock pin of the low half to the first clock gate, or to the
# clock port if there is none, and clone that gate, or the leaf buffer where the
# low half runs on the free clock, so that no released leaf takes a new load.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_source {register} {
  set net [[$register findITerm CLK] getNet]
  set leaf [clock_driver $net]
  set cell $leaf
  while {$cell ne ""} {
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $cell]
    }
    set input [[$cell findITerm A] getNet]
    if {[llength [$input getBTerms]] > 0} {
      break
    }
    set cell [clock_driver $input]
  }
  return [list leaf $leaf]
}

set groups [dict create]
foreach entry $::eco_registers {
  lassign $entry inst peers
  dict lappend groups $peers $inst
}

set ::eco_clock_cells {}
set group_index 0
dict for {peers members} $groups {
  set votes [dict create]
  foreach peer $peers {
    set source [clock_source [$block findInst $peer]]
    dict incr votes $source
  }
  set best ""
  dict for {source count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $source
    }
  }
  lassign $best kind cell
  set name "[$cell getName]_eco_$group_index"
  set clone [odb::dbInst_create $block [$cell getMaster] $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  if {$kind eq "gate"} {
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$cell findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clock_net
  } else {
    [$clone findITerm A] connect [[$cell findITerm A] getNet]
    [$clone findITerm Y] connect $clock_net
  }
  lappend ::eco_touched_nets [[[$clone findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]] getNet] getName] [$clock_net getName]
  foreach inst $members {
    [$inst findITerm CLK] connect $clock_net
  }
  puts "eco: [llength $members] registers of [lindex $peers 0] clocked by $name, a clone of [$cell getName] ([[$cell getMaster] getName]) found from the low half's clock pins ($kind)"
  lappend ::eco_clock_cells [list $clone $members $peers]
  incr group_index
}

# Seat the new cells where their connections pull them, then legalize them alone
foreach entry $::eco_registers {
  lassign $entry inst peers
  set xs {}
  set ys {}
  foreach peer $peers {
    lassign [centre [$block findInst $peer]] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
set placed [dict create]
foreach entry $::eco_registers {
  dict set placed [[lindex $entry 0] getName] 1
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $::eco_new_insts {
    if {[dict exists $placed [$inst getName]] && $pass == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] == 0 && [$iterm isInputSignal] == 0} {
        continue
      }
      # Each net pulls once, from the centre of its placed pins, and nets as wide
      # as the resets pull not at all
      if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
        continue
      }
      set net_xs {}
      set net_ys {}
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[$peer getPlacementStatus] eq "NONE" && ![dict exists $placed [$peer getName]]} {
          continue
        }
        lassign [centre $peer] x y
        lappend net_xs $x
        lappend net_ys $y
      }
      if {[llength $net_xs]} {
        lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}]
        lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]
      }
    }
    if {[llength $xs] && ![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}

# Stand each new clock cell on the free lattice site nearest its registers
set free_sites {}
set plan [open $::env(ECO_CLOCK_PLAN)]
while {[gets $plan line] >= 0} {
  if {[lindex $line 0] eq "free"} {
    lappend free_sites [lrange $line 1 end]
  }
}
close $plan

# Return the released cells under a site, or -1 where a fixed cell stands there
proc site_cells {left bottom width height} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $left + $width && [$box xMax] > $left && [$box yMin] < $bottom + $height && [$box yMax] > $bottom} {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
        return -1
      }
      lappend cells $inst
    }
  }
  return $cells
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::eco_displaced [dict create]
foreach entry $::eco_clock_cells {
  lassign $entry clone members
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set ranked [lsort -real -index 0 [lmap site $free_sites {list [expr {abs([lindex $site 3] - $cx) + abs([lindex $site 4] - $cy)}] $site}]]
  set seated 0
  # Take the nearest site, and let legalization move the few released cells on it
  foreach candidate [lrange $ranked 0 20] {
    lassign [lindex $candidate 1] - bottom orient centre_x
    set width [[$clone getMaster] getWidth]
    set left [expr {($centre_x - $width / 2) / $site_width * $site_width}]
    set under [site_cells $left $bottom $width [[$clone getMaster] getHeight]]
    if {$under eq "-1"} {
      continue
    }
    $clone setOrient $orient
    $clone setLocation $left $bottom
    $clone setPlacementStatus FIRM
    if {[clock_window_check "eco site trial" ] > 0} {
      $clone setPlacementStatus NONE
      continue
    }
    foreach inst $under {
      dict set ::eco_displaced [$inst getName] 1
    }
    set free_sites [lsearch -all -inline -not -exact $free_sites [lindex $candidate 1]]
    puts [format "eco: [$clone getName] on the lattice site at (%.2f, %.2f) um, %.1f um from its registers' centre" \
      [expr {double($centre_x) / $dbu}] [expr {double([lindex $candidate 1 4]) / $dbu}] [expr {[lindex $candidate 0] / double($dbu)}]]
    set seated 1
    break
  }
  if {!$seated} {
    utl::error FLW 44 "eco: no free lattice site for [$clone getName]"
  }
}

# Link the new registers into the chains, two to a chain, so that the chains stay
# within one flop of each other; each goes just ahead of the nearest flop of a
# chain with room, nearest pairs first
proc chain_next_flops {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [chain_next_flops [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $flops] == 1} {
    set flop [lindex $flops 0]
    dict set chain_of [$flop getName] $chain
    set flops [chain_next_flops [[$flop findITerm QN] getNet]]
  }
}
puts "eco: [dict size $chain_of] scan flops traced on $chain_count chains"

set pairs {}
foreach entry $::eco_registers {
  set inst [lindex $entry 0]
  lassign [centre $inst] x y
  set nearest [dict create]
  dict for {name chain} $chain_of {
    set flop [$block findInst $name]
    lassign [centre $flop] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![dict exists $nearest $chain] || $distance < [lindex [dict get $nearest $chain] 0]} {
      dict set nearest $chain [list $distance $flop]
    }
  }
  dict for {chain found} $nearest {
    lappend pairs [list [lindex $found 0] $inst $chain [lindex $found 1]]
  }
}
set per_chain [expr {([llength $::eco_registers] + $chain_count - 1) / $chain_count}]
set linked [dict create]
set used [dict create]
set links {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance inst chain flop
  if {[dict exists $linked [$inst getName]] || ([dict exists $used $chain] && [dict get $used $chain] >= $per_chain)} {
    continue
  }
  dict set linked [$inst getName] 1
  dict incr used $chain
  lappend links [list $inst $flop $distance $chain]
}

set taken [dict create]
foreach link_entry $links {
  lassign $link_entry inst best best_distance chain
  dict set taken [$inst getName] 1
  set next_si [$best findITerm SI]
  set link [$next_si getNet]
  $next_si disconnect

  # Delay the shift into and out of the new register by a buffer each, because
  # the flops on either side may sit on other leaves. Each buffer stands at its
  # driver's end, so that the new register's output takes no long scan wire.
  foreach side {in out} from [list $link [[$inst findITerm QN] getNet]] to [list [$inst findITerm SI] $next_si] \
      at [list $best $inst] {
    set name eco_scan_delay_[dict size $taken]_$side
    set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    [$delay findITerm A] connect $from
    [$delay findITerm Y] connect $delayed
    $to connect $delayed
    $delay setLocation {*}[$at getLocation]
    $delay setPlacementStatus PLACED
    dict set placed [$delay getName] 1
    lappend ::eco_new_insts $delay
    lappend ::eco_touched_nets [$delayed getName]
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend ::eco_touched_nets [$link getName] [[[$inst findITerm SE] getNet] getName] [[[$inst findITerm QN] getNet] getName]
  puts [format "eco: [$inst getName] linked into chain %d ahead of [$best getName], %.2f um away" $chain [expr {$best_distance / double($dbu)}]]
}

# Legalize the new cells with every released cell held in place
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]
      && ![dict exists $::eco_displaced [$inst getName]]} {
    lappend released $inst
    $inst setPlacementStatus FIRM
  }
}
set before [dict create]
foreach inst $::eco_new_insts {
  dict set before [$inst getName] [centre $inst]
}
detailed_placement
foreach inst $released {
  $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $::eco_new_insts {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [centre $inst] x1 y1
  set moved [expr {max($moved, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
}
puts [format "eco: new cells legalized, largest move %.2f um; %d released cells moved off the new clock cells' sites" \
  $moved [dict size $::eco_displaced]]
foreach name [dict keys $::eco_displaced] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ::eco_touched_nets [[$iterm getNet] getName]
    }
  }
}

# Size each new clock cell so that its registers see the clock when the low half does
proc clock_pin_arrival {inst} {
  set name [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]/CLK
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ladders {
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}
foreach entry $::eco_clock_cells {
  lassign $entry clone members peers
  set box [$clone getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  estimate_parasitics -placement
  set target [mean [lmap peer $peers {clock_pin_arrival [$block findInst $peer]}]]
  set best ""
  set best_error 1e18
  foreach ladder $ladders {
    if {[lsearch -exact $ladder [[$clone getMaster] getName]] < 0} {
      continue
    }
    foreach master_name $ladder {
      set master [$db findMaster $master_name]
      $clone setPlacementStatus PLACED
      $clone swapMaster $master
      $clone setLocation [expr {($centre_x - [$master getWidth] / 2) / $site_width * $site_width}] [$box yMin]
      $clone setPlacementStatus FIRM
      estimate_parasitics -placement
      set arrival [mean [lmap inst $members {clock_pin_arrival $inst}]]
      if {abs($arrival - $target) < $best_error} {
        set best $master_name
        set best_error [expr {abs($arrival - $target)}]
        set best_arrival $arrival
      }
    }
  }
  set master [$db findMaster $best]
  $clone setPlacementStatus PLACED
  $clone swapMaster $master
  $clone setLocation [expr {($centre_x - [$master getWidth] / 2) / $site_width * $site_width}] [$box yMin]
  $clone setPlacementStatus FIRM
  puts [format "eco: [$clone getName] sized %s: its registers' clock at %.1f ps, the low half's at %.1f ps (slow corner)" \
    $best $best_arrival $target]
}
if {[clock_window_check "after the new clock cells"] > 0} {
  utl::error FLW 46 "eco: the new clock cells break the clock cell window limit"
}

# Remove the logic that the patch left without loads
set removed 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDFH|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr used
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr used
        }
      }
    }
    if {$outputs > 0 && $used == 0} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ::eco_touched_nets [[$iterm getNet] getName]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set sweeping 1
    }
  }
}
puts "eco: $removed released cells left without loads were removed"

estimate_parasitics -placement
report_timing_figures "after the patch, placement parasitics"

# Repair the slew of the new nets and the paths through them
# The repair hook keeps released cells where they stand, so that only new,
# resized and added cells need legalizing.
if {![info exists ::env(ECO_REPAIR_TCL)]} {
  utl::error FLW 47 "eco: ECO_REPAIR_TCL names no repair script"
}
source $::env(ECO_REPAIR_TCL)

# Legalize what the repair added or resized, with every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
report_timing_figures "after repair, placement parasitics"

# Count the changes against the released layout
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ::eco_touched_nets [[$iterm getNet] getName]
      }
    }
    continue
  }
  lassign [dict get $start_cells $name] master location
  set changed 0
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    set changed 1
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    set changed 1
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ::eco_touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
puts "eco: $added cells added, $removed removed, $resized resized and $moved moved against the released layout"
set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
set touched [open $out_dir/eco_touched_nets.txt w]
puts $touched [join $::eco_touched_nets \n]
close $touched
write_db $out_dir/eco_1_patch.odb
if {$stop_after eq "patch"} {
  exit
}

# Route the touched nets again
set rerouted 0
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
write_db $out_dir/eco_2_route.odb

# Fill the rows again and tie the supplies
set fill {}
foreach flavor {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill
check_placement
global_connect
estimate_parasitics -global_routing
report_timing_figures "after routing, global route parasitics"
write_db $out_dir/5_route.odb
