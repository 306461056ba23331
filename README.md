# Guillemot-DFU

Guillemot-DFU is the burst HDR depth-fusion block of a phone depth processor.
It takes the subframes of an iToF burst as an AXI4-Stream of four-pixel beats,
forms each pixel's I/Q phasor, weights it by integration time over the
estimated noise variance, votes out subframes whose phase strays, and
accumulates the result per pixel and modulation frequency in eight 128 x 64
two-port SRAMs. On a frequency's last subframe it sends out 16-bit mantissas
with a shared exponent and an 8-bit confidence. A March C- memory test runs
behind an IEEE 1149.1 TAP. The block is one flat level, `guillemot_dfu`, in
ASAP7, timed at the slow corner (SS, 0.63 V, 100 C). Six releases are signed
off from one checkout:

| Release | What it is | Core clock | `LANES` | Sign-off configuration |
| --- | --- | --- | --- | --- |
| 1.0 | the block, on a 173.772 x 108.0 um die | 1.125 GHz (889 ps) | 4 | `signoff/guillemot_dfu.toml` |
| 1.1 | revision 2 (32-bit wrapping status counts, revision field 2, IDCODE 0x2DF00001) as an ECO on 1.0's routed database | 1.125 GHz | 4 | `signoff/guillemot_dfu_eco.toml` |
| 1.2 | revision 2 laid out anew as a drop-in speed grade with 1.0's outline, pins and bumps | 1.25 GHz (800 ps) | 4 | `signoff/guillemot_dfu_1g25.toml` |
| 1.3 | 1.2 laid out again with less area, power and leakage and 36 islands of spare cells | 1.25 GHz | 4 | `signoff/guillemot_dfu_1g25r.toml` |
| 1.4 | revision 3 (reserved-beat flag, revision field 3, IDCODE 0x3DF00001) in metal alone on 1.3, through 17 spare cells | 1.25 GHz | 4 | `signoff/guillemot_dfu_1g25m.toml` |
| 1.5 | revision 3 with two lanes, one beat every two cycles, in its own 150.876 x 95.04 um outline for a second SoC | 1.125 GHz | 2 | `signoff/guillemot_dfu_2lane.toml` |

![Routed layout of release 1.0 at 1.125 GHz, drawn by make readme_picture from the final DEF of runs 035 and 036](doc/images/layout_readme.png)

The routed layout of release 1.0, drawn by `make readme_picture`
(`flow/picture.tcl`, reduced to 128 colours) from the final DEF of run 035,
which run 036 reproduced byte for byte. The eight SRAMs stand along the north
edge, and the stream pins lie along the south edge.
The other releases' layouts, placements, spare islands and IR maps are in the
release notes, each with its run.

## Targets and results

Every column comes from run 036, one `make signoff` on a clean checkout of
commit 46da9e8 with an empty build folder: `signoff run --release` on each
routed GDS and the own checks in `scripts/signoff/` on the same layouts. The
combine-loop row comes from `make path_classes` on that run's layouts and
parasitics, the DRC row from the draws of run 037 on the same layouts, and
cells that name another run come from it. The commits after 46da9e8 change
documents, run records, pictures and the seed lists of the DRC draws only.
Excerpts of the reports are in
[runs/036_skew_and_fault_mends.rst](runs/036_skew_and_fault_mends.rst), and every run
that decided something is in [runs/](runs/README.rst). The limits of 1.2 to 1.4
are 1.0's with the core clock at 800 ps, 1.3 adds the recovery goals and 1.4
the metal-only goals of their specification sections, and 1.5 has the
requirements' limits at 889 ps with the goals of its own section.

