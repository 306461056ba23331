# Core clock arrival at every sink

source [file join [file dirname [info script]] read_layout.tcl]

# Collect flops and SRAM clock pins on core_clk, leaving out the gates inside the tree
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macro_pins 0
foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
  dict set sinks [get_full_name $pin] $pin
  incr macro_pins
}

# Load one SRAM clock net with 200 fF, or the clock's root net with 100 fF, to see the checks fail
set mutation [expr {[info exists ::env(CHECK_MUTATE)] ? $::env(CHECK_MUTATE) : ""}]
if {$mutation eq "late-sram"} {
  set pin [lindex [get_pins -hierarchical */rclk] 0]
  set_load 200 [get_nets -of_objects $pin]
  puts "mutation: 200 fF on the clock net of [get_full_name $pin]"
} elseif {$mutation eq "late-root"} {
  set_load 100 [get_ports clk]
  puts "mutation: 100 fF on the clock's root net"
} elseif {$mutation ne ""} {
  puts "mutation: $mutation unknown"
  exit 1
}

# Report each sink's late rising arrival
set earliest ""
set latest ""
set unreached 0
set total 0.0
foreach {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unreached
    continue
  }
  set total [expr {$total + $arrival}]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
}

puts "sinks: [dict size $sinks] ($macro_pins SRAM clock pins), $unreached without an arrival"
if {$earliest eq ""} {
  puts "ARRIVAL none"
  exit 1
}
puts [format "earliest: %.1f ps at %s" {*}$earliest]
puts [format "latest: %.1f ps at %s" {*}$latest]
set mean [expr {$total / ([dict size $sinks] - $unreached)}]
puts [format "mean: %.1f ps" $mean]
puts [format "ARRIVAL corner %s sinks %d unreached %d min %.2f max %.2f mean %.2f" \
  $corner [dict size $sinks] $unreached [lindex $earliest 0] [lindex $latest 0] $mean]
