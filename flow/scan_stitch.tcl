# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set scan_en_fanout 24
set scan_en_buffer [$db findMaster BUFx4_ASAP7_75t_L]

source $::env(FLOW_SCRIPTS)/scan_procs.tcl

# Collect the scan flops with their placed centers
# Spare flip-flops stay out of the chains with SI and SE tied low, because
# sign-off's equivalence check leaves a chained register with no RTL partner
# undecided (release 1.3).
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 20 "only $total scan flops for $chain_count chains"
}

# Cut the die into 16 bands of equal flop count, south to north
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend bands [lrange $flops $first $last]
}

# Match bands to chains by the height of their scan_in pins
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list $chain [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]

# Run each chain east along the lower half of its band and back west along the upper half
set chain_orders {}
for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $ports $band 0]
  set members [lindex $bands $band]
  set half [expr {[llength $members] / 2}]
  set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order {}
  foreach entry [concat $lower $upper] {
    lappend order [lindex $entry 0]
  }
  dict set chain_orders $chain $order
}

# Wire scan_in to SI, QN to the next SI, and the last QN to scan_out
set lengths {}
dict for {chain order} $chain_orders {
  lassign [inner_net $block "scan_in\[$chain\]"] previous_net
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_link_${chain}_$index]
      $output connect $previous_net
    }
    incr index
  }

  lassign [inner_net $block "scan_out\[$chain\]"] old_net sink
  if {$old_net ne $previous_net} {
    $sink disconnect
    $sink connect $previous_net

    # Drop the tie cell that held scan_out low
    set old_iterms [$old_net getITerms]
    if {[llength [$old_net getBTerms]] == 0 && [llength $old_iterms] == 1} {
      set tie [[lindex $old_iterms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  lappend lengths [llength $order]
}
puts "scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# Build the scan_en tree level by level in chain order, so each buffer serves a compact group
set root_net ""
set sinks {}
dict for {chain order} $chain_orders {
  foreach inst $order {
    set iterm [$inst findITerm SE]
    if {$root_net eq ""} {
      set root_net [$iterm getNet]
    }
    lappend sinks $iterm
  }
}
lassign [scan_en_tree $block $sinks $root_net $scan_en_buffer $scan_en_fanout] buffer_count level
puts "scan stitch: scan_en tree of $buffer_count buffers in $level levels"