| Target | Limit | 1.0 | 1.1 | 1.2, 800 ps | 1.3, 800 ps | 1.4, 800 ps | 1.5, 2 lanes | Met |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock at SS, setup (func, shift, bist), SRAM clock-to-output at 305 ps | 889 ps (1.2 to 1.4: 800 ps), 25 ps uncertainty, 5% OCV | +25.8 ps | +25.6 ps | +17.0 ps | +11.7 ps | +11.7 ps | +29.9 ps | yes |
| Hold at FF (func, shift, bist) | 0 ps slack, 8 ps uncertainty | +3.6 ps | +3.6 ps | +3.2 ps | +6.7 ps | +6.7 ps | +8.7 ps | yes |
| Combine loop at SS, worst path of the class (`make path_classes`) | not negative | +89.2 ps | +89.2 ps | +16.6 ps | +37.9 ps | +37.8 ps | +61.0 ps | yes |
| Throughput | at most 2.0 cycles per input beat | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 2.00 | yes |
| Latency, last-subframe beat to fused beat | at most 22 cycles | 19 | 19 | 19 | 19 | 19 | 19 | yes |
| `s_axis_tready` through a subframe-major output burst (G3, own check) | never low after the first beat | n/a | n/a | never low | never low | never low | low in exactly the cycle after each transfer (D3) | yes |
| Static IR drop at the virus power (3% at 1.25 times) | 2.4% | 2.29% (VDD), 2.17% (VSS), 56.95 mW | 2.29% (VDD), 2.17% (VSS), 57.08 mW | 1.89% (VDD), 2.13% (VSS), 61.01 mW | 1.93% (VDD), 2.08% (VSS), 59.33 mW | 1.93% (VDD), 2.08% (VSS), 59.33 mW | 1.72% (VDD), 1.48% (VSS), 39.69 mW | yes |
| Clock skew (sign-off) / with the SRAM clock pins (own check) | 80 ps | 36.2 ps / 66.0 ps SS, 43.0 ps FF | 36.5 ps / 66.2 ps SS, 43.1 ps FF | 36.1 ps / 64.3 ps SS, 42.6 ps FF | 30.4 ps / 63.2 ps SS, 39.9 ps FF | 30.3 ps / 63.1 ps SS, 40.0 ps FF | 44.3 ps / 63.0 ps SS, 36.4 ps FF | yes |
| Mean clock insertion delay against 1.1 (own check, G2) | within 10 ps at SS and FF | 252.6 ps SS (+5.7), 147.3 ps FF (+3.1) | 253.1 ps SS (+6.2), 147.6 ps FF (+3.4) | 245.7 ps SS (-1.2), 144.2 ps FF (+0.1) | 243.7 ps SS (-3.2), 142.4 ps FF (-1.8) | 243.8 ps SS (-3.1), 142.5 ps FF (-1.7) | n/a, 1.5 is not a drop-in | yes |
| Clock slew at TT | 60 ps | 55.5 ps | 55.6 ps | 50.1 ps | 49.7 ps | 49.8 ps | 49.1 ps | yes |
| Clock buffers in any 10 x 10 um window (own check) | 4 | at most 4 | at most 4 | at most 4 | at most 4 | at most 4 | at most 4 | yes |
| SLVT share of cells (own check) | 32% | 0.0% | 0.0% | 2.6% | 2.3% | 2.3% | 3.3% | yes |
| Cell area, spares included (1.3 goal) | at most 8,750 um2 | 9,047.0 um2 | 9,087.5 um2 | 9,027.8 um2 | 8,639.8 um2 | 8,639.8 um2 | 5,749.1 um2 (1.5 goal at most 6,750 um2) | yes |
| Virus power (1.3 goal) | at most 60.3 mW | 56.95 mW | 57.08 mW | 61.01 mW | 59.33 mW | 59.33 mW | 39.69 mW (1.5 goal at most 45.0 mW) | yes |
| Leakage at sign-off's typical power corner, without SRAMs (1.3 goal) | at most 0.040 mW | 0.0425 mW | 0.0427 mW | 0.0534 mW | 0.0232 mW | 0.0232 mW | 0.0171 mW (1.5 goal at most 0.030 mW) | yes |
| Hold cells, and on scan links (1.3 own check) | at most 2,500 and 800 | not counted | not counted | not counted | 1,223, 217 | 1,223, 217 | 896, 192 (1.5 goals 1,800 and 600) | yes |
| Spare islands, reach (1.3 own check) | every cell within about 20 um | none | none | none | islands 36, 36 with the full mix and wiring; worst unit distance 19.8 um (limit 20 um) | islands 36, 36 as the list says; 17 spares used in 7 islands, 17 listed; worst unit distance 19.8 um (limit 20 um); reach of what is left: flip-flop 19.8 um, gate 19.8 um, inverter or buffer 19.8 um | islands 25, 25 with the full mix and wiring; worst unit distance 17.0 um (limit 20 um) | yes |
| Utilization of the frozen core (own check) | 65% | 64.7% | 64.9% | 64.6% | 62.4% | 62.4% | 60.6% | yes |
| Die area (goal) | at most 18,770 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 14,339.3 um2 (goal at most 14,600 um2) | yes |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | yes |
| Coverage, lines and branches | 90% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | yes |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 30 of 30, 16 of 20 | yes |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | yes |
| Outline, pins and pin order | 1.0's, kept by 1.1 to 1.4 | 169.452 x 103.68 um core, 1.63:1 | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged, with every base layer (frozen check against 1.3) | its own: 146.556 x 90.72 um core, 1.62:1, 1.0's pin order | yes |
| DRC windows checked by sign-off draws (run 037) | the whole die | 198 of 198 | 198 of 198 | 198 of 198 | 198 of 198 | the 64 that hold a net of the fix, and 1.3's for the rest | 160 of 160 | yes |
| Memory test of all eight macros on the final netlist | pass | pass | pass | pass | pass | pass | pass | yes |
| Proof of the hand-off netlist against the RTL, `test_mode` free (own check) | pass | pass | pass | pass | pass | pass, the flag's spare under its register's name (runs/024) | pass | yes |
| ECO against 1.0: cells added, removed, resized, moved; nets rerouted (goals) | 900, 550, 60, 40; 3,000 | n/a | 803, 436, 23, 14; 2,399 | n/a | n/a | n/a | n/a | yes |
| Metal fix against 1.3: cells added, removed, resized, moved; nets rerouted (1.4 goals) | 0, 0, 0, 0; 60 | n/a | n/a | n/a | n/a | 0, 0, 0, 0; 50 | n/a | yes |
| GDS layers that differ from 1.3 (hand-off figure) | metal and via layers only | n/a | n/a | n/a | n/a | M2 to M7, V1 to V6 | n/a | yes |
| Status revision field, IDCODE, reserved-beat flag (beat 1 bit 19) | as the revision | 0, 0x1DF00001, none | 2, 0x2DF00001, none | 2, 0x2DF00001, none | 2, 0x2DF00001, none | 3, 0x3DF00001, set by a type-3 beat | 3, 0x3DF00001, set by a type-3 beat | yes |
| Placed cells | about 47,000 | 57,153 | 57,520 | 56,734 | 50,127 | 50,127 | 34,816 | see Open |

