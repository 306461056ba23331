# Slew at every clock-tree pin

source [file join [file dirname [info script]] read_layout.tcl]

# Read the tree's nets, listed from the layout
set handle [open $::env(CHECK_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

# Take the worst rising or falling slew of every pin on them
set count 0
set unknown 0
set worst {0 none}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "missing net: $name"
    incr unknown
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    incr count
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
}
puts [format "SLEW pins %d unknown %d worst %.2f at %s" $count $unknown {*}$worst]
