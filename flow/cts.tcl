# Clock tree settings

set block [ord::get_db_block]

# Estimate clock wires on M5, not at the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own, far ahead of the registers. post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend ::sram_clock_pins [list [$inst getName] $pin]
    }
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Build both trees on the lattice
# The tree builder left up to 13 clock cells in a 10 x 10 um window, because the registers of different gates sit mixed and its leaf clusters overlap. The project's own tree puts every clock cell on a reserved lattice site and clones each gate for every leaf of its registers.
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

# Skip the tree builder, which the stage calls next
rename ::clock_tree_synthesis ::clock_tree_builder
proc ::clock_tree_synthesis {args} {
  puts "clock tree: built on lattice sites by clock_tree.tcl, tree builder skipped"
}
