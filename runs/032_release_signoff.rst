032: releases 1.0 to 1.5 in one uninterrupted make signoff
==========================================================

Run 032 is ``make signoff`` on a clean checkout of commit b0333ad with an
empty build folder, at the default 8 threads, in one invocation from start to
end. It started at 06:47:11 UTC and exited 0 at 09:57:58 UTC, 190.8 minutes
later. Commit b0333ad differs from run 030's 09ba667 in documents, pictures
and run records, in the patterns by which the Makefile prints the tools'
summary lines (now named in the tools' make include), in the pin table's
title option and target, the spare inventory's header line, the port timing
target, and in the new ``make readme_picture``. None of these changes a
stage's inputs.

::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25m: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff exit 0 at 2026-12-27T09:57:58Z

Each configuration's pending list was empty.

Time and disk
-------------

The log's lines were stamped with the time as they came. A release starts
with the first line that names its build folder, so each row holds the
release's layout, views, sign-off, own checks, faults and proofs.

.. list-table:: Elapsed time by release
   :header-rows: 1

   * - Release
     - From (UTC)
     - Minutes
   * - 1.0
     - 06:47:11
     - 31.9
   * - 1.1
     - 07:19:03
     - 25.5
   * - 1.2
     - 07:44:31
     - 36.8
   * - 1.3
     - 08:21:16
     - 37.0
   * - 1.4
     - 08:58:18
     - 28.6
   * - 1.5
     - 09:26:55
     - 31.1
   * - Total
     -
     - 190.8

The disk had 70.8 GB free at the start. The build folder's size was sampled
every 60 s and grew to 19.4 GB, its size at the end; a short peak between two
samples would not have been seen. Sign-off's own folders take 8.7 GB, 1.1 to
1.6 GB a configuration (parasitics, gate-level simulation, activity, timing,
layout copies and about 0.3 GB of DRC windows), and the six layouts 1.1 to
2.0 GB each, most of it the database saved after each stage, from which a
stage restarts. The own checks take under 0.3 GB. Results, views, reports and
the files that the documents' excerpts come from are all read later, so make
removes no scratch, and a developer machine with 25 GB free holds the run.

Against run 030
---------------

``scripts/compare_builds.py`` compared run 030's build folder with this one::

    compare builds: guillemot_dfu: final DEF identical
    compare builds: guillemot_dfu: verdict PASS, 34 checks, 108 figures compared, 0 differ
    compare builds: guillemot_dfu_eco: final DEF identical
    compare builds: guillemot_dfu_eco: verdict PASS, 34 checks, 113 figures compared, 0 differ
    compare builds: guillemot_dfu_1g25: final DEF identical
    compare builds: guillemot_dfu_1g25: verdict PASS, 34 checks, 113 figures compared, 0 differ
    compare builds: guillemot_dfu_1g25r: final DEF identical
    compare builds: guillemot_dfu_1g25r: verdict PASS, 34 checks, 113 figures compared, 0 differ
    compare builds: guillemot_dfu_1g25m: final DEF identical
    compare builds: guillemot_dfu_1g25m: verdict PASS, 34 checks, 113 figures compared, 0 differ
    compare builds: guillemot_dfu_2lane: final DEF identical
    compare builds: guillemot_dfu_2lane: verdict PASS, 34 checks, 108 figures compared, 0 differ
    compare builds: PASS every final DEF identical, every verdict, check status and figure the same

So every DEF is byte for byte run 030's, and through it those of runs 025,
021 (1.3) and 029 (1.5), and every sign-off figure in the README's table is
this run's too. The script fails on a copy of run 030's reports with 1.2's
power moved by 0.01 mW (exit 1) and cannot run on one with a report missing
(exit 2).

The own checks, their faults and the proofs printed the same lines as in run
030 (705 result lines, compared sorted with the times taken out). Run 030's
log has ten more, all repeats from its resumed part, which ran 1.3's placement
and tree checks and seven of its sign-off checks a second time. The own
checks of 1.5, with their faults, as an example::

    check_floorplan: PASS
    scan_shift: PASS 16 of 16 chains shift 96 bits through 8526 flops (lengths 532 to 533), 50 spare flops outside
    reset_x: PASS 0 of 1178 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 67.8 ps, fast 48.6 ps (limit 80 ps)
    vt_share: PASS SLVT 2.8% of 36040 cells (limit 32%)
    utilization: PASS utilization 52.0% at RTL freeze (target 52 +- 1), 60.8% in the layout (limit 65)
    clock_slew: PASS not applicable
    hold_cells: PASS 974 hold cells, 67.6 um2 (limit 1800), 199 on scan links (limit 600)
    spare_distance: PASS islands 25, 25 with the full mix and wiring; worst unit distance 16.7 um (limit 20 um)
    ready watch: PASS (and PASS with 11 FIFO entries)
    port timing: PASS within 5.0 ps or 2.0% (slow, typical, fast)
    lane2_check_views, lane2_equiv_synth: proved equal (hand-off netlist with test_mode free, and synthesized netlist, against the derivative's RTL)
    test_mode_reset: PASS every status count and the reserved flag kept across the pulse
    lane2_test_mode_reset_fault: early-reset shown
    lane2_test_mode_reset_fault: early-flag-reset shown

Across the six releases the log has 73 lines with FAIL, each the expected
result of a fault target that then reported its fault shown or caught.

Other results of this run
-------------------------

``make readme_picture`` on this run's 1.0 DEF wrote the README's picture
byte for byte as committed (209,299 bytes). The grade's floorplan report gives
53.5% utilization for its synthesized netlist (53.0% for 1.0's, 52.3% for the
derivative's). The hold-cell trace of runs/033 gave the same classes on this
run's DEFs of 1.3 and 1.5 as on run 030's.

After the run
-------------

Commit cfd5813 took a message id out of a comment in ``flow/layer_rc.tcl``,
which the final stage reads, so it came after run 032's commit. Release 1.0's
layout was rebuilt from the clock tree at commit fe44e94 in this run's build
folder (``make final``, 8 threads), and its final DEF is byte for byte run
032's. The other releases read the same hook and were not rebuilt.

Not done
--------

The time per release is read from the log's stamps, so a boundary falls on
the first line of the next release, not on a make target's own start. The
run's disk figure is a 60 s sample, as above.
