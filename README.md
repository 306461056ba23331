# Guillemot-DFU

Guillemot-DFU is the burst HDR depth-fusion block of a phone depth processor. It
takes the subframes of an iToF burst as an AXI4-Stream of four-pixel beats, forms
each pixel's I/Q phasor, weights it by integration time over the estimated noise
variance, votes out subframes whose phase strays, and accumulates the result per
pixel and modulation frequency in eight 128 x 64 two-port SRAMs. On a frequency's
last subframe it sends out 16-bit mantissas with a shared exponent and an 8-bit
confidence. A March C- memory test runs behind an IEEE 1149.1 TAP. The block is
one flat level, `guillemot_dfu`, in ASAP7 at 1.125 GHz (889 ps) at the slow corner,
with four pixel lanes (`LANES` = 4).

![Routed layout: the eight SRAMs along the north edge, the stream pins along the south edge](doc/images/layout.png)

## Targets and results

Measured by run 005 (RTL frozen at commit d5ab00b, flow of commit 9192438):
a whole `signoff run` on the routed GDS, plus the own checks in
`scripts/signoff/`. The run table and each run's record are in [runs/](runs/README.rst).

| Target | Limit | Measured | Met |
| --- | --- | --- | --- |
| Core clock at SS, setup (func, bist) | 889 ps, 25 ps uncertainty, 5% OCV | +4.7 ps slack | yes |
| Hold at FF (func, bist) | 0 ps slack, 8 ps uncertainty | +7.2 ps | yes |
| Hold in scan shift | 0 ps slack | -61.0 ps at SS (`m_axis_tready` paths) | no |
| Throughput | at most 2.0 cycles per input beat | 1.0 | yes |
| Latency, last-subframe beat to fused beat | at most 22 cycles | 18 | yes |
| Static IR drop at the virus power (3% at 1.25 times) | 2.4% | 2.18% (15.3 mV), 45.2 mW | yes |
| Core clock skew with the SRAM clock pins (own check) | 80 ps | 43.7 ps SS, 32.5 ps FF | yes |
| Clock buffers in any 10 x 10 um window (own check) | 4 | 13 | no |
| SLVT share of cells | 32% | 0% | yes |
| Signal layers | M1 to M7 | M2 to M7 | yes |
| Outline | about 1.6:1, 52% at freeze | 169.5 x 103.7 um core, 1.63:1, 51.9% | yes |
| Router violations, DRC, LVS | none | 0, 0, pass | yes |
| Memory test of all eight macros on the final netlist | pass | pass (gate-level bench) | yes |
| Coverage, lines and branches | 90% | 99.7%, 99.7% | yes |
| Placed cells | about 47,000 | 57,610 at `LANES` = 4 | see below |

The static IR drop map of run 005 at the virus power, the worse of the two rails
in 2 um bins from blue (no drop) to red (15.3 mV), with the bumps at y = 34 and
74 um; the worst 20 logic instances of each rail are in
[doc/ir/worst_instances.csv](doc/ir/worst_instances.csv). Both are written by
`scripts/ir_map.py` from the sign-off run, as part of `make signoff`.

![IR drop map](doc/images/ir_map.png)

## Status

The design is **not signed off**: the whole sign-off run of run 005 ended in
SIGNOFF FAIL on one check, hold in mode shift, and one own check fails. Both now
stand in [signoff/pending](signoff/pending) with their figures and causes, so the
same run reads SIGNOFF OPEN, which is still not a sign-off.

Closed: the specification and interface, the reference model, the RTL (frozen,
see the specification's RTL freeze section), the testbench with all ten runs
passing on the RTL and on the synthesized and final netlists, coverage and
mutants, equivalence, crossings, the floorplan, power grid and bump feed points,
scan (16 chains), the clock tree, routing, GDS, the hand-off views, DRC, LVS,
power and IR drop, and functional timing in every mode at SS, TT and FF.

Open:

- Hold in scan shift misses by 61 ps on the paths from `m_axis_tready`. The
  limits time the stream pins in shift at the clock pin with no minimum delay,
  and that pin's buffer tree reaches its enables too unevenly for hold padding
  to fit under its functional setup. See runs/005.
- The clock-buffer window target (four per 10 x 10 um window) is missed with
  13, after three attempts. See runs/005.
- The south pin order follows the plan, with the sideband at the centre. The
  neighbour's hardened abstract was not available to confirm it (review case
  S4 in the Design review).
- Survivors of the mutation runs that no test can show are listed with their
  reasons in runs/003.

`LANES` is 4. At the first synthesis `LANES` = 2 gave 29,216 cells and
`LANES` = 4 gave 43,798; only 4 comes near the planned 47,000 placed cells
(runs/001). The layout holds 57,610 placed cells, taps, hold and clock buffers
included.

The block is flat, so no flat-timing script across a hierarchy is needed. No
SDC limits the clock-path slew, so that own check reports not applicable.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/guillemot_dfu.toml` signs the design off.
Synthesis, layout, simulation and equivalence use the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the step
each one runs. OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout
and Python 3 with pytest and docutils are needed as well.

## Building and testing

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, bench, coverage and mutants, the flow through placement, the floorplan check and its faults, equivalence of the placed netlist, and the early sign-off run |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make gds` | clock tree, routing, fill and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the own checks |
| `scripts/run_bench.sh` | the ten testbench runs on the RTL in Verilator |

`build/` holds every result and is never committed; make it a link to a scratch
folder if you like. `.ci/run` installs what the checks use and runs `make ci`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` the SRAM's behavioural model |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | the testbench's case files and unit tests |
| `constraints/` | the SDC of modes func, shift and bist, and the layout flow's SDC |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the bench runner and the own sign-off checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the record of each run that decided something |
