# Guillemot-DFU

Guillemot-DFU is the burst HDR depth-fusion block of a phone depth processor. It
takes the subframes of an iToF burst as an AXI4-Stream of four-pixel beats, forms
each pixel's I/Q phasor, weights it by integration time over the estimated noise
variance, votes out subframes whose phase strays, and accumulates the result per
pixel and modulation frequency in eight 128 x 64 two-port SRAMs. On a frequency's
last subframe it sends out 16-bit mantissas with a shared exponent and an 8-bit
confidence. A March C- memory test runs behind an IEEE 1149.1 TAP. The block is
one flat level, `guillemot_dfu`, in ASAP7 at 1.125 GHz (889 ps) at the slow corner,
with four pixel lanes (`LANES` = 4), on a 173.772 x 108.0 um die.

Release 1.1 is **signed off**. It is revision 2 of the block, made as an ECO on
the routed database of release 1.0: the status packet's rejected and gated
counts are 32 bits and wrap, the packet carries a revision field reading 2, and
the IDCODE reads 0x2DF00001. Run 013 is `make signoff` from a clean checkout of
commit 62c5c24 with an empty build folder. It rebuilt release 1.0 and printed
`SIGNOFF PASS` for `signoff run signoff/guillemot_dfu.toml --release`, then
applied the ECO and printed `SIGNOFF PASS` for `signoff run
signoff/guillemot_dfu_eco.toml --release`, each with the pending list empty.
Release 1.0 (run 010, commit 1e310fa) stays as it was. The commits after
62c5c24 change only documents, the CI set-up, the seed list of the extra DRC
draws and the survivor proofs, none of which the layouts or the sign-off runs
read. See
[doc/release_notes.rst](doc/release_notes.rst) and the
[integration notes](doc/integration.rst).

![Final placement of run 010: the eight SRAMs along the north edge, each unit in its own colour (ingress green, lanes 0 to 3 yellow, cyan, magenta and red, output FIFO purple), clock cells in blue, the stream pins along the south edge](doc/images/placement.png)

![Routed layout of run 010](doc/images/layout.png)

![Final placement of release 1.1 (run 013), after the ECO; the new cells sit in the egress and output FIFO regions near the middle of the die](doc/images/placement_1_1.png)

## Targets and results

The 1.0 column comes from run 010 (commit 1e310fa) and the 1.1 column from
run 013 (commit 62c5c24): the whole `signoff run --release` on each routed
GDS, and the own checks in `scripts/signoff/` on the same layouts. Excerpts of
their reports are in [runs/010_release.rst](runs/010_release.rst) and
[runs/013_release_1_1.rst](runs/013_release_1_1.rst), and every run that
decided something is in [runs/](runs/README.rst).

| Target | Limit | 1.0 (run 010) | 1.1 (run 013) | Met |
| --- | --- | --- | --- | --- |
| Core clock at SS, setup (func, shift, bist) | 889 ps, 25 ps uncertainty, 5% OCV | +25.7 ps | +25.7 ps | yes |
| Hold at FF (func, shift, bist) | 0 ps slack, 8 ps uncertainty | +4.1 ps | +3.8 ps | yes |
| Throughput | at most 2.0 cycles per input beat | 1.0 | 1.0 | yes |
| Latency, last-subframe beat to fused beat | at most 22 cycles | 19 | 19 | yes |
| Static IR drop at the virus power (3% at 1.25 times) | 2.4% | 2.31% (16.2 mV, VSS), 56.8 mW | 2.31% (16.2 mV, VSS), 56.9 mW | yes |
| Clock skew (sign-off) / with the SRAM clock pins (own check) | 80 ps | 33.8 ps / 64.0 ps SS, 39.3 ps FF | 33.2 ps / 64.3 ps SS, 40.0 ps FF | yes |
| Clock slew at TT | 60 ps | 49.3 ps | 49.3 ps | yes |
| Clock buffers in any 10 x 10 um window (own check) | 4 | 4 | 4 | yes |
| SLVT share of cells | 32% | 0% | 0% | yes |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | yes |
| Outline | about 1.6:1, 52% at RTL freeze | 169.452 x 103.68 um core, 1.63:1, 51.9% at freeze | unchanged | yes |
| Die area (goal) | at most 18,770 um2 | 18,767.4 um2 | 18,767.4 um2 | yes |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | yes |
| DRC windows checked by sign-off draws (runs/011) | the whole die | 40 of 198 in the run; 198 of 198 with eleven more draws | 40 of 198 in the run; 198 of 198 with eleven more draws | yes |
| Memory test of all eight macros on the final netlist | pass | pass | pass | yes |
| Coverage, lines and branches | 90% | 99.7%, 99.7% | 99.7%, 99.7% | yes |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | yes |
| ECO against 1.0: cells added, removed, resized, moved; nets rerouted (goals) | 900, 550, 60, 40; 3,000 | n/a | 790, 439, 28, 18; 2,438 | yes |
| Placed cells | about 47,000 | 56,792 at `LANES` = 4 | 57,143 | see below |

The static IR drop map of run 010 at the virus power, with every clock gate held
open, shows the worse of the two rails in 2 um bins from blue (no drop) to red
(the worst drop); the bumps sit at y = 34 and 74 um. The worst 20 logic
instances of each rail are in [doc/ir/worst_instances.csv](doc/ir/worst_instances.csv)
and the current through each bump is in the integration notes. `make signoff`
writes the same for the ECO layout ([doc/images/ir_map_1_1.png](doc/images/ir_map_1_1.png),
[doc/ir/worst_instances_1_1.csv](doc/ir/worst_instances_1_1.csv)); its drop stays at 2.31%
(16.2 mV, VSS), 56.9 mW.

