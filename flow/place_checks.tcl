# Placed design checks

set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}

# Find unclocked registers, untimed endpoints and loops
set gaps_file $::env(LAYOUT_DB).gaps
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $gaps_file
set gaps [string trim [read [open $gaps_file]]]
if {$gaps ne ""} {
  puts $gaps
  lappend failures "constraint gaps"
}

# Check legal placement and both supply nets
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "placement"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "supply $net"
  }
}

# Check every SRAM: fixed, inside the core, on the M4 pitch, apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set m4_pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend failures "$name outside the core"
  }
  if {[$box yMin] % $m4_pitch != 0} {
    lappend failures "$name off the M4 pitch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
puts "place checks: [llength $macros] SRAMs checked"

if {[llength $failures] > 0} {
  puts "place checks: FAIL ([join $failures {, }])"
  exit 1
}
puts "place checks: PASS"
