# Scan chain procedures

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the net of a port, seen from inside any buffer that buffer_ports put on it
proc inner_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return [list $net $bterm]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set other [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
      set inner [[$inst findITerm $other] getNet]
      if {$inner eq "NULL"} {
        set inner [odb::dbNet_create $block ${port_name}_inner]
        [$inst findITerm $other] connect $inner
      }
      return [list $inner [$inst findITerm $other]]
    }
  }
  return [list $net $bterm]
}

# Build the scan_en tree level by level in the order of the sinks, so each
# buffer serves a compact group, and return the buffer count and levels
proc scan_en_tree {block sinks root_net scan_en_buffer scan_en_fanout} {
  set level 0
  set buffer_count 0
  while {[llength $sinks] > $scan_en_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $sinks]} {incr first $scan_en_fanout} {
      set group [lrange $sinks $first [expr {$first + $scan_en_fanout - 1}]]
      set name scan_en_buffer_${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $scan_en_buffer $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
      incr buffer_count
    }
    set sinks $drivers
    incr level
  }
  foreach iterm $sinks {
    $iterm connect $root_net
  }
  return [list $buffer_count $level]
}
