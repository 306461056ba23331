# Setup slack by path class

# Propagate the clock before the constraints are read, so that port budgets count from the mean arrival
# Before the tree, CLASS_IDEAL_CLOCKS=1 keeps the clocks ideal instead.
set ideal [expr {[info exists ::env(CLASS_IDEAL_CLOCKS)] && $::env(CLASS_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
source [file join [file dirname [info script]] signoff read_layout.tcl]
if {$ideal} {
  unset_propagated_clock [all_clocks]
}

# Name the classes by endpoint and startpoint, first match wins
set classes {
  {stream inputs}            {^(s_axis_|m_axis_tready)}  {.*}
  {stream outputs}           {.*}                         {^(m_axis_|s_axis_tready)}
  {combine loop}             {(u_bank_|u_accumulate)}     {(u_accumulate|u_bank_.*/(wd|wa|ra|wen|ren|bw))}
  {SRAM inputs}              {.*}                         {u_bank_}
  {lane datapath}            {.*}                         {g_lane}
  {ingress and configuration} {.*}                        {(u_ingress|u_sideband)}
  {output FIFO and egress}   {.*}                         {u_egress}
  {memory test and TAP}      {.*}                         {(u_mbist|u_tap|tdo)}
  {other}                    {.*}                         {.*}
}

# Take the worst path to each endpoint
set limit [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 100000}]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
puts "path classes: [llength $paths] endpoints at the $corner corner"

# Sort each path into its class
set figures [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  foreach {name from to} $classes {
    if {[regexp $from $start] && [regexp $to $end]} {
      break
    }
  }
  if {![dict exists $figures $name]} {
    dict set figures $name [list 0 0 $slack $start $end]
  }
  lassign [dict get $figures $name] count failing worst first last
  incr count
  if {$slack < 0} {
    incr failing
  }
  dict set figures $name [list $count $failing $worst $first $last]
}

# Print one row a class
foreach {name from to} $classes {
  if {![dict exists $figures $name]} {
    puts [format "class: %-26s endpoints 0" $name]
    continue
  }
  lassign [dict get $figures $name] count failing worst first last
  puts [format "class: %-26s endpoints %6d failing %5d worst %8.1f ps from %s to %s" \
    $name $count $failing $worst $first $last]
}
