# Guillemot-DFU revision 3 as a metal-only ECO on release 1.3 (release 1.4) sign-off configuration
include = ["signoff/guillemot_dfu_1g25.limits.toml", "signoff/guillemot_dfu.bumps.toml"]
design = "1g25m/design.json"

# the ECO's layout that sign-off reads (-D results=DIR for a saved copy), and
# revision 3's RTL synthesized with 1.3's script and constraints as the
# reference of the equivalence check only
[vars]
stage = "6_final"
results = "build/1g25m/flow/results"
synth = "build/1g25m/flow/synth/guillemot_dfu.v"

[files]
synth = "$synth"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# own model: the kit's fakeregfile model has other pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["build/1g25m/src/rtl/models/dfu_fault_pkg.sv", "build/1g25m/src/rtl/models/fakeregfile_128x64.sv"]
# the kit's typical-only view without its placeholder energies, so that each SRAM counts exactly 2.0 mW
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/1g25/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g25/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/1g25/bist.sdc"]

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and stitched again by clock leaf after the clock tree"

# reserved input bits
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "s_axis_tuser[15:13] are reserved and ignored by the specification, so they are not registered"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.rst_sync_stage1"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous and is synchronized on both edges by three flops before it resets the core"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "trst_n clears the TAP flops asynchronously and is released without a synchronizer (review finding R5); the release is safe because Test-Logic-Reset holds while TMS is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "the memory test request enters the core through a two-flop synchronizer, and only its rising edge after the second stage starts a test"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_busy", "u_mbist.status_done", "u_mbist.status_aborted"]
reason = "the memory test flags reach the TAP through a two-flop synchronizer and each holds until the next test or reset"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_fail_mask", "u_mbist.status_passed"]
to = ["u_tap.dr_shift"]
reason = "the fail mask and passed change only when done changes, and the TAP captures them only while its synchronized done is high"

[power]
workload = "test=virus,period_ns=0.8"

# only wires and vias may change against the routed 1.3 layout
[frozen]
start = "build/1g25r/flow/results/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision 3 is a metal-only fix through 1.3's spare cells: every cell, fill included, stays where 1.3 put it, and the block stays a drop-in with 1.0's ports, pins, pin order and outline"

# metal-only goals (Guillemot-DFU specification, Revision 3 as a metal-only ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 47 nets estimated, with room for spare buffers
[[goal]]
figure = "nets_rerouted"
max = 60

# 1.3's goals hold
[[goal]]
figure = "cell_area_um2"
max = 8750

[[goal]]
figure = "power_mw"
max = 60.3

[[goal]]
figure = "leakage_power_mw"
max = 0.040
