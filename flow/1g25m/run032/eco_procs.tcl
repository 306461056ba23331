# Metal-only ECO steps

set ::eco_block [ord::get_db_block]
set ::eco_touched {}
set ::eco_taken {}
set ::eco_list {}

# Find an instance by its name in the database, or stop
proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "eco: no instance $name"
  }
  return $inst
}

# Find a net by its name and check the cell and pin that drive it
proc eco_net {name driver pin} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 81 "eco: no net $name"
  }
  set iterm [[eco_inst $driver] findITerm $pin]
  if {[$iterm getNet] ne $net} {
    utl::error FLW 82 "eco: net $name is not driven by $driver/$pin"
  }
  return $net
}

# Return the net on an instance's pin
proc eco_pin_net {name pin} {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 83 "eco: $name/$pin is not connected"
  }
  return $net
}

# Record a line of the ECO list
proc eco_record {kind name detail comment} {
  lappend ::eco_list [list $kind $name $detail $comment]
  puts "eco: $kind $name $detail: $comment"
}

# Take a spare cell: lift its dont_touch and list it
proc eco_take {name comment} {
  set inst [eco_inst $name]
  if {![string match spare_* $name]} {
    utl::error FLW 84 "eco: $name is not a spare cell"
  }
  if {[lsearch -exact $::eco_taken $name] >= 0} {
    utl::error FLW 85 "eco: spare $name taken twice"
  }
  $inst setDoNotTouch 0
  lappend ::eco_taken $name
  eco_record spare $name [[$inst getMaster] getName] $comment
  return $inst
}

# Give an output pin a new net of its own
proc eco_drive {name pin net_name comment} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 86 "eco: $name/$pin already drives [[$iterm getNet] getName]"
  }
  set net [odb::dbNet_create $::eco_block $net_name]
  $iterm connect $net
  lappend ::eco_touched $net
  eco_record net $net_name new $comment
  return $net
}

# Move an input pin from its net to another one; a tie net keeps its dont_touch
proc eco_connect {name pin net comment} {
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::eco_touched $old
    set kind [expr {[string match spare_* [$old getName]] ? "tie" : "cut"}]
    eco_record net [$old getName] $kind "$name/$pin leaves it"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend ::eco_touched $net
  eco_record net [$net getName] joined "$name/$pin: $comment"
}

# Hold the taken spares against later repair again
proc eco_hold_spares {} {
  foreach name $::eco_taken {
    [eco_inst $name] setDoNotTouch 1
  }
}

# Write the ECO list as a table with a header line
proc eco_write_list {path} {
  set out [open $path w]
  puts $out "kind\tname\tdetail\tcomment"
  foreach row $::eco_list {
    puts $out [join $row "\t"]
  }
  close $out
}
