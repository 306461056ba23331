# Clock tree on reserved lattice sites

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set plan_dir $::env(RESULTS_DIR)

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}

# Centre of the cells that a clock cell drives
proc load_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [clock_loads [$iterm getNet]] {
      lassign [centre [$load getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  if {$count == 0} {
    return [centre $inst]
  }
  return "[expr {$x / $count}] [expr {$y / $count}]"
}

# Write the rows, the obstacles and every clock domain's registers for the planner
set input [open $plan_dir/clock_plan_input.txt w]
puts $input "dbu $dbu"
set core [$block getCoreArea]
puts $input "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set origin [$row getOrigin]
  puts $input "row [lindex $origin 0] [lindex $origin 1] [$row getSiteCount] [[$row getSite] getWidth] [$row getOrient]"
}
set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $input "obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    puts $input "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $input "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set gates {}
foreach root {clk tck} {
  set domain [dict get {clk core tck tap} $root]
  puts $input "domain $domain - $root"
  foreach iterm [clock_loads [[$block findBTerm $root] getNet]] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      continue
    }
    # Stand a synthesized clock inverter among its registers
    # Global placement can leave it far from them, because it sees the clock as one more net, and 23 um of wire
    # on the TAP's falling-edge registers took their clock slew to 66 ps at TT.
    if {[regexp {^(BUF|INV)} $master]} {
      set point [load_centre $inst]
      puts $input "sink $domain [$inst getName] [[$iterm getMTerm] getName] $point"
      puts $input "loose [$inst getName] $master $point"
    } else {
      puts $input "sink $domain [$inst getName] [[$iterm getMTerm] getName] [centre $inst]"
    }
  }
}
foreach gate $gates {
  puts $input "domain [$gate getName] [$gate getName] clk"
  foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    puts $input "sink [$gate getName] [$inst getName] [[$iterm getMTerm] getName] [centre $inst]"
  }
}
close $input

# Plan the tree
set planner [file join [file dirname [info script]] clock_plan.py]
set log [exec python3 $planner $plan_dir/clock_plan_input.txt $plan_dir/clock_plan.txt \
  --sinks-per-leaf $::env(CLOCK_SINKS_PER_LEAF) --sinks-per-gate $::env(CLOCK_SINKS_PER_GATE) --leaves-per-branch $::env(CLOCK_LEAVES_PER_BRANCH) \
  --leaf-span $::env(CLOCK_LEAF_SPAN) --branch-span $::env(CLOCK_BRANCH_SPAN) --gate-load $::env(CLOCK_GATE_LOAD) \
  --width [[$db findMaster ICGx8DC_ASAP7_75t_L] getWidth]]
puts $log

# Build it as planned
set masters [dict create \
  root BUFx16f_ASAP7_75t_L quadrant BUFx16f_ASAP7_75t_L branch BUFx12f_ASAP7_75t_L \
  leaf BUFx12f_ASAP7_75t_L gate ICGx8DC_ASAP7_75t_L]
set ::clock_tree_cells {}
set ::clock_free_sites {}
set ::clock_trunk_nets {}
set ::clock_leaf_cells {}
set ::clock_centres {}
set clones {}
set old_nets {}

# Stand a clock cell with its centre on a lattice point, on the site grid
proc clock_place {inst centre bottom orient} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set left [expr {($centre - [[$inst getMaster] getWidth] / 2) / $site * $site}]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict set ::clock_centres $inst $centre
}

# Resize a clock cell and keep its centre on its lattice point
proc clock_resize {inst master} {
  $inst swapMaster $master
  set box [$inst getBBox]
  clock_place $inst [dict get $::clock_centres $inst] [$box yMin] [$inst getOrient]
}

