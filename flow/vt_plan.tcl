# Flip-flop and clock gate Vt

# Bar the cells before the repair at the end of the floorplan step, which reads no list of its own
set_dont_use $::env(DONT_USE_CELLS)

# Move the clock gates to LVT with the flip-flops and clock buffers
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} $name -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    incr swapped
  }
}
puts "vt plan: $swapped clock gates moved to LVT"
