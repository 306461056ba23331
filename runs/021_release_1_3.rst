021: releases 1.0, 1.1, 1.2 and 1.3 from a clean checkout
==========================================================

Run 021 is ``make signoff`` on a clean checkout of commit f94e609 with an
empty build folder, at the default 8 threads. It took 118 minutes on a shared
machine and exited 0. It rebuilt release 1.0 and signed it off, applied the
corrected revision 2 ECO to the 1.0 database and signed that off, laid out the
1.25 GHz grade and signed it off, then laid out release 1.3 and signed it off,
each with ``--release``. The DEFs of 1.0, of the ECO and of the grade are byte
for byte those of run 017. The DEF of 1.3 is byte for byte that of runs/020,
run C, on which the record rows, the DRC draws and the metal-only dry run of
runs/022 were made.

::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of release 1.3
-------------------------

The own checks of 1.0, 1.1 and 1.2 gave the figures of run 017 again. Those
of 1.3, on the same layout, with each check's fault::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 12636 flops (lengths 789 to 790), 72 spare flops outside
    reset_x: PASS 0 of 1177 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 73.0 ps, fast 48.0 ps (limit 80 ps)
    clock_insertion: PASS mean clock insertion delay slow 250.4 ps (+3.5), fast 145.9 ps (+1.7) (within 10 ps)
    vt_share: PASS SLVT 1.8% of 50550 cells (limit 32%)
    utilization: PASS utilization 51.9% at RTL freeze (target 52 +- 1), 62.4% in the layout (limit 65)
    check_floorplan: PASS
    hold_cells: PASS 967 hold cells, 68.1 um2 (limit 2500), 204 on scan links (limit 800)
    spare_distance: PASS islands 36, 36 with the full mix and wiring; worst unit distance 19.8 um (limit 20 um)
    fault shown: hold_cells on release 1.2's netlist
    fault shown: spare_distance with one island left
    (and the nine faults of the other checks, as for 1.2)
    grade_ready_watch: the short FIFO was caught
    read back: slow PASS, typical PASS, fast PASS; check_views: the scaled arc was caught
    equiv_views, recovery_equiv_synth: proved equal (hand-off and synthesized netlists against revision 2's RTL)
    test_mode_reset: PASS every status count kept across the pulse

The clock window check and the clock slew check (not applicable, no SDC sets a
clock-path limit) passed as for 1.2. The spare check counts the 36 islands
and their 468 cells, and leaves the spares out of the distance it judges; the
scan check counts the 72 spare flip-flops outside the chains, each with SI and
SE tied low.

.. list-table:: Release 1.3 beside 1.2, from this run
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - placed cells / cell area (goal 8,750 um2)
     - 56,161 / 8,961.2 um2
     - 50,550 / 8,648.2 um2
   * - setup slack, SS / hold slack, FF (every mode)
     - +23.7 / +2.8 ps
     - +17.7 / +7.6 ps
   * - clock skew (sign-off) / with SRAM pins, SS and FF (own)
     - 40.0 / 67.4, 41.7 ps
     - 42.6 / 73.0, 48.0 ps
   * - mean insertion delay (own), SS / FF
     - 243.6 / 142.0 ps
     - 250.4 / 145.9 ps
   * - clock latency (sign-off), SS
     - 221.2 ps
     - 227.7 ps
   * - clock slew, TT
     - 49.7 ps
     - 49.1 ps
   * - SLVT share / RVT flip-flops
     - 2.9% / 0
     - 1.8% / 12,017 of 12,693
   * - virus power (goal 60.3 mW) / leakage (typical, without SRAMs, goal 0.040 mW)
     - 61.0 mW / 0.057 mW
     - 59.26 mW / 0.0199 mW
   * - IR drop on the virus, worst rail
     - 2.16% (15.1 mV, VSS); VDD 1.96%
     - 2.08% (14.6 mV, VSS); VDD 1.92%
   * - bump currents
     - 17.3 to 26.6 mA
     - 16.7 to 25.9 mA
   * - hold cells / on scan links
     - 6,816 / 5,656
     - 967 / 204
   * - scan link wire, flop to flop
     - 20.5 mm
     - 27.0 mm
   * - utilization
     - 64.2%
     - 62.4%
   * - coverage, lines / branches; mutants, all / control
     - 99.7% / 99.7%; 29 of 30 / 17 of 20
     - 99.7% / 99.7%; 29 of 30 / 17 of 20
   * - throughput / latency (bench)
     - 1.0 / 19 cycles
     - 1.0 / 19 cycles
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The record check compared 1.3's figures with the rows of runs/signoff.csv,
recorded on run B of runs/020, and found them within 2%. The DRC of each
sign-off run covered 40 of the die's 198 windows; the extra draws of runs/022
covered every window of 1.3's layout.

The pictures of 1.3 from this run are doc/images/placement_1_3.png,
doc/images/layout_1_3.png and doc/images/spares_1_3.png (``make
spare_map_1g25r``), and its IR map and worst instances are
doc/images/ir_map_1_3.png and doc/ir/worst_instances_1_3.csv. The port timing
table of the integration notes (doc/port_timing.rst) has 1.3's column from the
views of runs/020, run C, which this run rebuilt from the same layout.