proc clock_net {name} {
  set block [ord::get_db_block]
  if {$name in {clk tck}} {
    return [[$block findBTerm $name] getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSigType CLOCK
  return $net
}

set plan [open $plan_dir/clock_plan.txt]
while {[gets $plan line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name kind centre y orient input_name output_name gate_name
      set master [$db findMaster [dict get $masters $kind]]
      if {$kind eq "gate"} {
        # Reuse the synthesized gate for its first leaf, and clone it for the others
        set gate [$block findInst $gate_name]
        if {![dict exists $clones $gate_name]} {
          dict set clones $gate_name 0
          set inst $gate
          lappend old_nets [[$gate findITerm GCLK] getNet]
          [$gate findITerm CLK] disconnect
          [$gate findITerm GCLK] disconnect
          $inst swapMaster $master
        } else {
          dict incr clones $gate_name
          set inst [odb::dbInst_create $block $master "${gate_name}_[dict get $clones $gate_name]"]
          foreach pin {ENA SE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
        }
        set in_pin CLK
        set out_pin GCLK
        lappend ::clock_leaf_cells $inst
      } else {
        set inst [odb::dbInst_create $block $master $name]
        set in_pin A
        set out_pin Y
        if {$kind eq "leaf"} {
          lappend ::clock_leaf_cells $inst
        }
      }
      [$inst findITerm $in_pin] connect [clock_net $input_name]
      [$inst findITerm $out_pin] connect [clock_net $output_name]
      clock_place $inst $centre $y $orient
      lappend ::clock_tree_cells $inst
      if {$kind in {root quadrant branch}} {
        lappend ::clock_trunk_nets [clock_net $output_name]
      }
    }
    sink {
      lassign $fields - net_name inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      $iterm disconnect
      $iterm connect [clock_net $net_name]
    }
    move {
      lassign $fields - inst_name centre y orient
      set inst [$block findInst $inst_name]

      # Drive the wire from a lattice site that the leaves left free
      # The nearest free site can lie 20 um or more from the registers, so a synthesized clock inverter becomes an x4.
      if {[string match INV* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster INVx4_ASAP7_75t_L]
      }
      clock_place $inst $centre $y $orient
      lappend ::clock_tree_cells $inst
    }
    free {
      lappend ::clock_free_sites [lrange $fields 1 end]
    }
  }
}
close $plan
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "clock tree: [llength $::clock_tree_cells] clock cells on lattice sites, [llength $::clock_free_sites] sites left"

# Give the trunk double width and spacing
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Return the late arrival of the core clock at a pin
proc clock_pin_arrival {inst pin} {
  set name [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]/$pin
  set scene [expr {[info exists ::env(CORNERS)] ? [list -scene [lindex $::env(CORNERS) 0]] : {}}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 1 [get_pins $name]]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Return the mid arrival of a leaf's registers
proc leaf_arrival {inst} {
  set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set sinks {}
  foreach iterm [clock_loads [[$inst findITerm $out] getNet]] {
    set arrival [clock_pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    if {$arrival ne ""} {
      lappend sinks $arrival
    }
  }
  if {![llength $sinks]} {
    return ""
  }
  return [expr {([tcl::mathfunc::max {*}$sinks] + [tcl::mathfunc::min {*}$sinks]) / 2.0}]
}

# Slow the early leaves down toward a common arrival at their registers
# Gated leaves are an ICG and the others a buffer, and their loads differ, so equal stages do not arrive together. Each pass downsizes every leaf whose registers' mid arrival is more than a step ahead of the target percentile by one size, and takes the step back where it overshoots. Upsizing the late ones was tried and swung the branches, since a larger leaf loads its branch.
set ladders {
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}
set_propagated_clock [all_clocks]
set settled {}
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst $::clock_leaf_cells {
    set arrival [leaf_arrival $inst]
    if {$arrival ne ""} {
      lappend arrivals [list $inst $arrival]
    }
  }
  set sorted [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
  set median [lindex $sorted [expr {int([llength $sorted] * $::env(CLOCK_BALANCE_TARGET))}]]
  set resized 0
  foreach entry $arrivals {
    lassign $entry inst arrival
    set step [expr {$arrival < $median - $::env(CLOCK_BALANCE_STEP) ? -1 : 0}]
    if {$step == 0} {
      continue
    }

    # Leave a leaf alone once a smaller size has overshot the target
    if {[dict exists $settled $inst]} {
      continue
    }

    # Keep a downsized leaf's slew well inside the clock slew limit
    set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set name [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]/$out
    if {$step < 0 && [get_property [get_pins $name] slew_max] > $::env(CLOCK_SLEW_GUARD)} {
      continue
    }
    foreach ladder $ladders {
      set size [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$size >= 0 && $size + $step >= 0 && $size + $step < [llength $ladder]} {
        set master [$inst getMaster]
        clock_resize $inst [$db findMaster [lindex $ladder [expr {$size + $step}]]]
        if {[leaf_arrival $inst] > $median + $::env(CLOCK_BALANCE_STEP)} {
          clock_resize $inst $master
          dict set settled $inst 1
        } else {
          incr resized
        }
      }
    }
  }
  puts [format "clock tree: balance pass %d, leaf mid arrivals %.1f to %.1f ps, target %.1f, %d leaves resized" \
    $pass [lindex $sorted 0] [lindex $sorted end] $median $resized]
}
estimate_parasitics -placement

# Upsize any leaf whose slew is over the limit at SS
set worst_slew 0
foreach inst $::clock_leaf_cells {
  set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set name [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]/$out
  while {[set slew [get_property [get_pins $name] slew_max]] > $::env(CLOCK_SLEW_LIMIT)} {
    set next ""
    foreach ladder $ladders {
      set size [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $ladder] - 1} {
        set next [lindex $ladder [expr {$size + 1}]]
      }
    }
    if {$next eq ""} {
      break
    }
    clock_resize $inst [$db findMaster $next]
    estimate_parasitics -placement
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
}
puts [format "clock tree: worst leaf slew %.1f ps at SS" $worst_slew]

# Put a further clock cell on the free lattice site nearest to a point
proc clock_site_near {x y} {
  set best -1
  set best_distance 1e18
  set index 0
  foreach site $::clock_free_sites {
    set distance [expr {abs([lindex $site 3] - $x) + abs([lindex $site 4] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set site [lindex $::clock_free_sites $best]
  set ::clock_free_sites [lreplace $::clock_free_sites $best $best]
  return $site
}
