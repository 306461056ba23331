# Placement picture by unit

# Stop on a missing input, because an error would leave the GUI waiting
foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_PICTURE} {
  if {![info exists ::env($name)]} {
    puts "placement picture: $name is not set"
    exit 1
  }
}
if {![file readable $::env(LAYOUT_DEF)]} {
  puts "placement picture: cannot read $::env(LAYOUT_DEF)"
  exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Give each unit a highlight group
# The GUI has eight highlight groups and one selection colour, so the clock cells take the last group and u_mbist and u_tap share the selection colour. That colour is the yellow of group 1 too, and the labels tell them apart from lane 0.
set groups {u_ingress 0 lane0 1 lane1 2 lane2 3 lane3 4 u_egress 5 u_fifo 6}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string match u_egress.u_fifo.* $name]} {
    return u_fifo
  }
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^(u_ingress|u_egress|u_mbist|u_tap)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_\w+)\.} $name]} {
    return other
  }
  return ""
}

# Label the cells that keep their hierarchical names
set labels {}
set unnamed {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  incr cells
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    dict set labels $inst $unit
  } else {
    lappend unnamed $inst
  }
}
puts "placement picture: $cells cells, [dict size $labels] named by unit"

# Give each unnamed cell the unit that most of its neighbours have
# Synthesis flattens the logic, so only registers keep their unit in the name. Nets of more than 24 pins (enables, resets, scan_en) are skipped because they join units.
for {set pass 1} {$pass <= 12 && [llength $unnamed] > 0} {incr pass} {
  set still {}
  set found {}
  foreach inst $unnamed {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 24} {
        continue
      }
      foreach other $pins {
        set neighbour [$other getInst]
        if {[dict exists $labels $neighbour]} {
          dict incr votes [dict get $labels $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend found $inst $best
  }
  foreach {inst unit} $found {
    dict set labels $inst $unit
  }
  puts "placement picture: pass $pass labelled [expr {[llength $found] / 2}], [llength $still] left"
  set unnamed $still
  if {[llength $found] == 0} {
    break
  }
}

# Find the clock cells by tracing clk through buffers, inverters and clock gates
set clock_cells {}
set frontier [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen $inst] || ![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        continue
      }
      dict set seen $inst 1
      lappend clock_cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
puts "placement picture: [llength $clock_cells] clock cells on the clk tree"

# Show outlines and pins only
# The supply straps and the cells' own layers hide the placement at this scale.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Colour the cells by unit, with the clock cells on top
set count {}
set sums {}
dict for {inst unit} $labels {
  dict incr count $unit
  lassign [$inst getLocation] x y
  if {[dict exists $sums $unit]} {
    lassign [dict get $sums $unit] sum_x sum_y
    set x [expr {$x + $sum_x}]
    set y [expr {$y + $sum_y}]
  }
  dict set sums $unit [list $x $y]
  if {[dict exists $seen $inst] || $unit eq "other"} {
    continue
  }
  if {$unit in {u_mbist u_tap}} {
    gui::selection_add_inst [$inst getName]
  } else {
    gui::highlight_inst [$inst getName] [dict get $groups $unit]
  }
}
foreach inst $clock_cells {
  gui::highlight_inst [$inst getName] 7
}

# Name each unit at the centre of its cells
foreach unit {u_ingress lane0 lane1 lane2 lane3 u_egress u_fifo u_mbist u_tap} {
  if {![dict exists $count $unit]} {
    puts "placement picture: $unit has no cells"
    continue
  }
  set cells [dict get $count $unit]
  lassign [dict get $sums $unit] sum_x sum_y
  set x [expr {$sum_x / double($cells) / $dbu}]
  set y [expr {$sum_y / double($cells) / $dbu}]
  set text $unit
  if {$unit eq "u_fifo"} {
    set text u_egress.u_fifo
  } elseif {[regexp {^lane(\d+)$} $unit -> lane]} {
    set text "g_lane\[$lane\].u_lane"
  }
  add_label -position [list $x $y] -color white -size 14 $text
  puts [format "placement picture: %-9s %6d cells, centre at (%.1f, %.1f) um" $unit $cells $x $y]
}
set others [expr {[dict exists $count other] ? [dict get $count other] : 0}]
puts "placement picture: $others other cells, [llength $unnamed] left unlabelled"

# Mark every pin with a short tick into the margin
set ticks 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < 1.0} {
    gui::add_ruler $x 0 $x 1.5 "" pin_$ticks 0
  } else {
    gui::add_ruler 0 $y 1.5 $y "" pin_$ticks 0
  }
  incr ticks
}
puts "placement picture: $ticks signal pins"

# Write the picture
set width 1600
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width -area [list 0 0 $die_width $die_height] $::env(LAYOUT_PICTURE)
puts "placement picture: [file tail $::env(LAYOUT_PICTURE)]"
exit
