029: Sign-off of the derivative's layout
========================================

Layout 2 of runs/027 went through the flow's final stage and the views
(``make lane2_views``), and ``signoff run signoff/guillemot_dfu_2lane.toml``
was run on it without ``--release``, at 8 threads. The layout, configuration
and design file that it read are those committed in 09ba667.

First run
---------

Every check passed but the record, which had no row yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for guillemot_dfu_2lane: run once with --record, and commit it
    figures: bench_cycles_per_beat=2 bench_latency_cycles=19 bench_cycles=43254 synth_cells=31785 die_area_um2=14339 core_area_um2=13296 cell_area_um2=5772.9 wire_length_um=2.1449e+05 power_mw=39.644 period_ns=0.889 setup_slack_ns=0.02146 hold_slack_ns=0.006842 timed_endpoints=54619 exceptions=17 excepted_endpoints=4606 max_delays_ns=16.889
    SIGNOFF FAIL guillemot_dfu_2lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Run with ``--record``, which wrote the 16 figures committed in
``runs/signoff.csv``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guillemot_dfu_2lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off notes worth keeping: the DRC deck ran on 36 of the die's 160
windows; the rtl check rests 254 of 27,129 compare points on random
simulation; the mutant check left survivors 93 to 96 (runs/028).

Own checks
----------

``make own_checks_2lane`` on the routed layout with sign-off's parasitics::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 8526 flops (lengths 532 to 533), 50 spare flops outside
    reset_x: PASS 0 of 1178 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 67.8 ps, fast 48.6 ps (limit 80 ps)
    vt_share: PASS SLVT 2.8% of 36040 cells (limit 32%)
    utilization: PASS utilization 52.0% at RTL freeze (target 52 +- 1), 60.8% in the layout (limit 65)
    hold_cells: PASS 974 hold cells, 67.6 um2 (limit 1800), 199 on scan links (limit 600)
    spare_distance: PASS islands 25, 25 with the full mix and wiring; worst unit distance 16.7 um (limit 20 um)

The clock cell window and the floorplan check passed too, and the clock slew
check has no limit to judge in 1.0's constraints (sign-off's clocks check
reads 49.6 ps at TT against 60 ps). Each own check failed on its broken input
(``make own_checks_faults_2lane``: 12 faults and 6 floorplan defects). The
views read back at every corner, and the proof of the hand-off netlist
against the derivative's RTL with ``test_mode`` free passed
(``make lane2_check_views``), as did the test-mode reset test on the RTL and
the hand-off netlist, with both of its faults shown.

.. list-table:: Release 1.5 figures (this run)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF, every mode
     - +21.5 ps, +6.8 ps
   * - Skew (sign-off), with the SRAM clock pins (own check)
     - 39.2 ps, 67.8 ps SS and 48.6 ps FF
   * - Mean clock insertion delay (views)
     - 189.5 ps SS, 143.4 ps TT, 118.3 ps FF
   * - Virus power, leakage at TT without SRAMs
     - 39.64 mW, 0.0159 mW
   * - Static IR drop at the virus power
     - 1.71% on VDD, 1.43% on VSS
   * - Bump currents
     - 10.79 to 17.36 mA, 56.6 mA a rail
   * - Cell area, utilization
     - 5,772.9 um2, 60.8%
   * - Placed cells (sign-off's count)
     - 31,767 of the 70,000 planned
