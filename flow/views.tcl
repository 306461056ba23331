# Hand-off views

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set design guillemot_dfu

# Read this corner's cells alone, so that no arc takes another corner's delay
# Where the kit holds two releases of a library, the older one is read, as in the flow.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set libs $platform/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]] 0]
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_db $::env(LAYOUT_DB)

# Write each mode's constraints with the port budgets resolved on the final tree, from the corner's SPEF
set spef $views/${design}_$corner.spef
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/${design}_$mode.sdc
  puts "views: mode $mode: [file tail $views/${design}_$mode.sdc]"
  exit
}

# Extract the routed wires; the platform has one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Read the flow's constraints without driving cells
# write_timing_model would count a port's driving cell into every arc of the model.
set source [open $::env(LAYOUT_SDC)]
set model_sdc $views/${design}_$corner.model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]

# Leave the clock source latency out, as the model carries the tree's own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: corner $corner: [file tail $views/${design}_$corner.lib], [file tail $spef]"
report_worst_slack -max
report_worst_slack -min

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: [file tail $views/$design.lef], [file tail $views/$design.v]"
}