## Status

Closed, for every release: specification, RTL or patch, model and testbench
runs on the RTL and both netlists, coverage and mutants, layout to GDS with
DRC and LVS, timing in every mode and corner with the SRAM's clock-to-output
at the plan's 305 ps, power and IR drop, views and their read-back, the proof
of the hand-off netlist with `test_mode` free, the own checks and their
faults, the release and integration notes, and the design review's cases E1
to E5, G1 to G5, P1 to P5, T1 to T7 and D1 to D4. A memory-test request
written while `rst_n` is low starts its test after the init sweep, and the
TAP writes MBIST_RUN and the instruction on the falling edge of `tck`;
test=bist and test=tap check both. Run 036, one `make signoff` from a clean
checkout, gave `SIGNOFF PASS` on all six releases with every own check and
fault target passing, and exited 0. The pending list in `signoff/` is empty.
Further sign-off draws in run 037 checked DRC in every window of each
layout with no violation; for 1.4 these are the windows that hold a net of
the metal fix, and 1.3's draws cover the rest.

Open, and not part of the sign-off:

All releases
- Sign-off's equiv and rtl checks hold `scan_en` and `test_mode` low, which
  let the test-mode fault of 1.1's first netlist pass; the project's proofs
  and test-mode reset tests cover that case, but no sign-off check does
  (runs/015).
- Figures that rest on the SRAM's typical-only view are estimates, as
  sign-off notes, and its GDS cell is empty.
- The south pin order follows the specification; the neighbour's hardened
  abstract was not available to confirm it (design review, case S4).
- At `LANES` = 4 the layouts hold 56,700 to 57,500 (50,127 in 1.3 and 1.4) placed cells where the plan named
  about 47,000 (runs/001).

Releases 1.0 and 1.1
- Mutant survivors and their proofs were studied on the RTL before the
  memory-test and TAP mend (runs/014); run 036 again catches 29 of 30 and 18
  of 20 (1.0). A high-half toggle mutant of revision 2 is killed only by the
  counter proof (runs/012).
- The closure changes took the synthesized area to 53.0% of the frozen core
  (runs/009); the core was sized from the frozen netlist at 51.9%.
- The ECO's goals were written after development trials of the stage
  (runs/012).

Releases 1.2 and 1.3
- Sign-off's extraction gave ingress hold paths at FF up to 13.4 ps less
  slack than the layout's timing, so the grade's layout takes the stream
  inputs 10 ps early for hold and 1.2 repairs hold to 12 ps; the gap was not
  traced (runs/034).
- The flow's power recovery stopped on 1.2, and the layout tool's changed no
  cell on 1.3, so a scripted pass stands in, with margins set after the goals
  were written (runs/016, runs/020).
- The open timer read the grade's variance multipliers 65.9 ps short where
  the layout tool read +14.6 ps; the gap was not traced (runs/016).
- The spare flip-flops stay out of the chains, since sign-off's equivalence
  check leaves a chained register with no RTL partner undecided (runs/019).

