# Scan restitch by clock leaf

source $::env(FLOW_SCRIPTS)/scan_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set scan_en_fanout 24
set scan_en_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set bucket [expr {$::env(SCAN_LEAF_BUCKET_UM) * $dbu}]

# Return the fast corner's late clock arrival at a pin, in ps
proc fast_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Drop buffers and inverters left with no load, and scan link nets left idle
proc drop_idle {block names keep} {
  set dropped 0
  while {[llength $names] > 0} {
    set next {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || $name eq $keep || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        } else {
          set driver $iterm
        }
      }
      if {$loads > 0} {
        continue
      }
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && ![string match spare_* [$inst getName]] && [$net getSigType] ne "CLOCK"} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
          lappend next [$input getName]
        }
        incr dropped
      } elseif {[string match scan_link_* $name]} {
        odb::dbNet_destroy $net
      }
    }
    set names $next
  }
  return $dropped
}

# Shorten a walk through a leaf by reversing any stretch whose ends cross
# The nearest-neighbour walk leaves long jumps back at its end. The first flop
# stays first, since it is the one nearest the previous leaf.
proc untangle {walk} {
  set count [llength $walk]
  set improved 1
  set passes 0
  while {$improved && $passes < 20} {
    set improved 0
    incr passes
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        lassign [lindex $walk [expr {$first - 1}]] - ax ay
        lassign [lindex $walk $first] - bx by
        lassign [lindex $walk $last] - cx cy
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$last < $count - 1} {
          lassign [lindex $walk [expr {$last + 1}]] - dx dy
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set walk [concat [lrange $walk 0 [expr {$first - 1}]] [lreverse [lrange $walk $first $last]] \
            [lrange $walk [expr {$last + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return $walk
}

# Group the chained flops by the net on their clock pin
set leaves [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  incr total
}

# Measure each leaf's centre and its clock arrival at the fast corner
set leaf_table {}
set leaf_arrivals [dict create]
foreach leaf [dict keys $leaves] {
  set members [dict get $leaves $leaf]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set arrival [fast_clock_arrival [get_pins [[lindex $members 0] getName]/CLK]]
  if {$arrival eq ""} {
    utl::error FLW 61 "no core_clk arrival at [[lindex $members 0] getName]/CLK"
  }
  dict set leaf_arrivals $leaf $arrival
  lappend leaf_table [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
    $arrival [llength $members]]
}

# Cut the leaves into 16 bands of about equal flop count, south to north
set leaf_table [lsort -integer -index 2 $leaf_table]
set bands [lrepeat $chain_count {}]
set counted 0
foreach entry $leaf_table {
  set middle [expr {$counted + [lindex $entry 4] / 2}]
  set band [expr {min($chain_count - 1, $middle * $chain_count / $total)}]
  lset bands $band [concat [lindex $bands $band] [list $entry]]
  incr counted [lindex $entry 4]
}

# Order each band east along its lower leaves and back west along its upper ones
# Inside each column of the bucket's width the leaves go from the latest clock
# arrival to the earliest, so that the link into the next leaf leaves a later
# clock for an earlier one wherever the column allows.
set sequence {}
set previous ""
foreach band_leaves $bands {
  if {[llength $band_leaves] == 0} {
    continue
  }
  set heights [lsort -integer [lmap entry $band_leaves {lindex $entry 2}]]
  set median [lindex $heights [expr {[llength $heights] / 2}]]
  set lower {}
  set upper {}
  foreach entry $band_leaves {
    set column [expr {int([lindex $entry 1] / $bucket)}]
    set key [list $column [expr {-[lindex $entry 3]}] $entry]
    if {[lindex $entry 2] < $median || [llength $band_leaves] == 1} {
      lappend lower $key
    } else {
      lappend upper $key
    }
  }
  # Tcl sorts are stable, so the column sort keeps the arrival order
  set lower [lsort -real -index 1 $lower]
  set lower [lsort -integer -index 0 $lower]
  set upper [lsort -real -index 1 $upper]
  set upper [lsort -integer -decreasing -index 0 $upper]

  # Walk each leaf's flops from the one nearest the previous flop, nearest neighbour next
  foreach key [concat $lower $upper] {
    set members [dict get $leaves [lindex $key 2 0]]
    set pending [lmap inst $members {list $inst {*}[center $inst]}]
    if {$previous eq ""} {
      lassign [lindex $pending 0] - px py
    } else {
      lassign [center $previous] px py
    }
    set walk {}
    while {[llength $pending] > 0} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach item $pending {
        set distance [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lassign [lindex $pending $best] inst px py
      set pending [lreplace $pending $best $best]
      lappend walk [list $inst $px $py]
    }
    foreach item [untangle $walk] {
      lappend sequence [lindex $item 0]
      set previous [lindex $item 0]
    }
  }
}
set link_length 0
set last ""
foreach inst $sequence {
  lassign [center $inst] x y
  if {$last ne ""} {
    set link_length [expr {$link_length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
  }
  set last [list $x $y]
}

# Cut the sequence into chains that differ by one flop at most, matched to scan_in by height
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list $chain [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]
set chain_orders [dict create]
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set first [expr {$piece * $total / $chain_count}]
  set last [expr {($piece + 1) * $total / $chain_count - 1}]
  dict set chain_orders [lindex $ports $piece 0] [lrange $sequence $first $last]
}

# Take every chained flop off its old link and scan enable
set released {}
foreach inst $sequence {
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend released [$net getName]
    }
  }
}

# Find the scan_en net ahead of the old tree, then take the old tree out
lassign [inner_net $block scan_en] root_net
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $root_net && [$iterm getSigType] eq "SIGNAL"} {
        lappend released [$net getName]
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Wire scan_in to SI, QN to the next SI, and the last QN to scan_out
set lengths {}
set leaf_changes 0
set later_links 0
set new_port_buffers 0
dict for {chain order} $chain_orders {
  lassign [inner_net $block "scan_in\[$chain\]"] previous_net
  set index 0
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_link_${chain}_$index]
      $output connect $previous_net
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne $leaf} {
      incr leaf_changes
      if {[dict get $leaf_arrivals $leaf] > [dict get $leaf_arrivals [[$previous findITerm CLK] getNet]]} {
        incr later_links
      }
    }
    set previous $inst
    incr index
  }
  # Feed scan_out through a buffer of its own
  # The port buffer that the tree step put in also drives the functional loads
  # of the old last flop where it had any, so it can only be reused when the
  # port is its one load.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set port_buffer ""
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $port_loads 0] getInst]
  }
  if {$port_buffer ne ""} {
    set input [$port_buffer findITerm A]
    lappend released [[$input getNet] getName]
    $input disconnect
    $input connect $previous_net
  } else {
    $port disconnect
    lappend released [$port_net getName]
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    set output_net [odb::dbNet_create $block scan_out_net_$chain]
    $port connect $output_net
    [$port_buffer findITerm Y] connect $output_net
    [$port_buffer findITerm A] connect $previous_net
    set pin_box [$port getBBox]
    $port_buffer setLocation [expr {[$pin_box xMin] + round(1.0 * $dbu)}] [expr {[$pin_box yMin]}]
    $port_buffer setPlacementStatus PLACED
    incr new_port_buffers
  }
  lappend lengths [llength $order]
}

# Clear what the old links and tree leave idle, so that the new tree can take their names
set dropped [drop_idle $block $released [$root_net getName]]

# Build the scan_en tree again in the new chain order
set sinks {}
dict for {chain order} $chain_orders {
  foreach inst $order {
    lappend sinks [$inst findITerm SE]
  }
}
lassign [scan_en_tree $block $sinks $root_net $scan_en_buffer $scan_en_fanout] buffer_count level
puts "scan restitch: $total flops of [dict size $leaves] clock leaves in $chain_count chains of\
 [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $leaf_changes links between leaves, $later_links of them into a later leaf,\
 [format %.0f [expr {$link_length / double($dbu)}]] um of links from flop to flop"
puts "scan restitch: scan_en tree of $buffer_count buffers in $level levels, $dropped idle buffers dropped,\
 $new_port_buffers scan_out buffers added"
