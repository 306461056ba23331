# Guillemot-DFU 1.25 GHz layout settings

# The grade keeps release 1.0's outline, pins, grid and hooks
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

# Threshold voltages
# SLVT shares the LVT and RVT footprints, so the repairs may swap critical cells to it at no area cost.
export ASAP7_USE_VT = LVT RVT SLVT

# Power grid
# M5 straps at half release 1.0's pitch outside the south band (specification, Speed grade 1.25 GHz)
export PDN_TCL = $(FLOW_DIR)1g25/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)1g25/pdn_bands.tcl

# Hold margin
# At FF sign-off's extraction gave two ingress register paths of the grade
# 11 ps less hold slack than the layout's timing, so the grade repairs hold to
# 12 ps.
export HOLD_SLACK_MARGIN = 12