Release 1.4
- The flag's spare flip-flop is outside the chains, so scan leaves it and its
  next-state logic untested (integration notes, Test coverage of the fix).
- The proof of the hand-off netlist passes only with that flip-flop under its
  register's name (runs/024).
- The reserved-beat cases run inside test=status, because sign-off allows a
  bench twelve runs (runs/024).
- The fix changes twelve masks, M2 to M7 and V1 to V6 (runs/035).

Release 1.5
- Mutant survivors at two lanes (93 to 96) were studied on the RTL before the
  mend (runs/028).
- Global route left one gcell edge one track over its adjusted capacity, with
  free tracks; detailed routing closed clean (runs/036).
- The cell area goal came from an estimate that counted the SRAMs, so it is
  looser than meant (specification, The two-lane derivative, Outcome).
- Hold cells came out at 896 against an estimate of about 660; runs/033
  traced the 974 of an earlier layout, most of them at input ports and
  between ingress clock leaves.
- There is no insertion-delay check, since 1.5 is not a drop-in.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run` with `--release` on a configuration in
`signoff/` signs that release off. Synthesis, layout, simulation and
equivalence use the tools named in [tools/README.rst](tools/README.rst), which
also gives their versions and the step each one runs, and their log lines
that the records rely on are in tools/log_excerpts.rst.
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout, Yosys
with ABC (the proofs in `tests/formal/`), GNU patch, rsync and Python 3 with
NumPy, pytest and docutils are needed as well, and ImageMagick's `convert`
for `make readme_picture`.

## Building and testing

`make ci` is the test command, and `.ci/run` installs what it uses and runs
it (830 s on a clean clone of commit 9a30bdf with an empty home folder).
`make signoff` rebuilds all six releases from a clean checkout and signs them
off. In run 036 it took 165 minutes at the default 8 threads, and the build
folder grew to 19.5 GB, so leave at least 25 GB free (runs/036). The layouts repeat exactly at a fixed thread count
(`NUM_CORES`, 8 by default). `build/` holds every result and is never
committed; make it a link to a scratch folder if you like.

| Command | What it does |
| --- | --- |
| `make ci` | model tests, case check, the benches of every revision and release with coverage and mutants, the proofs, the ready watches and spare checks with their faults, the flow through placement with the floorplan check and its faults, equivalence of the placed netlist, and the early sign-off run |
| `make place`, `make gds`, `make views`, `make check_views` | release 1.0: synthesis to placement, then to GDS with the pictures, the hand-off views, and their read-back |
| `make signoff` | all six releases: layouts, views, `signoff run --release`, the IR maps and bump currents, the own checks with their faults, and the proofs |
| `make signoff_eco`, `make signoff_1g25`, `make signoff_1g25r`, `make signoff_1g25m`, `make signoff_2lane` | the sign-off of release 1.1, 1.2, 1.3, 1.4 or 1.5 alone, with the layout stages and views that it needs |
| `make readme_picture` | the picture above, from release 1.0's final DEF |
| `make path_classes` | setup slack by path class at SS in every release, the combine loop among them, after `make signoff` |
| `scripts/compare_builds.py OLD NEW` | compares two sign-off build folders: every release's final DEF byte for byte, and sign-off's verdicts, check status and figures |
| `scripts/run_bench.sh` | the testbench runs on the RTL in Verilator |

The targets of each release (its layout stages, views, own checks, proofs,
DRC draws and trials) are listed in the release notes, Make targets.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `tb/`, `model/`, `tests/` | the RTL with the SRAM's behavioural model, the testbench, the bit-exact reference model with the case generator, and the cases, unit tests, view read-back top and formal proofs |
| `constraints/` | the SDC of modes func, shift and bist and the layout flow's SDC; `constraints/1g25/` the grade's |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, view and picture scripts and settings, with each later release's settings and stages in `flow/1g25/`, `flow/1g25r/`, `flow/1g25m/` and `flow/2lane/` |
| `eco/`, `1g25/`, `1g25r/`, `1g25m/`, `2lane/` | revisions 2 and 3 (patches and their cases), and the design files, patches and make targets of releases 1.2 to 1.5 |
| `flow/1g25m/run032/` | the metal fix as it ran on run 032's layout of 1.3, outside the build; it runs at commit 9113fab |
| `scripts/` | the floorplan check, bench runner, view, pin, IR, bump, spare and hold-cell scripts, and the own sign-off checks |
| `signoff/` | each release's sign-off configuration and bump file, the locked limits and the pending list (empty) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, integration notes, pin tables, port timing, spare inventories, IR worst instances, release notes and pictures |
| `runs/` | the run table and the record of each run that decided something |
