# Block views read back

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set test_dir $::env(TEST_DIR)
set design guillemot_dfu
set failures 0

proc fail {message} {
  puts "read back: FAIL $message"
  incr ::failures
}

# Read the kit, then the block's abstract and model
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$design.lef
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_2*.lib*]] 0]
read_liberty $views/${design}_$corner.lib
read_verilog $test_dir/view_top.v
link_design view_top
read_sdc $test_dir/view_top.sdc

# Find the die and pin count of the layout
set def [open $::env(LAYOUT_DEF)]
set def_pins -1
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
  if {[regexp {^PINS (\d+)} $line -> def_pins]} break
}
close $def
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# Compare the abstract's size with the die
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no $design in the abstract"
  exit 1
}
set units [[ord::get_db] getDbuPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts "read back: abstract $width x $height um, die $die_width x $die_height um"
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "abstract size differs from the die"
}

# Count the pins and the layers of their shapes
set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    fail "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    if {![llength [lsearch -all -inline -regexp $layers {^M[89]$}]]} {
      fail "supply pin [$mterm getName] is not on M8 or M9: $layers"
    }
  } else {
    incr signal_pins
    foreach layer $layers {
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "signal pin [$mterm getName] on $layer"
      }
    }
  }
}
puts "read back: abstract pins: $signal_pins signal, $supply_pins supply; DEF pins $def_pins"
if {$signal_pins + $supply_pins != $def_pins} {
  fail "the abstract has [expr {$signal_pins + $supply_pins}] pins and the layout $def_pins"
}
if {$supply_pins < 2} {
  fail "the abstract has $supply_pins supply pins"
}

# Check that obstructions cover M1 to M7
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "read back: obstructions on $obstructed"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} {
    fail "no obstruction on $layer"
  }
}

# Count the model's pins and arcs on the instance
set model_pins [llength [get_pins u_dfu/*]]
set arcs [llength [get_timing_edges -of_objects [get_cells u_dfu]]]
puts "read back: model pins $model_pins, timing arcs $arcs"
if {$model_pins != $signal_pins} {
  fail "the model has $model_pins pins and the abstract $signal_pins"
}
if {$arcs == 0} {
  fail "the model has no arcs"
}

# Time the top through the block's ports
set report [file join [file dirname $views] view_top_$corner.rpt]
set paths {
  input {-to u_dfu/s_axis_tdata[0]}
  handshake {-to u_dfu/m_axis_tready}
  output {-through u_dfu/m_axis_tdata[0]}
  ready {-through u_dfu/s_axis_tready}
  tap {-through u_dfu/tdo}
}
file delete $report
foreach {label selection} $paths {
  foreach delay {max min} {
    report_checks {*}$selection -path_delay $delay -format full -digits 2 > $report.part
    set source [open $report.part]
    set text [read $source]
    close $source
    file delete $report.part
    set log [open $report a]
    puts $log $text
    close $log
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      fail "no $delay path for $label ($selection)"
      continue
    }
    puts "read back: $label $delay slack $slack"
  }
}

if {$failures} {
  puts "read back: $corner FAIL, $failures failures"
  exit 1
}
puts "read back: $corner PASS"
