# Spare islands and scan stitch after global placement

source $::env(FLOW_SCRIPTS)/1g25r/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the SRAM band and the channels between each mirrored bank and its partner
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set banks [lsort -real -index 0 $banks]
set band_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
set band_top [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]

# Lay the field below the band out in columns and rows of islands
# An island sits at the centre of each cell of an 8 x 4 grid, so that no point
# of the field is more than about 15 um from one. Each island is two rows high
# and about 3 um wide.
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set field_top [expr {$band_bottom - 1.0}]
set pitch_x [expr {($core_right - $core_left) / $columns}]
set pitch_y [expr {($field_top - $core_bottom) / $rows}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend places r${row}c$column [expr {$core_left + ($column + 0.5) * $pitch_x - 1.5}] \
      [expr {$core_bottom + ($row + 0.5) * $pitch_y - 0.27}]
  }
}

# Put one island at mid-height in each channel
# The SRAM pins and their hold buffers line the channel's sides, so the island
# takes the middle of its width.
for {set index 0} {$index < [llength $banks] - 1} {incr index 2} {
  set left [lindex $banks $index 1]
  set right [lindex $banks [expr {$index + 1}] 0]
  lappend places ch[expr {$index / 2}] [expr {($left + $right) / 2 - 1.5}] \
    [expr {($band_bottom + $band_top) / 2 - 0.27}]
}

# Build the islands, clocked from the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
foreach {island x y} $places {
  set insts [spare_island $island $x $y $clock_net]
  set lo [$block findNet ${::spare_prefix}${island}_lo]
  foreach cell {ff0 ff1} {
    set flop [$block findInst ${::spare_prefix}${island}_$cell]
    [$flop findITerm SI] connect $lo
    [$flop findITerm SE] connect $lo
  }
  spare_hold $insts
  incr spare_count [llength $insts]
}
puts [format "spare islands: %d islands, %d cells, field pitch %.1f x %.1f um" \
  [expr {[llength $places] / 3}] $spare_count $pitch_x $pitch_y]

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
