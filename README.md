# Guillemot-DFU

Guillemot-DFU is the burst HDR depth-fusion block of a phone depth processor. It
takes the subframes of an iToF burst as an AXI4-Stream of four-pixel beats, forms
each pixel's I/Q phasor, weights it by integration time over the estimated noise
variance, votes out subframes whose phase strays, and accumulates the result per
pixel and modulation frequency in eight 128 x 64 two-port SRAMs. On a frequency's
last subframe it sends out 16-bit mantissas with a shared exponent and an 8-bit
confidence. A March C- memory test runs behind an IEEE 1149.1 TAP. The block is
one flat level, `guillemot_dfu`, in ASAP7 at 1.125 GHz (889 ps) at the slow corner,
and as a 1.25 GHz (800 ps) speed grade, with four pixel lanes (`LANES` = 4), on a
173.772 x 108.0 um die.

Six releases are signed off from one checkout. Release 1.0 is the block at
1.125 GHz. Release 1.1 is revision 2 of the block, made as an ECO on the routed
database of release 1.0: the status packet's rejected and gated counts are 32
bits and wrap, the packet carries a revision field reading 2, and the IDCODE
reads 0x2DF00001. Release 1.2 is revision 2 laid out anew at 1.25 GHz (800 ps)
at SS, a drop-in for the 1.125 GHz block with the same outline, pins, bumps and
scan ports. Release 1.3 is the 1.25 GHz grade laid out again with less area,
virus power and leakage, its scan chains stitched again by clock leaf, and 36
islands of spare cells for metal-only fixes. Release 1.4 is revision 3, made
in metal alone on the routed database of 1.3 through 17 of its spare cells: a
reserved beat (`s_axis_tuser[1:0]` = 3) sets a flag in the status packet, the
revision field reads 3 and the IDCODE 0x3DF00001, and only the metal and via
masks M2 to M7 and V1 to V6 change. Release 1.5 is the two-lane derivative:
revision 3 at `LANES` = 2, one beat every two cycles, laid out anew at
1.125 GHz in its own 150.876 x 95.04 um outline for a second SoC.

Run 030 is `make signoff` from a clean checkout of commit 09ba667 with an
empty build folder. The disk filled up during release 1.3's DRC check, after
1.0, 1.1 and 1.2 had printed `SIGNOFF PASS` and passed their own checks;
space was freed and `make signoff_1g25r signoff_1g25m signoff_2lane` went on
in the same build folder. Together they rebuilt each release and printed
`SIGNOFF PASS` for `signoff run` with `--release` on
`signoff/guillemot_dfu.toml`, `signoff/guillemot_dfu_eco.toml`,
`signoff/guillemot_dfu_1g25.toml`, `signoff/guillemot_dfu_1g25r.toml`,
`signoff/guillemot_dfu_1g25m.toml` and `signoff/guillemot_dfu_2lane.toml`,
each with the pending list empty, and every own check passed on all six
layouts (runs/030). The commits after 09ba667 change documents, pictures,
the tools' README, the run records, the pin table's title option and the
derivative's pin table target, the spare inventory's header line, and the
port timing table's make target, none of which the sign-off runs. See [doc/release_notes.rst](doc/release_notes.rst)
and the [integration notes](doc/integration.rst).

Release 1.1 as handed off in run 013 had a fault in its netlist: seven status
count bits took their reset ahead of the test-mode bypass, which shows only
with `test_mode` raised during a short reset (runs/015). The ECO stage was
mended, and release 1.1 in this README is the corrected ECO of run 017. Its
views replace those of run 013.

![Routed layout of the two-lane derivative, release 1.5 (run 030)](doc/images/layout_1_5.png)

![Final placement of release 1.5 (run 030): lane 0 yellow in channels 0 and 1, lane 1 cyan in channels 2 and 3, ingress green in the west, the output FIFO and egress purple in the centre and east, the stream pins along the south edge](doc/images/placement_1_5.png)

![Spare islands of release 1.5 (run 030): 25 islands, a 20 um circle round each](doc/images/spares_1_5.png)

