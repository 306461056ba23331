# Clock cell density

# Collect every buffer, inverter and clock gate of the clock trees, from the clock ports down to the registers
proc clock_cells {ports} {
  set block [ord::get_db_block]
  set cells {}
  set seen {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Count clock cells in every 10 x 10 um window on a 1 um grid, by cell centre
proc clock_window_check {stage {limit 4} {window 10}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die dx] / double($dbu)))}]
  set rows [expr {int(ceil([$die dy] / double($dbu)))}]
  set cells [clock_cells {clk tck}]

  # Bin the centres into 1 um squares
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $rows} {incr j} {
      set bins($i,$j) 0
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    set i [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
    set j [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
    incr bins($i,$j)
  }

  # Build prefix sums so that each window costs four lookups
  for {set i 0} {$i <= $columns + 1} {incr i} {
    set sum($i,0) 0
  }
  for {set j 0} {$j <= $rows + 1} {incr j} {
    set sum(0,$j) 0
  }
  for {set i 1} {$i <= $columns + 1} {incr i} {
    for {set j 1} {$j <= $rows + 1} {incr j} {
      set sum($i,$j) [expr {$bins([expr {$i - 1}],[expr {$j - 1}]) + $sum([expr {$i - 1}],$j) + $sum($i,[expr {$j - 1}]) - $sum([expr {$i - 1}],[expr {$j - 1}])}]
    }
  }

  # Slide the window and keep the worst and every window over the limit
  set worst 0
  set worst_at {}
  set over 0
  for {set x 0} {$x + $window <= $columns + 1} {incr x} {
    for {set y 0} {$y + $window <= $rows + 1} {incr y} {
      set x1 [expr {$x + $window}]
      set y1 [expr {$y + $window}]
      set count [expr {$sum($x1,$y1) - $sum($x,$y1) - $sum($x1,$y) + $sum($x,$y)}]
      if {$count > $limit} {
        incr over
      }
      if {$count > $worst} {
        set worst $count
        set worst_at [list $x $y]
      }
    }
  }
  puts "clock window: $stage: [llength $cells] clock cells, at most $worst in a $window x $window um window (at $worst_at um), $over windows over $limit"
  return $over
}

# Run alone on a saved database
# CLOCK_WINDOW_FAULT stacks one cell more than the limit in a single window first, to show that the check fails.
if {[info exists ::env(CLOCK_WINDOW_DB)]} {
  read_db $::env(CLOCK_WINDOW_DB)
  set limit 4
  if {[info exists ::env(CLOCK_WINDOW_LIMIT)]} {
    set limit $::env(CLOCK_WINDOW_LIMIT)
  }
  if {[info exists ::env(CLOCK_WINDOW_FAULT)]} {
    set cells [lrange [clock_cells {clk tck}] 0 $limit]
    set step 0
    foreach inst $cells {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {20000 + $step % 8 * 1000}] [expr {20000 + $step / 8 * 1000}]
      incr step
    }
    puts "clock window: fault: [llength $cells] clock cells moved into one window"
  }
  if {[clock_window_check [file tail $::env(CLOCK_WINDOW_DB)] $limit] > 0} {
    puts "clock window: FAIL"
    exit 1
  }
  puts "clock window: PASS"
}
