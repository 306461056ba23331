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

# Build both trees from the ports, with LVT buffers and a bound on skew
# A trunk of our own with the leaves built under its taps left the clock gates' branches unbalanced (215 ps of skew), so the tree builder balances the whole tree.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::env(CTS_ARGS) [list -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr root_only]