![Spare islands of release 1.4 (run 025): the 17 spares that revision 3 took in green, the others as in 1.3's picture below](doc/images/spares_1_4.png)

![Routed layout of release 1.4 (run 025)](doc/images/layout_1_4.png)

![Final placement of release 1.3 (run 021): the eight SRAMs along the north edge, each unit in its own colour, clock cells in blue, the stream pins along the south edge](doc/images/placement_1_3.png)

![Spare islands of release 1.3 (run 021): spare flip-flops red, spare gates yellow, a 20 um circle round each island centre, the placed cells grey and the SRAMs olive](doc/images/spares_1_3.png)

![Routed layout of release 1.3 (run 021)](doc/images/layout_1_3.png)

![Final placement of the 1.25 GHz grade, release 1.2 (run 017)](doc/images/placement_1_2.png)

![Final placement of run 010 (release 1.0): ingress green, lanes 0 to 3 yellow, cyan, magenta and red, output FIFO purple](doc/images/placement.png)

## Targets and results

Every column comes from run 025 (commit c9c2148): the whole `signoff run
--release` on each routed GDS, and the own checks in `scripts/signoff/` on the
same layouts; the hold cell counts of 1.0 and 1.2 come from the recovery
check run on their netlists (run 021), and 1.1's were not counted. Excerpts
of its reports are in [runs/025_release_1_4.rst](runs/025_release_1_4.rst),
and every run that decided something is in [runs/](runs/README.rst). The
limits of 1.2 to 1.4 are those of 1.0 with the core clock at 800 ps, 1.3 adds
the recovery goals of its specification section, and 1.4 keeps them and adds
the metal-only goals. The layouts of 1.0, 1.1 and 1.2 in run 025 are those of
run 017, and 1.3's is run 021's. Run 030 rebuilt the layouts of 1.0 to 1.4
byte for byte and signed them off again. The 1.5 column comes from run 030
(commit 09ba667), whose layout is byte for byte that of runs/029, with
excerpts in [runs/030_release_1_5.rst](runs/030_release_1_5.rst); its limits
are the requirements' at 889 ps, from its own limits file, with the goals of
its specification section.

| Target | Limit | 1.0 | 1.1 | 1.2 (800 ps) | 1.3 (800 ps) | 1.4 (800 ps) | 1.5 (889 ps, 2 lanes) | Met |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock at SS, setup (func, shift, bist) | 889 ps (1.2, 1.3: 800 ps), 25 ps uncertainty, 5% OCV | +25.7 ps | +25.7 ps | +23.7 ps | +17.7 ps, no path class under +17.3 ps (guard band +10 ps) | +17.6 ps; paths through the fix +224.0 ps | +21.5 ps (889 ps) | yes |
| Hold at FF (func, shift, bist) | 0 ps slack, 8 ps uncertainty | +4.1 ps | +3.8 ps | +2.8 ps | +7.6 ps | +7.5 ps; paths through the fix +46.9 ps | +6.8 ps | yes |
| Throughput | at most 2.0 cycles per input beat | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 2.00 (two lanes) | yes |
| Latency, last-subframe beat to fused beat | at most 22 cycles | 19 | 19 | 19 | 19 | 19 | 19 | yes |
| `s_axis_tready` through a subframe-major output burst (G3, own check) | never low after the first beat | n/a | n/a | never low | never low | never low | low in exactly the cycle after each transfer (D3) | yes |
| Static IR drop at the virus power (3% at 1.25 times) | 2.4% | 2.31% (VSS), 56.8 mW | 2.31% (VSS), 56.9 mW | 2.16% (VSS), 1.96% (VDD), 61.0 mW | 2.08% (VSS), 1.92% (VDD), 59.26 mW | 2.08% (VSS), 59.26 mW | 1.71% (VDD), 1.43% (VSS), 39.64 mW | yes |
| Clock skew (sign-off) / with the SRAM clock pins (own check) | 80 ps | 33.8 ps / 64.0 ps SS, 39.3 ps FF | 33.0 ps / 64.4 ps SS, 40.0 ps FF | 40.0 ps / 67.4 ps SS, 41.7 ps FF | 42.6 ps / 73.0 ps SS, 48.0 ps FF | 43.0 ps / 73.3 ps SS, 48.2 ps FF | 39.2 ps / 67.8 ps SS, 48.6 ps FF | yes |
| Mean clock insertion delay against 1.1 (own check, G2) | within 10 ps at SS and FF | 246.7 ps SS, 144.1 ps FF | 246.9 ps SS, 144.2 ps FF (the reference, measured on run 013's layout) | 243.6 ps SS (-3.3), 142.0 ps FF (-2.2) | 250.4 ps SS (+3.5), 145.9 ps FF (+1.7) | 250.4 ps SS (+3.5), 145.9 ps FF (+1.7) | n/a, its own: 189.5 ps SS, 118.3 ps FF (views) | yes |
| Clock slew at TT | 60 ps | 49.3 ps | 49.4 ps | 49.7 ps | 49.1 ps | 49.1 ps | 49.6 ps | yes |
| Clock buffers in any 10 x 10 um window (own check) | 4 | 4 | 4 | 4 | 4 | 4 | 4 | yes |
| SLVT share of cells (own check) | 32% | 0% | 0% | 2.9% | 1.8% | 1.8% | 2.8% | yes |
| Cell area, spares included (1.3 goal) | at most 8,750 um2 | 9,015.8 um2 | 9,057.3 um2 | 8,961.2 um2 | 8,648.2 um2 | 8,648.2 um2 | 5,772.9 um2 (1.5 goal at most 6,750 um2) | yes |
| Virus power (1.3 goal) | at most 60.3 mW | 56.8 mW | 56.9 mW | 60.95 mW | 59.26 mW | 59.26 mW | 39.64 mW (1.5 goal at most 45.0 mW) | yes |
| Leakage at sign-off's typical power corner, without SRAMs (1.3 goal) | at most 0.040 mW | 0.042 mW | 0.043 mW | 0.057 mW | 0.0199 mW (12,017 RVT flip-flops) | 0.0199 mW | 0.0159 mW (1.5 goal at most 0.030 mW) | yes |
| Hold cells, and on scan links (1.3 own check) | at most 2,500 and 800 | 6,985, 5,255 | not counted | 6,816, 5,656 | 967, 204 | 967, 204 | 974, 199 (1.5 goals 1,800 and 600) | yes |
| Spare islands, reach (1.3 own check) | every cell within about 20 um | none | none | none | 36 islands of 13 cells, 19.8 um worst | 17 spares used in 9 islands; an unused flip-flop, gate and inverter or buffer within 19.8 um of every cell | 25 islands of 13 cells, 16.7 um worst | yes |
| Utilization of the frozen core (own check) | 65% | 64.5% | 64.7% | 64.2% | 62.4% | 62.4% | 52.0% at freeze, 60.8% in the layout | yes |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | yes |
| Outline, pins and pin order | 1.0's, kept by 1.1, 1.2 and 1.3 | 169.452 x 103.68 um core, 1.63:1 | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged, with every base layer (frozen check against 1.3) | its own: 146.556 x 90.72 um core, 1.62:1, 1.0's pin order | yes |
| Die area (goal) | at most 18,770 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 14,339.3 um2 (goal at most 14,600 um2) | yes |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | yes |
| DRC windows checked by sign-off draws | the whole die | 40 of 198 in the run; 198 of 198 with eleven more draws (runs/011) | 40 of 198 in the run; 198 of 198 with eleven more draws (runs/018) | 40 of 198 in the run; 198 of 198 with twelve more draws (runs/018) | 40 of 198 in the run; 198 of 198 with twelve more draws (runs/022) | 40 of 198 in the run; the 63 windows that hold a net of the fix with four more draws (runs/026) | 36 of 160 in the run; 160 of 160 with fifteen draws (runs/031) | yes |
| Memory test of all eight macros on the final netlist | pass | pass | pass | pass | pass | pass | pass | yes |
| Coverage, lines and branches | 90% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | yes |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 30 of 30, 16 of 20 | yes |
| Proof of the hand-off netlist against the RTL, `test_mode` free (own check) | pass | pass | pass (corrected ECO, runs/015) | pass | pass | pass, the flag's spare under its register's name (runs/024) | pass | yes |
| ECO against 1.0: cells added, removed, resized, moved; nets rerouted (goals) | 900, 550, 60, 40; 3,000 | n/a | 786, 439, 27, 18; 2,430 | n/a | n/a | n/a | n/a | yes |
| Metal fix against 1.3: cells added, removed, resized, moved; nets rerouted (1.4 goals) | 0, 0, 0, 0; 60 | n/a | n/a | n/a | n/a | 0, 0, 0, 0; 52 | n/a | yes |
| GDS layers that differ from 1.3 (hand-off figure) | metal and via layers only | n/a | n/a | n/a | n/a | M2 to M7, V1 to V6 | n/a | yes |
| Status revision field, IDCODE, reserved-beat flag (beat 1 bit 19) | as the revision | 0, 0x1DF00001, none | 2, 0x2DF00001, none | 2, 0x2DF00001, none | 2, 0x2DF00001, none | 3, 0x3DF00001, set by a type-3 beat | 3, 0x3DF00001, set by a type-3 beat | yes |
| Placed cells | about 47,000 | 56,792 at `LANES` = 4 | 57,139 | 56,161 | 50,550 | 50,550 | 36,040 at `LANES` = 2 | see below |

Release 1.4 has the drop of 1.3 (2.08% on VSS), since the fix changed no
cell and added no switching worth counting; its map is in
[doc/images/ir_map_1_4.png](doc/images/ir_map_1_4.png). The static IR drop
map of release 1.3 at the virus power, with every clock
gate held open, shows the worse of the two rails in 2 um bins from blue (no
drop) to red (the worst drop); the bumps sit at y = 34 and 74 um. Release 1.3
keeps the grade's grid, with M5 straps at twice the density of 1.0's outside
the south band (runs/016). The worst 20 logic instances of each rail are in
[doc/ir/worst_instances_1_3.csv](doc/ir/worst_instances_1_3.csv), with those
of 1.0, 1.1 and 1.2 beside it, and the current through each bump is in the
integration notes.

![IR drop map of release 1.3 (run 021)](doc/images/ir_map_1_3.png)

## Status

Closed: the specification and interface, the reference model, the RTL (frozen,
with the closure changes listed in the specification's RTL freeze section), the
testbench with all runs passing on the RTL and on the synthesized and final
netlists, coverage and mutants, equivalence, crossings, the floorplan, power
grid and bump feed points, scan, the project's own clock tree on a lattice of
reserved sites, routing, GDS, DRC, LVS, power and IR drop, timing in every mode
at SS, TT and FF, the hand-off views and their read-back, and the integration
and release notes. For revision 2: the patch in `eco/`, the patched model and
bench with the carry run, the counter proof with its faults, the ECO stage
(`make eco`) with its own sign-off configuration and goals, the project's
proof of the hand-off netlist against the patched RTL (mended in runs/015),
the test-mode reset test, and review cases E1 to E5. For the 1.25 GHz grade:
its constraints, design file, flow settings and sign-off configuration, the
budget and estimates in the specification, the layout with its denser grid,
the insertion-delay check against 1.1, the ready watch of G3, the port timing
table, and review cases G1 to G5. For release 1.3: its specification section
with the estimates, ledger and goals, the spare-cell trial, the spare islands,
the restitch by clock leaf, the RVT registers and the scripted power recovery,
hold repair last, the recovery goals in its sign-off configuration, the own
checks of hold cells and spare reach, the power and scan link figures, the DRC
draws over the whole die, the metal-only dry run, and review cases P1 to P5.
For release 1.4: revision 3's patch (`eco/rev3.patch`) with its model, bench
cases and checks, unit tests and test-mode reset test, its specification
section with the trial of a used spare flip-flop (runs/023), the ECO stage
through 17 spares with every untouched wire held, the metal-only goals, the
proof of the hand-off netlist with `test_mode` free, the paths through the
fix against the +10 ps guard band, the spare check's used mode with the
inventory, the masks that differ, the DRC draws over the fix's windows, and
review cases T1 to T7. For release 1.5: the derivative's source step at
`LANES` = 2, its testbench patch with each change's failing run, the ready
watch at two lanes with its faults at the boundary, coverage and mutants at
two lanes, the outline derived from its own synthesized netlist, the
floorplan with the mirrored SRAMs' pin edges on M5 tracks, its grid and bump
feed points, spare islands, the goals in its configuration, its views, own
checks and their faults, the proof of its hand-off netlist with `test_mode`
free, the test-mode reset test, the DRC draws over every window of its die,
and review cases D1 to D4.

Open, and not part of the sign-off:

- Sign-off's equiv and rtl checks compare netlists with `scan_en` and
  `test_mode` held low, as the `[[inserted]]` entry of each configuration
  states. That is how the test-mode fault of the 1.1 netlist of run 013
  passed them. The project's own proof of each hand-off netlist against its
  RTL leaves `test_mode` free, and `make eco_test_mode_reset` checks that case
  at the ports; no sign-off check covers it (runs/015).
- The south pin order follows the specification (positions 0 to 3 contiguous
  from the west end, then the sideband group). The neighbour's hardened abstract
  was not available to confirm it (review case S4 in the Design review).
- A mutant of revision 2's new logic, a high-half toggle term stuck at 0,
  survives the bench because no run can reach a high half of 16; the counter
  proof finds it (runs/012). The three mutants that survive 1.0 are proved
  equivalent (runs/014); survivor 96 rests on a written argument from ingress
  and lane 0 up to the block.
- The grade's hold slack is +2.8 ps at FF, against +4.1 ps in 1.0; it meets
  the limit with the 8 ps uncertainty inside it. Release 1.3 has +7.6 ps.
- No power recovery ran on the grade (1.2). The flow's own setting stopped on
  the layout tool's multi-corner power report (STA-0103), and the drop met its
  limit without it (runs/016). On 1.3 the layout tool's recovery ran with its
  power corner named and changed no cell, so a scripted pass stands in for it;
  its margins were set by trials after the goals were written (runs/020). No
  closure ECO stage was needed on 1.2 or 1.3, since no violation was left
  after routing.
- Release 1.3's scan link wire grew from 20.5 to 27.0 mm, where the plan hoped
  to keep it near 1.2's: the flops of one clock leaf lie among those of other
  leaves (review case P5, runs/020). Its power is inside the virus figure.
- The spare flip-flops stay out of the scan chains, because sign-off's
  equivalence check leaves a chained register with no RTL partner undecided
  (runs/019). Release 1.4 wires one of them as the reserved-beat flag, so scan
  leaves that flip-flop, its three next-state gates and the flag's input of
  entry bit 123's select untested; the status test covers them in function
  (integration notes, Test coverage of the fix).
- The project's proof of 1.4's hand-off netlist passes only in a copy where
  the flag's spare flip-flop carries its register's name; under the spare's
  name it gave no answer, as the proof of revision 2's ECO netlist still does
  (runs/024).
- Sign-off allows a bench twelve runs, and the 1.25 GHz design file already
  has twelve, so release 1.4's reserved-beat cases run inside test=status
  rather than as a run of their own.
- The fix changes twelve masks (M2 to M7, V1 to V6). Its router had the
  layers of 1.3; a fix confined to fewer layers would need fewer masks.
- On the grade's placement the open timer's estimate read the variance
  multipliers 65.9 ps short where the layout tool's read +14.6 ps; the cause of
  that gap was not traced (runs/016).
- The closure changes to the RTL took the synthesized area to 53.0% of the
  frozen core (53.5% for the grade's synthesis at 800 ps). The outline was
  fixed from the frozen netlist (51.9%) and does not grow.
- The ECO's goals were written after development trials of the stage had run
  on the 1.0 database, not before its first run (runs/012).
- Figures that rest on the SRAM's typical-only view (its clock-to-output and
  its pin timing) are estimates, as sign-off notes.
- Four mutants survive at two lanes (93 to 96), none with an effect at the
  ports that a test could find; 93 to 95 survive at four lanes too
  (runs/028).
- The global route of release 1.5 reports an overflow of 3 tracks on M6 above
  an SRAM's pin edge, each with free tracks; detailed routing was started on
  it and closed with no violation (runs/027).
- Release 1.5's cell area goal (6,750 um2) came from an estimate that counted
  the SRAMs, which sign-off's cell area leaves out, so it is looser than
  meant; the outcome is 5,772.9 um2. Its hold cells came out at 974 against
  an estimate of about 660, and where the extra ones sit was not traced.
- Release 1.5 has no insertion-delay check: it is not a drop-in, and its mean
  insertion delay is its own, stated in its models and the integration notes.

`LANES` is 4 in releases 1.0 to 1.4. At the first synthesis `LANES` = 2 gave
29,216 cells and `LANES` = 4 gave 43,798; only 4 comes near the planned 47,000
placed cells (runs/001). The layouts hold about 57,000 placed cells (1.3 and
1.4: 50,550, with far fewer hold buffers), taps, hold buffers and clock cells
included. Release 1.5 is the block at `LANES` = 2, with 36,040 placed cells.

The block is flat, so no flat-timing script across a hierarchy is needed. No
SDC limits the clock-path slew, so that own check reports not applicable.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run` with `--release` on a configuration in `signoff/` signs that release off.
Synthesis, layout, simulation and equivalence use the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the step
each one runs. OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout,
Yosys with ABC (the formal proofs in `tests/formal/`), GNU patch and Python 3
with NumPy, pytest and docutils are needed as well.

## Building and testing

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, bench, coverage and mutants, the revision 2 patch with its model tests, bench and counter proof, the grade's bench at 800 ps and its ready watch, release 1.3's bench and the spare checks on small cases with their faults, revision 3's patch with its model tests and bench, the two-lane derivative's bench and its ready watch with faults, the flow through placement, the floorplan check and its faults, equivalence of the placed netlist, and the early sign-off run |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make gds` | the clock tree, routing, fill, GDS and the layout pictures |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan chains |
| `make check_views` | reads each view back: the abstract and models on a small top, the port timing of each model against the block's own, the netlist against the RTL |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run --release`, the IR map, the bump currents, the own checks and `check_views`; then the same for revision 2 (`signoff_eco`, with the test-mode reset test), for the 1.25 GHz grade (`signoff_1g25`, with the own checks' faults and the ready watch), for its recovery (`signoff_1g25r`, with the recovery checks, their faults, the power and scan link figures and the test-mode reset test), for revision 3 on it (`signoff_1g25m`) and for the two-lane derivative (`signoff_2lane`) |
| `make eco` | revision 2: applies `eco/rev2.patch` to a copy of the sources, synthesizes it, and patches the routed 1.0 database into `build/eco/flow/` |
| `make eco_views`, `make eco_check_views` | the hand-off views of revision 2 and their read-back, with the netlist proved against the patched RTL |
| `make eco_test_mode_reset`, `make eco_test_mode_reset_fault` | the status counts across a short reset with `test_mode` raised, on the patched RTL and the ECO netlist, and the test seen to fail on a netlist with the fault of runs/015 |
| `make grade_place`, `make grade_final`, `make grade_views`, `make grade_check_views` | the 1.25 GHz grade: revision 2 synthesized and laid out at 800 ps into `build/1g25/flow/`, its views and their read-back |
| `make grade_ready_watch` | the G3 check: `s_axis_tready` through the subframe-major output bursts, and its fault with one FIFO entry fewer |
| `make own_checks_1g25`, `make own_checks_faults_1g25` | the own checks on the grade's layout, and each seen to fail on a broken input |
| `make recovery_place`, `make recovery_final`, `make recovery_views`, `make recovery_check_views` | release 1.3: revision 2 laid out again at 800 ps with spare islands, the restitch by clock leaf, RVT registers, power recovery and hold repair last, into `build/1g25r/flow/`, its views and their read-back |
| `make own_checks_1g25r`, `make own_checks_faults_1g25r`, `make recovery_figures_1g25r`, `make path_classes_1g25r` | the own checks on 1.3's layout (hold cells by kind and the spare distance among them) and their faults; power and leakage by cell class and the scan link wire of 1.2 and 1.3; setup slack by path class of both |
| `make metal_src`, `make metal_synth`, `make metal_eco`, `make metal_views`, `make metal_check_views` | release 1.4: revision 3's sources from `eco/rev3.patch`, its synthesis (the equivalence reference only), the ECO stage on a copy of 1.3's routed database into `build/1g25m/flow/`, its views and their read-back with the proof against revision 3's RTL |
| `make signoff_1g25m`, `make metal_paths`, `make metal_test_mode_reset`, `make metal_gds_layers`, `make metal_drc_coverage`, `make metal_trial`, `make spare_map_1g25m` | release 1.4's sign-off with its own checks (the spare check's used mode), the paths through the fix, the test-mode reset test with the flag, the GDS layers that differ from 1.3, DRC draws over the fix's windows, the trial of runs/023, and the picture of the spares taken |
| `make spare_trial`, `make metal_dry_run` | the spare-cell trial on a copy of 1.2's database (runs/019), and the metal-only dry run on a copy of 1.3's, judged by sign-off's frozen check with the base layers kept, routing, DRC and LVS (runs/022) |
| `make grade_drc_coverage`, `make recovery_drc_coverage` | DRC over every window of the grade's and the recovery's layouts, each by twelve sign-off draws |
| `make lane2_src`, `make lane2_place`, `make lane2_final`, `make lane2_views`, `make lane2_check_views` | release 1.5: revision 3's sources with `LANES` = 2 and the patches in `2lane/`, laid out in its own outline into `build/2lane/flow/`, its views and their read-back with the proof against the derivative's RTL |
| `make signoff_2lane`, `make own_checks_2lane`, `make own_checks_faults_2lane`, `make lane2_ready_watch`, `make lane2_ready_watch_fault`, `make lane2_test_mode_reset`, `make lane2_drc_coverage`, `make lane2_pin_table` | release 1.5's sign-off with its own checks and their faults, the ready watch at two lanes with its faults at the boundary, the test-mode reset test, DRC draws over every window of its die, and its pin table |
| `make formal_counter`, `make formal_counter_fault`, `make formal_mutants` | the proofs in `tests/formal/` |
| `make drc_coverage` | DRC over every window of a layout by eleven sign-off draws (`RESULTS_DIR`, `CONFIG`) |
| `make pin_table` | the pin table of the integration notes from the final DEF |
| `scripts/run_bench.sh` | the eleven testbench runs on the RTL in Verilator (twelve, with `+test=carry`, in revision 2's copy, and thirteen, with `+test=reserved`, in revision 3's) |

`build/` holds every result and is never committed; make it a link to a scratch
folder if you like. The layout runs at 8 threads by default (`NUM_CORES`, and `GRADE_CORES` for
the grade), the count at which runs 010, 013, 017, 021, 025 and 030 were made, so that they
repeat exactly. `.ci/run` installs
what the checks use and runs `make ci`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/models/` the SRAM's behavioural model |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | the testbench's case files, unit tests, the small top that reads the views back, and the formal proofs (`tests/formal/`) |
| `eco/` | revisions 2 and 3: the patches of the RTL, model and tests, the case files that each patched model writes (generated by the patched `model/gen_cases.py`), revision 2's design file and the ECO's make targets |
| `constraints/` | the SDC of modes func, shift and bist, and the layout flow's SDC; `constraints/1g25/` the grade's, each with its core period as one variable |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, view and picture scripts and settings, and the ECO stage (`eco_patch.py`, `eco.tcl`); `flow/1g25/` the grade's settings and power grid; `flow/1g25r/` release 1.3's settings, spare islands, restitch, Vt and power recovery, the spare trial and the metal-only dry run; `flow/1g25m/` release 1.4's ECO stage |
| `1g25/` | the 1.25 GHz grade: its design file and make targets |
| `1g25r/` | release 1.3, the grade's recovery: its make targets |
| `1g25m/` | release 1.4, revision 3 as a metal fix on 1.3: its design file and make targets |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan check, the bench runner, the view, pin, IR and bump scripts and the own sign-off checks |
| `signoff/` | the sign-off configurations of 1.0, of the ECO, of the grade, of its recovery (with the dry run's) and of the metal fix, the locked limits and the pending list (empty) |
| `doc/` | specification, interface, design review, integration notes, pin table and release notes |
| `runs/` | the run table and the record of each run that decided something |
