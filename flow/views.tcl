# Hand-off views

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set views $::env(VIEWS)
set design guillemot_dfu
set spef $views/${design}_$corner.spef

# Read this corner's cells alone, so that no arc takes another corner's delay
# Where the kit holds two releases of a library, the older one is read, as in the flow.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]] 0]
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_db $::env(LAYOUT_DB)

# Extract the routed wires
# The platform has one set of rules for every corner.
if {$step eq "parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: corner $corner: [file tail $spef]"
  exit
}

read_spef $spef

# Write a mode's constraints with the port budgets resolved on the final tree
if {$step eq "mode"} {
  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/${design}_$mode.sdc
  puts "views: mode $mode: [file tail $views/${design}_$mode.sdc]"
  exit
}

if {$step ne "model"} {
  error "views: unknown step $step"
}

# Read the func constraints without driving cells
# write_timing_model would count a port's driving cell into every arc of the model.
set source [open $views/${design}_func.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set model_sdc $views/${design}_${corner}_model.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Report the mean clock insertion delay and the load of the clock pin for the integration notes
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals $late
  }
}
with_output_to_variable text [list report_net -digits 3 clk]
if {![llength $arrivals] || ![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
  error "views: no clock arrivals or no load on clk"
}
set clock_load [expr {$high ne "" ? $high : $low}]
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set fh [open $views/${design}_${corner}_clock.txt w]
puts $fh [format "corner %s mean_insertion_ps %.1f registers %d min_ps %.1f max_ps %.1f clk_load_ff %s" $corner $insertion \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $clock_load]
close $fh
puts [format "views: corner %s: mean clock insertion %.1f ps over %d registers, clk load %s fF" $corner $insertion [llength $arrivals] $clock_load]

# Leave the clock source latency out, as the model carries the tree's own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: corner $corner: [file tail $views/${design}_$corner.lib] from [file tail $model_sdc]"
report_worst_slack -max
report_worst_slack -min

# Time each port alone for the model check
# The model leaves the clock uncertainty to the top, and its port checks count from
# an input edge at the clock edge, so both are set to zero here.
set_clock_uncertainty 0 [all_clocks]
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk tck}} continue
  set clock [expr {[get_full_name $port] in {tms tdi trst_n} ? "tck" : "core_clk"}]
  set_input_delay 0 -clock $clock $port
}

# Report each port's worst late and early path
set port_report $views/${design}_${corner}_ports.rpt
file delete $port_report
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk tck}} continue
  set direction [get_property $port direction]
  foreach delay {max min} {
    set fh [open $port_report a]
    puts $fh "port $name $direction $delay"
    close $fh
    if {$direction eq "input"} {
      report_checks -from $port -path_delay $delay -format full -digits 3 >> $port_report
    } else {
      report_checks -to $port -path_delay $delay -format full -digits 3 >> $port_report
    }
  }
  incr timed
}
puts "views: corner $corner: [file tail $port_report], $timed ports"

# Write the abstract and the netlists once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Give the M8 and M9 straps as supply pins, and keep the obstructions to M1 to M7
  # The abstract blocks every layer in use over the whole die, so M8 would be an obstruction and M9 both.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    set rects($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend rects($net_name) [format "        RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  set source [open $views/$design.lef]
  set lines [split [read $source] \n]
  close $source
  set text {}
  set pin ""
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    }
    if {[regexp {^    LAYER (M8|M9) ;} $line] && $pin eq ""} {
      set skip 1
      incr dropped
      continue
    }
    if {$skip && [regexp {^     RECT} $line]} {
      continue
    }
    set skip 0
    if {$pin in {VDD VSS} && [regexp {^      LAYER M9 ;} $line]} {
      lappend text "      LAYER M8 ;" {*}$rects($pin)
    }
    lappend text $line
  }
  if {$dropped != 2 || ![llength $rects(VDD)] || ![llength $rects(VSS)]} {
    error "views: the abstract's M8 and M9 obstructions or the M8 straps were not found"
  }
  set target [open $views/$design.lef w]
  puts -nonewline $target [join $text \n]
  close $target
  puts "views: [llength $rects(VDD)] VDD and [llength $rects(VSS)] VSS straps on M8 given as supply pins"
  write_verilog $views/${design}_physical.v
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: [file tail $views/$design.lef], [file tail $views/$design.v], [file tail $views/${design}_physical.v]"
}
