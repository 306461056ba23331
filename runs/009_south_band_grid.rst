009: full M5 grid through the south band
========================================

The grid of commit 1affe12 keeps every M5 strap through the south band, and
the flow ran again from the floorplan at 8 threads (about 12 minutes to the
routed GDS, 0 router violations). A whole ``signoff run`` judged it in
15 minutes, the own checks and ``make views`` and ``make check_views`` ran on
the same layout.

::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       10 of 18 items passed
            fail bench_latency_cycles: 19, recorded as 18 (within 0.36)
            fail power_mw: 56.804, recorded as 45.205 (within 0.904)
            ...
    SIGNOFF FAIL guillemot_dfu (not signed off): 28 passed; failed: record

Only the record check fails: runs/signoff.csv still holds the figures of run
005, and the release run records them again.

.. list-table:: Run 008 and run 009
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - IR drop, worst rail
     - 2.50% (17.5 mV), VSS
     - 2.31% (16.2 mV), VSS
   * - power on the virus
     - 56.9 mW
     - 56.8 mW
   * - setup slack, SS / hold slack, FF
     - +36.0 / +5.8 ps
     - +25.7 / +4.1 ps
   * - clock skew / port skew / clock slew (TT)
     - 31.5 / 15.8 / 47.8 ps
     - 33.8 / 15.8 / 49.3 ps
   * - global-route overflow / M5 usage
     - 0 / 13.2%
     - 0 / 13.4%
   * - placed cells / utilization
     - 56,731 / 64.5%
     - 56,792 / 64.5%

The own checks first failed on two counts, both in the checks: the floorplan
check's chain trace stopped at inverter pairs that hold repair had put into
seven chains (the shift simulation passed all 16 chains), and the utilization
check measured the outline against the current synthesis, 53.0% of the core
after the closure changes to the RTL, where the outline was fixed from the
frozen netlist (51.9%). Both were corrected in commit 45d9b44; then every own
check passed:

::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 12604 flops (lengths 787 to 788)
    reset_x: PASS 0 of 1177 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 64.0 ps, fast 39.3 ps (limit 80 ps)
    clock window: PASS
    vt_share: PASS SLVT 0.0% of 56792 cells (limit 32%)
    utilization: PASS utilization 51.9% at RTL freeze (target 52 +- 1), 64.5% in the layout (limit 65)
    check_floorplan: PASS
    clock_slew: PASS not applicable

``make check_views`` read the abstract and the three models back on the small
top, compared every model's port timing with the block's own within 5 ps or
2%, failed the model with one arc scaled as it should, and proved the hand-off
netlist equivalent with its 256 gate clones folded onto their 28 gates
(13 s); a clone given another enable was refused.
