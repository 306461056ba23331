030: releases 1.0 to 1.5 from a clean checkout
===============================================

Run 030 is ``make signoff`` on a clean checkout of commit 09ba667 with an
empty build folder, at the default 8 threads. Releases 1.0, 1.1 and 1.2 were
rebuilt and signed off, with their own checks and faults. During release
1.3's DRC check the machine's disk filled up, and sign-off stopped with a
traceback while it cut the DRC windows::

      File "/opt/signoff/signoff/asap7.py", line 334, in drc
        files = [_cut(top, window, taps, folder / f"window{at}.gds") for at, window in enumerate(windows)]

Scratch folders of earlier runs were deleted, and ``make signoff_1g25r
signoff_1g25m signoff_2lane``, the rest of the ``signoff`` target, went on in
the same build folder (93 minutes, each target exit 0). 1.3's layout had been
written before the disk filled, and its DEF is byte for byte run 021's. The
DEFs of 1.0, of the ECO, of the grade and of 1.4 are byte for byte those of
run 025, and the derivative's is byte for byte that of runs/029, on which its
record rows and the DRC draws of runs/031 were made.

::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25m: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's figures line::

    figures: bench_cycles_per_beat=2 bench_latency_cycles=19 bench_cycles=43254 synth_cells=31785 die_area_um2=14339 core_area_um2=13296 cell_area_um2=5772.9 wire_length_um=2.1449e+05 power_mw=39.644 period_ns=0.889 setup_slack_ns=0.02146 hold_slack_ns=0.006842 ...

Own checks of release 1.5
-------------------------

The own checks of 1.0 to 1.4 gave the figures of run 025 again. Those of
1.5, with each check's fault::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 8526 flops (lengths 532 to 533), 50 spare flops outside
    reset_x: PASS 0 of 1178 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 67.8 ps, fast 48.6 ps (limit 80 ps)
    vt_share: PASS SLVT 2.8% of 36040 cells (limit 32%)
    utilization: PASS utilization 52.0% at RTL freeze (target 52 +- 1), 60.8% in the layout (limit 65)
    hold_cells: PASS 974 hold cells, 67.6 um2 (limit 1800), 199 on scan links (limit 600)
    spare_distance: PASS islands 25, 25 with the full mix and wiring; worst unit distance 16.7 um (limit 20 um)
    fault shown: scan_shift with one scan enable tied low
    fault shown: clock_skew with 200 fF on one SRAM clock net
    fault shown: hold_cells on release 1.2's netlist
    fault shown: spare_distance with one island left
    (and the seven faults of the other checks)
    lane2_check_floorplan_faults: pin_order caught: FAIL south pins in the specification's order from the west end, 2 on another position
    (and orientation, grid, halo, chain and layer, each caught)
    ready watch: 2065 transfers; s_axis_tready low in 0 offered cycles after no transfer
    ready watch: PASS (and PASS with 11 FIFO entries)
    lane2_ready_watch_fault: --fifo-depth 9 was caught
    lane2_ready_watch_fault: --credit-delay 5 was caught
    read back: slow PASS (and typical, fast); check_views: the scaled arc was caught
    lane2_check_views, lane2_equiv_synth: proved equal (hand-off netlist with test_mode free, and synthesized netlist, against the derivative's RTL)
    test_mode_reset: PASS every status count and the reserved flag kept across the pulse
    lane2_test_mode_reset_fault: early-reset shown
    lane2_test_mode_reset_fault: early-flag-reset shown
    ir_map: VDD worst instance _41395_ at 11.98 mV
    ir_map: VSS worst instance clock_branch_19 at 10.02 mV

The clock window check passed, and the clock slew check has no limit in
1.0's constraints to judge (not applicable). The pictures, the IR map, the
worst instances, the spare inventory and the bump currents in the documents
are those of runs/029, from the same DEF. This run's copies match them byte for byte, apart
from the inventory's header line, which a later commit words for a layout
with no ECO list.
