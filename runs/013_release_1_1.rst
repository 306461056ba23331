013: release 1.1 from a clean checkout
======================================

Run 013 is ``make signoff`` on a clean checkout of commit 62c5c24 with an
empty build folder, at the default 8 threads; it took 57 minutes on a shared
machine. It rebuilt release 1.0 and signed it off, then applied the revision
2 ECO to the 1.0 database and signed that off, each with ``--release``. The
ECO layout came out identical in its DEF to that of commit f5bcd93, on which
runs/signoff.csv was recorded and the DRC draws of runs/011 were made.

::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco patch: 99 pins reconnected, 626 new logic cells, 32 new registers, 869 routed nets reused
    PASS  frozen       4 of 4 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, on each layout
--------------------------

::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 12604 flops (lengths 787 to 788)      (1.0)
    scan_shift: PASS 16 of 16 chains shift 96 bits through 12636 flops (lengths 789 to 790)      (ECO)
    reset_x: PASS 0 of 1177 samples with an unknown control output (7 beats in, 6 out)            (both)
    clock_skew: slow: spread 64.3 ps over 12657 sinks                                             (ECO)
    clock_skew: fast: spread 40.0 ps over 12657 sinks                                             (ECO)
    clock window: 6_final.odb: 361 clock cells, at most 4 in a 10 x 10 um window, 0 windows over 4 (ECO)
    vt_share: PASS SLVT 0.0% of 57143 cells (limit 32%)                                          (ECO)
    utilization: PASS utilization 51.9% at RTL freeze (target 52 +- 1), 64.7% in the layout (limit 65)
    check_floorplan: PASS                                                                         (both)
    read back: slow PASS (and typical, fast)                                                      (both)
    formal_counter: PASS 32-bit counts proved
    formal_counter: PASS the zero-based carry of the rejected count was caught
    formal_counter: PASS the zero-based carry of the saturated count was caught

Every own check passed on both layouts except one. The project's proof of the
revision 2 hand-off netlist against the patched RTL gave no answer after
743 s, as in runs/012, so ``make eco_check_views`` and ``make signoff`` ended
with a failure. The proof of the synthesized patched netlist against the
patched RTL passed in 11 s, and sign-off's equiv and rtl checks passed on the
ECO netlist.

.. list-table:: Release 1.0 and release 1.1, from this run
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - placed cells
     - 56,792
     - 57,143
   * - ECO against 1.0: added, removed, resized, moved; nets rerouted
     - n/a
     - 790, 439, 28, 18; 2,438
   * - setup slack, SS / hold slack, FF (every mode)
     - +25.7 / +4.1 ps
     - +25.7 / +3.8 ps
   * - clock skew (sign-off) / with SRAM pins, SS and FF (own)
     - 33.8 / 64.0, 39.3 ps
     - 33.2 / 64.3, 40.0 ps
   * - clock slew, TT
     - 49.3 ps
     - 49.3 ps
   * - IR drop on the virus, worst rail / power
     - 2.31% (16.2 mV, VSS) / 56.8 mW
     - 2.31% (16.2 mV, VSS) / 56.9 mW
   * - bump currents (1.25 times)
     - 16.0 to 25.1 mA (20.0 to 31.4)
     - 16.1 to 25.2 mA (20.1 to 31.5)
   * - coverage, lines / branches
     - 99.7% / 99.7%
     - 99.7% / 99.7%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The 1.0 figures equal those of run 010. The ECO draw's fourth survivor, a
high-half toggle term stuck at 0, is found by the counter proof (runs/012);
the other three are the survivors of 1.0, proved equivalent in runs/014.
The DRC of each sign-off run covered 40 of the die's 198 windows; the extra
draws of runs/011 covered every window of both layouts.

The pictures of the 1.1 layout from this run are doc/images/placement_1_1.png
and doc/images/layout_1_1.png, and its IR map and worst instances are
doc/images/ir_map_1_1.png and doc/ir/worst_instances_1_1.csv.
