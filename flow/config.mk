# Guillemot-DFU layout settings

export DESIGN_NAME = guillemot_dfu
export DESIGN_NICKNAME = guillemot_dfu
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Synthesis
# The netlist comes from the project's own synthesis step (see the Makefile).
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_DIR)/../build/flow/synth/guillemot_dfu.v)
export SDC_FILE ?= $(abspath $(FLOW_DIR)/../constraints/flow.sdc)
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup at SS, hold also at FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Synthesis at LANES = 4 gives 6,918.8 um2 of cells and 2,201.5 um2 of SRAM
# (9,120.3 um2), so 52% utilization asks for a 17,539 um2 core. The height is
# a multiple of 2.16 um, the least common multiple of the 0.27 um row and the
# 0.048 um M4 pitch, so that SRAMs flush with the north edge have their pins
# on tracks. 48 x 2.16 = 103.68 um high and 3,138 sites (169.452 um) wide
# gives 1.63:1 and 51.9%. The margin of 40 sites (2.16 um) leaves the edge
# to the pins.
export CORE_MARGIN_UM = 2.16
export CORE_WIDTH_UM = 169.452
export CORE_HEIGHT_UM = 103.68
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH_UM) + 2 * $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT_UM) + 2 * $(CORE_MARGIN_UM)" | bc)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell echo "$(CORE_WIDTH_UM) + $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT_UM) + $(CORE_MARGIN_UM)" | bc)
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)vt_plan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)floorplan.tcl

# Rows stop 1 um from every SRAM, the same as the halo.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_south.tcl

# Signals and clocks up to M7, supply alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# After the scan swap and the first repairs the cells fill 55% of the rows
# below and between the SRAMs. A target of 0.60 spreads them evenly and keeps
# room for the clock tree and hold buffers.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)layer_rc.tcl

# Clock tree
# flow/clock_tree.tcl builds the tree on a lattice of sites 5.4 um apart in x
# and y, so that no 10 x 10 um window holds more than four clock cells. About
# 12,700 registers over 15,000 um2 of rows need some 400 leaves, and the
# lattice has 499 sites. A buffer leaf takes up to 48 register clock pins
# (24 fF). A gated leaf is the x8 ICG and takes up to 44 registers or an
# estimated 50 fF with its wire, because the strongest narrow ICG reached 61
# ps of slew at TT (limit 60) with 38 fF. Stray groups of fewer than eight
# join their nearest leaf. Twelve leaves make a branch and four quadrants
# split the branches. The balance passes size each leaf toward the 80th
# percentile of the leaves' arrivals, slowing the early ones, but never past
# 60 ps of slew at SS, and any leaf over 70 ps at SS is upsized again.
export PRE_CTS_TCL = $(FLOW_DIR)cts.tcl
export CLOCK_SINKS_PER_LEAF = 48
export CLOCK_SINKS_PER_GATE = 44
export CLOCK_LEAVES_PER_BRANCH = 12
export CLOCK_LEAF_SPAN = 40
export CLOCK_BRANCH_SPAN = 50
export CLOCK_BALANCE_PASSES = 8
export CLOCK_BALANCE_STEP = 6
export CLOCK_BALANCE_TARGET = 0.8
export CLOCK_SLEW_GUARD = 60
export CLOCK_SLEW_LIMIT = 70
export CLOCK_GATE_LOAD = 50

# Repair after the tree
# The port budgets follow the tree, so flow/post_cts.tcl reads the
# constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export FLOW_SCRIPTS = $(FLOW_DIR)
export FLOW_SDC ?= $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route_report.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)route_report.tcl
