# Layout and constraints for a timing session

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# Read the kit and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Annotate wires from the extracted SPEF, extract them here, or estimate them from placement
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: $::env(CHECK_SPEF)"
} elseif {$::env(CHECK_RCX) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX)
  set spef [file join $::env(CHECK_WORK) $corner.spef]
  write_spef $spef
  read_spef $spef
  puts "parasitics: extracted here with [file tail $::env(CHECK_RCX)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
