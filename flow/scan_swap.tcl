# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the net behind the scan_en port
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Keep the TAP, the reset synchronizer and both synchronizer stages off the chains
set unscanned_patterns {u_tap* *rst_sync_stage* *sync_stage1* *sync_stage2*}

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set unscanned 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set unscanned 1
    }
  }
  if {$unscanned} {
    incr skipped
    continue
  }

  # Rebuild as the scan twin of the same drive and Vt; swapMaster refuses the extra pins
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flops swapped to SDFH, $skipped kept plain by name"
