# Guillemot-DFU two-lane derivative layout settings (release 1.5)

# The derivative takes release 1.3's practices (SLVT for the repairs, spare
# islands, restitch by clock leaf, RVT registers, scripted recovery, hold
# repair last) and 1.0's power grid, in an outline of its own
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../1g25r/config.mk

# Outline
# Synthesis of revision 3 at LANES = 2 (build/2lane/flow/synth) gives
# 6,911.9 um2 with the SRAMs, so 52% utilization asks for a 13,292 um2 core.
# The height is a multiple of eight rows (2.16 um), so that the SRAM origins
# fall on the 0.048 um M4 grid: 42 x 2.16 = 90.72 um (336 rows). The width is
# a whole number of 0.054 um sites: 2,714 sites (146.556 um) gives 1.62:1 and
# 51.99%. With 1.0's 2.16 um margin the die is 150.876 x 95.04 um (14,339 um2).
export CORE_MARGIN_UM = 2.16
export CORE_WIDTH_UM = 146.556
export CORE_HEIGHT_UM = 90.72
export MAX_ROUTING_LAYER = M7

# Power grid
# Release 1.0's grid: M5 straps at 5.4 um pitch, halved over the south band's
# M6, derived on the new die by the same scripts
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_south.tcl

# Spare islands
# A 7 x 3 grid over the 146.6 x 56.1 um field below the SRAMs, about
# 20.9 x 18.7 um apart, and one island in each channel
export SPARE_COLUMNS = 7
export SPARE_ROWS = 3

# Floorplan
# Each mirrored bank's pin edge goes 20 nm west of an M5 track, as each plain
# bank's goes 20 nm east of one. The first layout left bank (0, 2)'s pins
# 40 nm from a track, and the router closed with 416 M4 spacing errors there.
export MIRRORED_PIN_TRACK = 1