![IR drop map of run 010](doc/images/ir_map.png)

## Status

Closed: the specification and interface, the reference model, the RTL (frozen,
with the closure changes listed in the specification's RTL freeze section), the
testbench with all runs passing on the RTL and on the synthesized and final
netlists, coverage and mutants, equivalence, crossings, the floorplan, power
grid and bump feed points, scan, the project's own clock tree on a lattice of
reserved sites, routing, GDS, DRC (every window of both layouts), LVS, power
and IR drop, timing in every mode at SS, TT and FF, the hand-off views and
their read-back, and the integration and release notes. For revision 2: the
patch in `eco/`, the patched model and bench with the carry run, the counter
proof with its faults, the ECO stage (`make eco`) with its own sign-off
configuration and goals, and review cases E1 to E5.

Open, and not part of the sign-off:

- The project's own proof of the revision 2 hand-off netlist against the
  patched RTL (`make eco_check_views`) gives no answer, so that target and
  `make signoff` end with a failure. Sign-off's rtl check proves the same
  netlist against the patched RTL, and sign-off's equiv check with `make
  equiv_synth` proves it in full by a chain (runs/012).
- A new mutant of the ECO draw, a high-half toggle term stuck at 0, survives
  the bench because no run can reach a high half of 16; the counter proof
  finds it (runs/012).
- The three mutants that survive 1.0, and again the revision 2 draw, are now
  proved equivalent: survivor 8 on its unit, 95 on the whole block from reset,
  and 96 on ingress and lane 0 under the four-cycle minimum reset, where the
  step from lane 0 to the block is a written argument (runs/014).
- The south pin order follows the specification (positions 0 to 3 contiguous
  from the west end, then the sideband group). The neighbour's hardened abstract
  was not available to confirm it (review case S4 in the Design review).
- The closure changes to the RTL took the synthesized area to 53.0% of the
  frozen core (53.1% with revision 2). The outline was fixed from the frozen
  netlist (51.9%) and does not grow, so the layout holds 64.5% of the core in
  1.0 and 64.7% in 1.1.
- The ECO's goals were written after development trials of the stage had run
  on the 1.0 database, not before its first run (runs/012).
- Figures that rest on the SRAM's typical-only view (its clock-to-output and
  its pin timing) are estimates, as sign-off notes.

`LANES` is 4. At the first synthesis `LANES` = 2 gave 29,216 cells and
`LANES` = 4 gave 43,798; only 4 comes near the planned 47,000 placed cells
(runs/001). The layout holds 56,792 placed cells in 1.0, taps, hold buffers and
clock cells included.

The block is flat, so no flat-timing script across a hierarchy is needed. No
SDC limits the clock-path slew, so that own check reports not applicable.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/guillemot_dfu.toml` signs the design off.
Synthesis, layout, simulation and equivalence use the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the step
each one runs. OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout,
Yosys with ABC (the formal proofs in `tests/formal/`), GNU patch and Python 3
with NumPy, pytest and docutils are needed as well.

## Building and testing

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, bench, coverage and mutants, the revision 2 patch with its model tests, bench and counter proof, the flow through placement, the floorplan check and its faults, equivalence of the placed netlist, and the early sign-off run |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make gds` | the clock tree, routing, fill, GDS and the layout pictures |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan chains |
| `make check_views` | reads each view back: the abstract and models on a small top, the port timing of each model against the block's own, the netlist against the RTL |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run --release`, the IR map, the bump currents, the own checks and `check_views`; then the same for revision 2 (`signoff_eco`) |
| `make eco` | revision 2: applies `eco/rev2.patch` to a copy of the sources, synthesizes it, and patches the routed 1.0 database into `build/eco/flow/` |
| `make eco_views`, `make eco_check_views` | the hand-off views of revision 2 and their read-back, with the netlist proved against the patched RTL |
| `make formal_counter`, `make formal_counter_fault`, `make formal_mutants` | the proofs in `tests/formal/` |
| `make drc_coverage` | DRC over every window of a layout by eleven sign-off draws (`RESULTS_DIR`, `CONFIG`) |
| `make pin_table` | the pin table of the integration notes from the final DEF |
| `scripts/run_bench.sh` | the eleven testbench runs on the RTL in Verilator (twelve, with `+test=carry`, in the patched copy) |

`build/` holds every result and is never committed; make it a link to a scratch
folder if you like. The layout runs at 8 threads by default (`NUM_CORES`), the
count at which runs 010 and 013 were made, so that they repeat exactly. `.ci/run` installs
what the checks use and runs `make ci`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` the SRAM's behavioural model |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | the testbench's case files, unit tests, the small top that reads the views back, and the formal proofs (`tests/formal/`) |
| `eco/` | revision 2: the patch of the RTL, model and tests, the case files that the patched model writes (generated by the patched `model/gen_cases.py`), the patched design file and the ECO's make targets |
| `constraints/` | the SDC of modes func, shift and bist, and the layout flow's SDC |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, view and picture scripts and settings, and the ECO stage (`eco_patch.py`, `eco.tcl`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the bench runner, the view, pin, IR and bump scripts and the own sign-off checks |
| `signoff/` | the sign-off configurations of 1.0 and of the ECO, the locked limits and the pending list (empty) |
| `doc/` | specification, interface, design review, integration notes, pin table and release notes |
| `runs/` | the run table and the record of each run that decided something |
