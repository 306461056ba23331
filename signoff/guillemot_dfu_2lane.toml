# Guillemot-DFU two-lane derivative (release 1.5) sign-off configuration
include = ["signoff/guillemot_dfu_2lane.limits.toml", "signoff/guillemot_dfu_2lane.bumps.toml"]
design = "2lane/design.json"

# the derivative's layout that sign-off reads; -D stage=3_place judges the placed design, -D results=DIR a saved copy
[vars]
stage = "6_final"
results = "build/2lane/flow/results"

[files]
synth = "$results/1_synth.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# own model: the kit's fakeregfile model has other pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["build/2lane/src/rtl/models/dfu_fault_pkg.sv", "build/2lane/src/rtl/models/fakeregfile_128x64.sv"]
# the kit's typical-only view without its placeholder energies, so that each SRAM counts exactly 2.0 mW
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
workload = "test=virus,period_ns=0.889"

# goals of the derivative (Guillemot-DFU specification, The two-lane derivative (release 1.5)),
# derived from its synthesized netlist and releases 1.0 and 1.3 before its first layout
# cell area with the spare islands
[[goal]]
figure = "cell_area_um2"
max = 6750

# virus power at 889 ps
[[goal]]
figure = "power_mw"
max = 45.0

# leakage at the typical corner, without the SRAMs
[[goal]]
figure = "leakage_power_mw"
max = 0.030
