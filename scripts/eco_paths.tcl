# Slack of the paths through an ECO's pins

set ::clock_tree_built 1
source [file join [file dirname [info script]] signoff read_layout.tcl]
set guard_ps [expr {[info exists ::env(ECO_GUARD_PS)] ? $::env(ECO_GUARD_PS) : 10.0}]

# Collect each pin that joined a net, from the ECO list
set list_file [open $::env(ECO_LIST)]
gets $list_file header
if {$header ne "kind\tname\tdetail\tcomment"} {
  puts "eco paths: FAIL $::env(ECO_LIST) has no ECO list header"
  exit 1
}
set pins {}
while {[gets $list_file line] >= 0} {
  lassign [split $line "\t"] kind name detail comment
  if {$kind eq "net" && $detail eq "joined" && [regexp {^([^ ]+)/([A-Z0-9]+):} $comment -> inst pin]} {
    lappend pins "$inst/$pin"
  }
}
close $list_file
set pins [lsort -unique $pins]
if {![llength $pins]} {
  puts "eco paths: FAIL no joined pins in $::env(ECO_LIST)"
  exit 1
}

# Setup at the slow corner, hold at the fast one
set type [expr {$corner eq "slow" ? "max" : "min"}]
set worst 1e9
set worst_pin ""
set missing 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco paths: pin $name not found"
    incr missing
    continue
  }
  # Each path group gives its own worst path, so take the worst of them
  set path ""
  foreach candidate [find_timing_paths -through $pin -path_delay $type -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    puts [format "eco paths: %-44s unconstrained" $name]
    continue
  }
  set slack [expr {[get_property $path slack]}]
  puts [format "eco paths: %-44s %s %8.1f ps from %s to %s" $name $type $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $name
  }
}

# Judge setup against the guard band and hold against zero
set bound [expr {$type eq "max" ? $guard_ps : 0.0}]
set verdict [expr {$missing == 0 && $worst >= $bound ? "PASS" : "FAIL"}]
puts [format "eco paths: %s %d pins, worst %s slack %.1f ps at %s (bound %.1f ps), %d pins missing" \
  $verdict [llength $pins] $type $worst $worst_pin $bound $missing]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
