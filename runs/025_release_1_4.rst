025: releases 1.0 to 1.4 from a clean checkout
===============================================

Run 025 is ``make signoff`` on a clean checkout of commit c9c2148 with an
empty build folder, at the default 8 threads. It took 153 minutes on a shared
machine and exited 0. It rebuilt and signed off releases 1.0 to 1.3 as in run
021, then synthesized revision 3, ran the ECO stage on a copy of 1.3's routed
database, and signed off release 1.4, each with ``--release``. The DEFs of
1.0, of the ECO and of the grade are byte for byte those of runs 017 and 021,
1.3's is run 021's, and 1.4's and its ECO list are byte for byte those of
runs/024's second layout, on which the record rows and the DRC draws of
runs/026 were made.

::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25m: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of release 1.4
-------------------------

The own checks of 1.0 to 1.3 gave the figures of run 021 again. Those of
1.4, with each check's fault::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 12636 flops (lengths 789 to 790), 72 spare flops outside
    reset_x: PASS 0 of 1177 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 73.3 ps, fast 48.2 ps (limit 80 ps)
    clock_insertion: PASS mean clock insertion delay slow 250.4 ps (+3.5), fast 145.9 ps (+1.7) (within 10 ps)
    vt_share: PASS SLVT 1.8% of 50550 cells (limit 32%)
    utilization: PASS utilization 51.9% at RTL freeze (target 52 +- 1), 62.4% in the layout (limit 65)
    check_floorplan: PASS
    hold_cells: PASS 967 hold cells, 68.1 um2 (limit 2500), 204 on scan links (limit 800)
    spare_distance: PASS islands 36, 36 as the list says; 17 spares used in 9 islands, 17 listed; worst unit distance 19.8 um (limit 20 um); reach of what is left: flip-flop 19.8 um, gate 19.8 um, inverter or buffer 19.8 um
    fault shown: spare_distance with a used spare dropped from the list
    fault shown: hold_cells on release 1.2's netlist
    (and the nine faults of the other checks, as for 1.3)
    func slow: eco paths: PASS 41 pins, worst max slack 224.0 ps at _078900_/B (bound 10.0 ps), 0 pins missing
    shift slow: eco paths: PASS 41 pins, worst max slack 290.4 ps at _078900_/B (bound 10.0 ps), 0 pins missing
    bist fast: eco paths: PASS 41 pins, worst min slack 46.9 ps at _048799_/A3 (bound 0.0 ps), 0 pins missing
    metal_paths_fault: the 500 ps clock was caught
    ready watch: PASS
    metal_lef: the LEF equals release 1.3's
    read back: slow PASS, typical PASS, fast PASS; check_views: the scaled arc was caught
    equiv_views, metal_equiv_synth: proved equal (hand-off and synthesized netlists against revision 3's RTL)
    test_mode_reset: PASS every status count and the reserved flag kept across the pulse
    metal_test_mode_reset_fault: early-reset shown
    metal_test_mode_reset_fault: early-flag-reset shown
    gds_layers: 12 of 42 layers differ: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing V5 drawing M6 drawing V6 drawing M7 drawing

The paths through the fix were judged in all three modes at SS and FF; the
lines above are three of the six, and the others read the same figures. The
clock window check and the clock slew check (not applicable) passed as for
1.3. The test-mode reset test passed on revision 3's RTL and on the hand-off
netlist. The proof of the hand-off netlist ran on a copy in which
``spare_r3c2_ff0`` carries the name ``u_egress.reserved_seen$_SDFF_PP0_``,
as the ECO list's register row gives it (runs/024); the tool's lines are in
the tools' log excerpts.

.. list-table:: Release 1.4 beside 1.3, from this run
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - cells added, removed, resized, moved; nets routed again (frozen check)
     - against 1.0: 3,168, 9,410, 41,277, 47,146; 60,151
     - against 1.3: 0, 0, 0, 0; 52 (goals 0 and 60)
   * - placed cells / cell area (goal 8,750 um2)
     - 50,550 / 8,648.2 um2
     - 50,550 / 8,648.2 um2
   * - setup slack, SS (func, bist / shift)
     - +17.7 / +169.5 ps
     - +17.6 / +164.1 ps
   * - hold slack, FF (every mode)
     - +7.6 ps
     - +7.5 ps
   * - virus power (goal 60.3 mW) / leakage (goal 0.040 mW)
     - 59.26 mW / 0.0199 mW
     - 59.26 mW / 0.0199 mW
   * - IR drop, VSS / bump currents
     - 2.08% / 16.7 to 25.9 mA
     - 2.08% / 16.7 to 25.9 mA
   * - clock skew (sign-off) / with the SRAM pins, SS and FF
     - 42.6 / 73.0, 48.0 ps
     - 43.0 / 73.3, 48.2 ps
   * - wire length / vias
     - 289,514 um / 515,891
     - 290,113 um / 516,074
   * - registers
     - 12,693
     - 12,694
   * - coverage, lines and branches / mutants, all and control
     - 99.7%, 99.7% / 29 of 30, 17 of 20
     - 99.7%, 99.7% / 29 of 30, 17 of 20
   * - status revision / IDCODE
     - 2 / 0x2DF00001
     - 3 / 0x3DF00001

Sign-off's bench ran every run on revision 3's RTL, and its gatesim every run
on revision 3's synthesized netlist and on the ECO netlist, the virus and the
memory test at 800 ps among them. After the run, ``make port_timing`` in the
same checkout wrote the 1.4 column of the port timing table, and the DRC
windows of the fix were judged with this run's own draw in place of the
working build's (runs/026).
