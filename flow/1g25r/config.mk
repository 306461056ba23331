# Guillemot-DFU 1.25 GHz recovery layout settings (release 1.3)

# The recovery keeps the grade's outline, pins, grid, Vt choice and tree
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../1g25/config.mk

# Spare islands
# An 8 x 4 grid over the field below the SRAMs and one island in each channel.
# At about 21 x 17 um of pitch no cell lies more than 20 um from an island.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)1g25r/place_spares.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 4

# Restitch, recovery and hold repair after the tree
# The recovery keeps a hold margin of 10 ps, with which its sign-off passes.
export POST_CTS_TCL = $(FLOW_DIR)1g25r/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SCAN_LEAF_BUCKET_UM = 10
export RVT_REGISTER_SLACK = 50
export RECOVER_POWER_PERCENT = 100
export RECOVER_POWER_MARGIN = 40
export LOGIC_SIZE_SLACK = 250
export LOGIC_VT_SLACK = 60
export LOGIC_VT_FLAVOURS = SL L
