# Guillemot-DFU 1.25 GHz layout settings

# The grade keeps release 1.0's outline, pins, grid and hooks
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

# Threshold voltages
# SLVT shares the LVT and RVT footprints, so the repairs may swap critical cells to it at no area cost.
export ASAP7_USE_VT = LVT RVT SLVT
