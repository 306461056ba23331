017: releases 1.0, 1.1 and 1.2 from a clean checkout
=====================================================

Run 017 is ``make signoff`` on a clean checkout of commit dda79ec with an
empty build folder, at the default 8 threads; it took 90 minutes on a shared
machine. It rebuilt release 1.0 and signed it off, applied the corrected
revision 2 ECO to the 1.0 database and signed that off, then laid out the
1.25 GHz grade and signed it off, each with ``--release``. The 1.0 DEF is
byte for byte that of runs 010 and 013. The grade's DEF equals that of
runs/016's trial 3, on which runs/signoff.csv was recorded and the DRC draws
of runs/018 were made. The ECO's DEF differs from the copy that runs/018 drew
only in the writer's header line.

::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco patch: 99 pins reconnected, 625 new logic cells, 32 new registers, 869 routed nets reused
    eco: 784 cells added, 439 removed, 27 resized and 18 moved against the released layout
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, on each layout
--------------------------

::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 12604 flops (lengths 787 to 788)      (1.0)
    scan_shift: PASS 16 of 16 chains shift 96 bits through 12636 flops (lengths 789 to 790)      (1.1, 1.2)
    reset_x: PASS 0 of 1177 samples with an unknown control output (7 beats in, 6 out)            (all)
    clock_skew: PASS core clock skew slow 64.0 ps, fast 39.3 ps (limit 80 ps)                     (1.0)
    clock_skew: PASS core clock skew slow 64.4 ps, fast 40.0 ps (limit 80 ps)                     (1.1)
    clock_skew: PASS core clock skew slow 67.4 ps, fast 41.7 ps (limit 80 ps)                     (1.2)
    clock_insertion: PASS mean clock insertion delay slow 246.7 ps (-0.2), fast 144.1 ps (-0.1) (within 10 ps)  (1.0)
    clock_insertion: PASS mean clock insertion delay slow 246.9 ps (+0.0), fast 144.2 ps (-0.0) (within 10 ps)  (1.1)
    clock_insertion: PASS mean clock insertion delay slow 243.6 ps (-3.3), fast 142.0 ps (-2.2) (within 10 ps)  (1.2)
    vt_share: PASS SLVT 0.0% of 56792 cells (limit 32%)                                           (1.0)
    vt_share: PASS SLVT 0.0% of 57139 cells (limit 32%)                                           (1.1)
    vt_share: PASS SLVT 2.9% of 56161 cells (limit 32%)                                           (1.2)
    utilization: PASS ... 64.5% in the layout (limit 65)                                          (1.0)
    utilization: PASS ... 64.7% in the layout (limit 65)                                          (1.1)
    utilization: PASS ... 64.2% in the layout (limit 65)                                          (1.2)
    clock window: PASS, check_floorplan: PASS, read back: slow, typical and fast PASS             (all)
    equiv_views: proved equal                                                                     (each hand-off netlist against its RTL)
    eco_test_mode_reset_fault: fault shown
    formal_counter: PASS 32-bit counts proved
    fault shown: clock_insertion with 100 fF on the clock's root net                              (1.2, each own check's fault shown)
    ready watch: s_axis_tready low with s_axis_tvalid high after the first beat in 0 cycles, 0 in bursts (first at cycle -1)
    grade_ready_watch: the short FIFO was caught
    fold_gates: 259 gate clones folded onto 28 gates, each with the enable and test enable of its gate, traced or of the same function, and clocked from clk
    equiv_views, equiv_synth, grade_equiv_rev2: proved equal                                      (1.2: hand-off, synthesized, and against revision 2's RTL)

Every own check passed on all three layouts, and the project's proof of the
corrected revision 2 hand-off netlist against the patched RTL passed with
``test_mode`` free (runs/015). The grade's RTL folder equals revision 2's
byte for byte (``diff -r build/1g25/src/rtl build/eco/src/rtl`` prints
nothing), since the grade has no RTL patch, so the proofs of its synthesized
and hand-off netlists against its RTL are proofs against revision 2's RTL;
``make grade_equiv_rev2`` also proves the synthesized netlist against the
files of ``build/eco/src`` themselves.

.. list-table:: Releases 1.0, 1.1 and 1.2, from this run
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - core period at SS
     - 889 ps
     - 889 ps
     - 800 ps
   * - placed cells / cell area
     - 56,792 / 9,015.8 um2
     - 57,139 / 9,057.3 um2
     - 56,161 / 8,961.2 um2
   * - setup slack, SS / hold slack, FF (every mode)
     - +25.7 / +4.1 ps
     - +25.7 / +3.8 ps
     - +23.7 / +2.8 ps
   * - clock skew (sign-off) / with SRAM pins, SS and FF (own)
     - 33.8 / 64.0, 39.3 ps
     - 33.0 / 64.4, 40.0 ps
     - 40.0 / 67.4, 41.7 ps
   * - mean insertion delay (own), SS / FF
     - 246.7 / 144.1 ps
     - 246.9 / 144.2 ps
     - 243.6 / 142.0 ps
   * - clock latency (sign-off), SS
     - 224.2 ps
     - 224.4 ps
     - 221.2 ps
   * - clock slew, TT
     - 49.3 ps
     - 49.4 ps
     - 49.7 ps
   * - SLVT share
     - 0.0%
     - 0.0%
     - 2.9%
   * - virus power / leakage (typical corner, without SRAMs)
     - 56.8 mW / 0.042 mW
     - 56.9 mW / 0.043 mW
     - 61.0 mW / 0.057 mW
   * - IR drop on the virus, worst rail
     - 2.31% (16.2 mV, VSS)
     - 2.31% (16.2 mV, VSS)
     - 2.16% (15.1 mV, VSS); VDD 1.96%
   * - bump currents (1.25 times)
     - 16.0 to 25.1 mA (20.0 to 31.4)
     - 16.1 to 25.2 mA (20.1 to 31.5)
     - 17.3 to 26.6 mA (21.6 to 33.3)
   * - utilization
     - 64.5%
     - 64.7%
     - 64.2%
   * - coverage, lines / branches
     - 99.7% / 99.7%
     - 99.7% / 99.7%
     - 99.7% / 99.7%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - throughput / latency (bench)
     - 1.0 / 19 cycles
     - 1.0 / 19 cycles
     - 1.0 / 19 cycles
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass

The grade's mutation survivors are those of revision 2 (its RTL is revision
2's). The DRC of each sign-off run covered 40 of the die's 198 windows; the
extra draws of runs/011 and runs/018 covered every window of each layout.

The pictures of the grade from this run are doc/images/placement_1_2.png and
doc/images/layout_1_2.png, and its IR map and worst instances are
doc/images/ir_map_1_2.png and doc/ir/worst_instances_1_2.csv. Those of the
corrected 1.1 replace the files ``*_1_1`` of run 013. The port timing table of
the integration notes (doc/port_timing.rst) was written from this run's views
by ``make port_timing``.
