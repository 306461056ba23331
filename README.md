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

![Routed layout of release 1.0 at 1.125 GHz, drawn by make readme_picture from run 032's final DEF](doc/images/layout_readme.png)

The routed layout of release 1.0 (run 032), drawn from its final DEF by `make
readme_picture` (`flow/picture.tcl`, reduced to 128 colours). The eight SRAMs
stand along the north edge, and the stream pins lie along the south edge.
The other releases' layouts, placements, spare islands and IR maps are in the
release notes, each with its run.

## Targets and results

Every column comes from run 032, `make signoff` on a clean checkout of commit
b0333ad with an empty build folder: `signoff run --release` on each routed GDS
and the own checks in `scripts/signoff/` on the same layouts. Cells that name
another run come from it. The commits after b0333ad change documents, run
records, pictures' captions, the tools' README and log excerpts, and add the
hold-cell trace and the build comparison with their make targets, none of
which `make signoff` runs, and a comment in a layout hook; release 1.0 was
rebuilt from its clock tree after that change to the same DEF (runs/032). Excerpts of the reports are in
[runs/032_release_signoff.rst](runs/032_release_signoff.rst), and every run
that decided something is in [runs/](runs/README.rst). The limits of 1.2 to 1.4
are 1.0's with the core clock at 800 ps, 1.3 adds the recovery goals and 1.4
the metal-only goals of their specification sections, and 1.5 has the
requirements' limits at 889 ps with the goals of its own section.

| Target | Limit | 1.0 (run 032) | 1.1 (run 032) | 1.2, 800 ps (run 032) | 1.3, 800 ps (run 032) | 1.4, 800 ps (run 032) | 1.5, 2 lanes (run 032) | Met |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock at SS, setup (func, shift, bist) | 889 ps (1.2 to 1.4: 800 ps), 25 ps uncertainty, 5% OCV | +25.7 ps | +25.7 ps | +23.7 ps | +17.7 ps, no path class under +17.3 ps (guard band +10 ps) | +17.6 ps; paths through the fix +224.0 ps | +21.5 ps | yes |
| Hold at FF (func, shift, bist) | 0 ps slack, 8 ps uncertainty | +4.1 ps | +3.8 ps | +2.8 ps | +7.6 ps | +7.5 ps; paths through the fix +46.9 ps | +6.8 ps | yes |
| Throughput | at most 2.0 cycles per input beat | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 2.00 | yes |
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
| Hold cells, and on scan links (1.3 own check) | at most 2,500 and 800 | 6,985, 5,255 (run 021) | not counted | 6,816, 5,656 (run 021) | 967, 204 | 967, 204 | 974, 199 (1.5 goals 1,800 and 600; runs/033) | yes |
| Spare islands, reach (1.3 own check) | every cell within about 20 um | none | none | none | 36 islands of 13 cells, 19.8 um worst | 17 spares used in 9 islands; an unused flip-flop, gate and inverter or buffer within 19.8 um of every cell | 25 islands of 13 cells, 16.7 um worst | yes |
| Utilization of the frozen core (own check) | 65% | 64.5% | 64.7% | 64.2% | 62.4% | 62.4% | 52.0% at freeze, 60.8% in the layout | yes |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | yes |
| Outline, pins and pin order | 1.0's, kept by 1.1 to 1.4 | 169.452 x 103.68 um core, 1.63:1 | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged, with every base layer (frozen check against 1.3) | its own: 146.556 x 90.72 um core, 1.62:1, 1.0's pin order | yes |
| Die area (goal) | at most 18,770 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 18,767.4 um2 | 14,339.3 um2 (goal at most 14,600 um2) | yes |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | yes |
| DRC windows checked by sign-off draws | the whole die | 40 of 198 in the run; 198 of 198 with eleven more draws (runs/011) | 40 of 198 in the run; 198 of 198 with eleven more draws (runs/018) | 40 of 198 in the run; 198 of 198 with twelve more draws (runs/018) | 40 of 198 in the run; 198 of 198 with twelve more draws (runs/022) | 40 of 198 in the run; the 63 windows that hold a net of the fix with four more draws (runs/026) | 36 of 160 in the run; 160 of 160 with fifteen draws (runs/031) | yes |
| Memory test of all eight macros on the final netlist | pass | pass | pass | pass | pass | pass | pass | yes |
| Coverage, lines and branches | 90% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | yes |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 30 of 30, 16 of 20 | yes |
| Proof of the hand-off netlist against the RTL, `test_mode` free (own check) | pass | pass | pass (corrected ECO, runs/015) | pass | pass | pass, the flag's spare under its register's name (runs/024) | pass | yes |
| ECO against 1.0: cells added, removed, resized, moved; nets rerouted (goals) | 900, 550, 60, 40; 3,000 | n/a | 786, 439, 27, 18; 2,430 | n/a | n/a | n/a | n/a | yes |
| Metal fix against 1.3: cells added, removed, resized, moved; nets rerouted (1.4 goals) | 0, 0, 0, 0; 60 | n/a | n/a | n/a | n/a | 0, 0, 0, 0; 52 | n/a | yes |
| GDS layers that differ from 1.3 (hand-off figure) | metal and via layers only | n/a | n/a | n/a | n/a | M2 to M7, V1 to V6 (runs/025) | n/a | yes |
| Status revision field, IDCODE, reserved-beat flag (beat 1 bit 19) | as the revision | 0, 0x1DF00001, none | 2, 0x2DF00001, none | 2, 0x2DF00001, none | 2, 0x2DF00001, none | 3, 0x3DF00001, set by a type-3 beat | 3, 0x3DF00001, set by a type-3 beat | yes |
| Placed cells | about 47,000 | 56,792 | 57,139 | 56,161 | 50,550 | 50,550 | 36,040 | see Open |

## Status

Closed, for every release: specification, RTL or patch, model and testbench
runs on the RTL and both netlists, coverage and mutants, layout to GDS with
DRC and LVS, timing in every mode and corner, power and IR drop, views and
their read-back, the proof of the hand-off netlist with `test_mode` free, the
own checks with each fault shown, the release and integration notes, and the
design review's cases E1 to E5, G1 to G5, P1 to P5, T1 to T7 and D1 to D4.
Run 032 signed off all six releases in one uninterrupted `make signoff`, and
the pending list in `signoff/` is empty.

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
- At `LANES` = 4 the layouts hold about 57,000 placed cells (50,550 in 1.3
  and 1.4) where the plan named about 47,000 (runs/001).

Releases 1.0 and 1.1
- Three mutants survive 1.0's bench and are proved equivalent, survivor 96 by
  a written argument above ingress and lane 0 (runs/014). A high-half toggle
  mutant of revision 2 is killed only by the counter proof (runs/012).
- The closure changes took the synthesized area to 53.0% of the frozen core
  (runs/009), and the grade's to 53.5% (run 032); the core was sized from
  the frozen netlist at 51.9%.
- The ECO's goals were written after development trials of the stage
  (runs/012).

Releases 1.2 and 1.3
- The grade's hold slack is +2.8 ps at FF against 1.0's +4.1 ps (runs/016).
- The flow's power recovery stopped on 1.2, and the layout tool's changed no
  cell on 1.3, so a scripted pass stands in, with margins set after the goals
  were written (runs/016, runs/020).
- The open timer read the grade's variance multipliers 65.9 ps short where
  the layout tool read +14.6 ps; the gap was not traced (runs/016).
- 1.3's scan link wire grew from 20.5 to 27.0 mm (case P5, runs/020), and the
  spare flip-flops stay out of the chains, since sign-off's equivalence check
  leaves a chained register with no RTL partner undecided (runs/019).

Release 1.4
- The flag's spare flip-flop is outside the chains, so scan leaves it and its
  next-state logic untested (integration notes, Test coverage of the fix).
- The proof of the hand-off netlist passes only with that flip-flop under its
  register's name (runs/024).
- The reserved-beat cases run inside test=status, because sign-off allows a
  bench twelve runs (runs/024).
- The fix changes twelve masks, M2 to M7 and V1 to V6 (runs/025).

Release 1.5
- Four mutants survive at two lanes (93 to 96), none with an effect at the
  ports (runs/028).
- Global route left 3 tracks of M6 overflow above an SRAM pin edge, with free
  tracks; detailed routing closed clean (runs/027).
- The cell area goal came from an estimate that counted the SRAMs, so it is
  looser than meant (specification, The two-lane derivative, Outcome).
- Hold cells came out at 974 against an estimate of about 660: 407 start at
  input ports, which two lanes keep, and most of the rest sit between ingress
  clock leaves that arrive 13 to 18 ps apart (runs/033).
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
it (1,006 s in CI for commit 2fd34a1). `make signoff` rebuilds all six releases from a clean
checkout and signs them off. In run 032 it took 191 minutes at the default 8
threads, and the build folder grew to 19.4 GB, so leave at least 25 GB free
(runs/032). The layouts repeat exactly at a fixed thread count
(`NUM_CORES`, 8 by default). `build/` holds every result and is never
committed; make it a link to a scratch folder if you like.

| Command | What it does |
| --- | --- |
| `make ci` | model tests, case check, the benches of every revision and release with coverage and mutants, the proofs, the ready watches and spare checks with their faults, the flow through placement with the floorplan check and its faults, equivalence of the placed netlist, and the early sign-off run |
| `make place`, `make gds`, `make views`, `make check_views` | release 1.0: synthesis to placement, then to GDS with the pictures, the hand-off views, and their read-back |
| `make signoff` | all six releases: layouts, views, `signoff run --release`, the IR maps and bump currents, the own checks with their faults, and the proofs |
| `make signoff_eco`, `make signoff_1g25`, `make signoff_1g25r`, `make signoff_1g25m`, `make signoff_2lane` | the sign-off of release 1.1, 1.2, 1.3, 1.4 or 1.5 alone, with the layout stages and views that it needs |
| `make readme_picture` | the picture above, from release 1.0's final DEF |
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
| `scripts/` | the floorplan check, bench runner, view, pin, IR, bump, spare and hold-cell scripts, and the own sign-off checks |
| `signoff/` | each release's sign-off configuration and bump file, the locked limits and the pending list (empty) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, integration notes, pin tables, port timing, spare inventories, IR worst instances, release notes and pictures |
| `runs/` | the run table and the record of each run that decided something |
