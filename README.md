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

Release 1.0 is **signed off**: `signoff run signoff/guillemot_dfu.toml --release`
printed `SIGNOFF PASS` on the routed GDS of run 010, with the pending list empty,
and every own check passed on the same layout. Run 010 is `make signoff` from a
clean checkout of commit 1e310fa with an empty build folder. See
[doc/release_notes.rst](doc/release_notes.rst) and the
[integration notes](doc/integration.rst).

![Final placement of run 010: the eight SRAMs along the north edge, each unit in its own colour (ingress green, lanes 0 to 3 yellow, cyan, magenta and red, output FIFO purple), clock cells in blue, the stream pins along the south edge](doc/images/placement.png)

![Routed layout of run 010](doc/images/layout.png)

## Targets and results

Every figure comes from run 010 (commit 1e310fa): the whole `signoff run
--release` on the routed GDS, and the own checks in `scripts/signoff/` on the
same layout. Excerpts of its reports are in [runs/010_release.rst](runs/010_release.rst),
and every run that decided something is in [runs/](runs/README.rst).

| Target | Limit | Measured | Met |
| --- | --- | --- | --- |
| Core clock at SS, setup (func, shift, bist) | 889 ps, 25 ps uncertainty, 5% OCV | +25.7 ps slack | yes |
| Hold at FF (func, shift, bist) | 0 ps slack, 8 ps uncertainty | +4.1 ps | yes |
| Throughput | at most 2.0 cycles per input beat | 1.0 | yes |
| Latency, last-subframe beat to fused beat | at most 22 cycles | 19 | yes |
| Static IR drop at the virus power (3% at 1.25 times) | 2.4% | 2.31% (16.2 mV, VSS), 56.8 mW | yes |
| Clock skew (sign-off) / with the SRAM clock pins (own check) | 80 ps | 33.8 ps / 64.0 ps SS, 39.3 ps FF | yes |
| Clock slew at TT | 60 ps | 49.3 ps | yes |
| Clock buffers in any 10 x 10 um window (own check) | 4 | 4 | yes |
| SLVT share of cells | 32% | 0% | yes |
| Signal layers | M1 to M7 | M2 to M7 | yes |
| Outline | about 1.6:1, 52% at RTL freeze | 169.452 x 103.68 um core, 1.63:1, 51.9% at freeze | yes |
| Die area (goal) | at most 18,770 um2 | 18,767.4 um2 | yes |
| Router violations, DRC, LVS | none | 0, 0, pass | yes |
| Memory test of all eight macros on the final netlist | pass | pass, and a stuck bit in bank (1, 2) reported for that bank alone | yes |
| Coverage, lines and branches | 90% | 99.7%, 99.7% | yes |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | yes |
| Placed cells | about 47,000 | 56,792 at `LANES` = 4 | see below |

The static IR drop map of run 010 at the virus power, with every clock gate held
open, shows the worse of the two rails in 2 um bins from blue (no drop) to red
(the worst drop); the bumps sit at y = 34 and 74 um. The worst 20 logic
instances of each rail are in [doc/ir/worst_instances.csv](doc/ir/worst_instances.csv)
and the current through each bump is in the integration notes. All three are
written by `make signoff`.

![IR drop map of run 010](doc/images/ir_map.png)

## Status

Closed: the specification and interface, the reference model, the RTL (frozen,
with the closure changes listed in the specification's RTL freeze section), the
testbench with all eleven runs passing on the RTL and on the synthesized and
final netlists, coverage and mutants, equivalence, crossings, the floorplan,
power grid and bump feed points, scan (16 chains of 787 and 788 flops), the
project's own clock tree on a lattice of reserved sites, routing, GDS, DRC, LVS,
power and IR drop, timing in every mode at SS, TT and FF, the hand-off views and
their read-back, and the integration and release notes.

Open, and not part of the sign-off:

- The south pin order follows the specification (positions 0 to 3 contiguous
  from the west end, then the sideband group). The neighbour's hardened abstract
  was not available to confirm it (review case S4 in the Design review).
- Three mutants survive, inside the bars, and are listed in runs/010: a low
  bit of the variance product's sum stuck at one, a lost reset on an ingress
  valid flag, and a gate enable of the accumulate stage stuck open. Each is of
  a class that runs/003 judged equivalent by reasoning, the first also by a
  SAT proof; no new proof was run.
- The closure changes to the RTL took the synthesized area to 53.0% of the
  frozen core. The outline was fixed from the frozen netlist (51.9%) and does
  not grow in closure, so the layout holds 64.5% of the core.
- Figures that rest on the SRAM's typical-only view (its clock-to-output and
  its pin timing) are estimates, as sign-off notes.

`LANES` is 4. At the first synthesis `LANES` = 2 gave 29,216 cells and
`LANES` = 4 gave 43,798; only 4 comes near the planned 47,000 placed cells
(runs/001). The layout holds 56,792 placed cells, taps, hold buffers and clock
cells included.

The block is flat, so no flat-timing script across a hierarchy is needed. No
SDC limits the clock-path slew, so that own check reports not applicable.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/guillemot_dfu.toml` signs the design off.
Synthesis, layout, simulation and equivalence use the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the step
each one runs. OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout
and Python 3 with NumPy, pytest and docutils are needed as well.

## Building and testing

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, bench, coverage and mutants, the flow through placement, the floorplan check and its faults, equivalence of the placed netlist, and the early sign-off run |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make gds` | the clock tree, routing, fill, GDS and the layout pictures |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan chains |
| `make check_views` | reads each view back: the abstract and models on a small top, the port timing of each model against the block's own, the netlist against the RTL |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run --release`, the IR map, the bump currents, the own checks and `check_views` |
| `make pin_table` | the pin table of the integration notes from the final DEF |
| `scripts/run_bench.sh` | the eleven testbench runs on the RTL in Verilator |

`build/` holds every result and is never committed; make it a link to a scratch
folder if you like. The layout runs at 8 threads by default (`NUM_CORES`), the
count at which run 010 was made, so that it repeats exactly. `.ci/run` installs
what the checks use and runs `make ci`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` the SRAM's behavioural model |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | the testbench's case files, unit tests, and the small top that reads the views back |
| `constraints/` | the SDC of modes func, shift and bist, and the layout flow's SDC |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, view and picture scripts and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the bench runner, the view, pin, IR and bump scripts and the own sign-off checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list (empty) |
| `doc/` | specification, interface, design review, integration notes, pin table and release notes |
| `runs/` | the run table and the record of each run that decided something |
