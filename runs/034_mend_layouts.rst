034: the memory-test and TAP mends and the SRAM at 305 ps, laid out in every release
====================================================================================

Three faults were mended together, and every release was laid out again from
the mended sources:

* A memory-test request written through the TAP while ``rst_n`` held the core
  in reset never started a test, because the previous value of the
  synchronized request reset to one (commit ef159d9).
* MBIST_RUN's request and the instruction register loaded on the rising edge
  of ``tck`` that leaves Update-DR and Update-IR instead of the falling edge
  in the Update state (ef159d9).
* The constraints derated the SRAM's typical-only clock-to-output of 218 ps
  by 1.10, to 240 ps, where the plan takes 305 ps. The late derate is now 1.40
  in the mode constraints and in both layout SDCs (c5805bb).

The testbench gained a test for each of the first two (e279ba2). Both fail on
the RTL before the mend at ``LANES`` = 4 and 2, each catches only its own
fault, and a previous value that resets to zero fails the R6 checks::

    BENCH FAIL: bist: request written in reset: first status poll shows no test running (busy 0 done 0 aborted 0 passed 0 ...)
    BENCH FAIL: tap: tck stopped in Update-DR: no memory test started in 6000 clk cycles after the falling edge (s_axis_tready not held low)

The layouts of this run were built stage by stage in the working build
folder at 8 threads, from the commits named below, and judged by
``signoff run`` on each configuration. Run 035 is the ``make signoff`` of
the result from a clean checkout.

First layouts at 305 ps
-----------------------

With the SRAM at 305 ps, release 1.0 met setup after the clock tree at
+18.7 ps in the layout's timing and 1.3 at +14.4 ps. Sign-off's timing and
logic groups then passed on 1.0 to 1.3 (setup +28.8, +28.9, +22.9 and
+22.5 ps at SS). Release 1.5 failed the clock check::

    fail slew/func/TT: 66.096 ps (at most 60), u_tap.instruction[0]$_DFFE_NN1P_/CLK; 6 of 8633 pins over

The TAP's four instruction flip-flops and the request now share tdo's
falling-edge clock, which synthesis gives an INVx1. The tree put that
inverter on the lattice site nearest the placer's spot for it, at y = 42.7 um,
23 um from its registers at y = 65 um. Commit f003311 gives such a cell the
centre of the cells that it drives as its point, and makes the inverter an
INVx4, because in 1.5 the nearest free site is still the one at y = 42.7 um
once the leaves have taken theirs. 1.5's worst clock slew at TT became
49.3 ps. Release 1.0's worst, 55.5 ps, is at a memory-test register
(``u_mbist.state[1]``), not behind the inverter, and stayed as it was.

Release 1.4's metal fix named about twenty generated cells and nets of the
old 1.3, which synthesis numbered anew. Commit 0ec89c9 finds most of them
through named registers, keeps six repair nets by name with a check of their
drivers, and takes 17 spares in 7 islands; 50 nets are routed again, with no
router violation. The fix that ran on run 032's 1.3 stays in
``flow/1g25m/run032/``.

Sign-off of the layouts and the record
--------------------------------------

``signoff run --record`` on each configuration renewed ``runs/signoff.csv``
(commit 0168570), since 1.3's wire length and 1.4's synthesized cells had
moved by 2.9% and 2.4%. Sign-off refuses to record with ``--release``, so
the record was made in these runs of its own; 1.1's used the bench, size,
placement, routing, power and timing checks alone after its first attempt
ran out of memory with six runs side by side.

.. list-table:: Sign-off of the layouts at commit 0ec89c9 (runs of this record)
   :header-rows: 1

   * - Release
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power
     - IR drop
   * - 1.0
     - pass
     - +25.8 ps
     - +3.6 ps
     - 56.95 mW
     - 2.29%
   * - 1.1
     - timing, power and the bench passed (partial run)
     - +25.6 ps
     - +3.6 ps
     - 57.08 mW
     - not run
   * - 1.2
     - fail: hold
     - +30.8 ps
     - -3.4 ps, ``s_axis_tuser[2]`` to ``in_user[2]``
     - 60.93 mW
     - 2.22%
   * - 1.3
     - fail: hold
     - +16.6 ps
     - -0.2 ps, ``s_axis_tuser[3]`` to ``in_user[3]``
     - 59.25 mW
     - 2.08%
   * - 1.4
     - pass
     - +16.6 ps
     - +0.5 ps
     - 59.25 mW
     - 2.08%
   * - 1.5
     - pass
     - +32.0 ps
     - +3.2 ps
     - 39.57 mW
     - 1.71%

Hold at FF in the grade
-----------------------

Both misses are ingress input registers on a leaf that arrives about 23 ps
after the reference pin of the port budgets, with 34 ps of input path. The
layout repairs hold to a 10 ps margin in its own timing, so sign-off's
extraction gave these paths up to 13.4 ps less slack than the layout's timing
allowed for::

    s_axis_tuser[3] (in)  0.1206   input782/Y (BUFx4_ASAP7_75t_R)  0.1434   u_ingress.in_user[3]$_DFF_P_/D  0.1515
    clock_leaf_1/Y  0.1352   u_ingress.in_user[3]$_DFF_P_/CLK  0.1406   library hold time  0.0030   slack  -0.0002

Commit 8dc7b0c takes the stream inputs' minimum delay at -10 ps in the
grade's layout SDC alone, so that the repair guards the port paths. On a copy
laid out with it, 1.3 and 1.4 met hold in every mode and corner in a
slack-only sign-off run, and 1.2 missed by 1.1 ps on two register paths of
ingress (``dec_taps[133]`` into ``lane_taps[133]``), so the grade, and not the
recovery, repairs hold to 12 ps. 1.2's slack check then passed. The grade's
tree stage inserted 4,784 hold buffers where it had inserted 3,634. The
889 ps releases met hold, and their constraints did not change.

The record's rows of 1.2 to 1.4 come from the layouts before commit 8dc7b0c.
Their area, power and wire length moved by under 2% with it, and the record
holds slack to 2% of the period.

Not done
--------

The sign-off runs of this record ran side by side at 2 threads each, and one
was lost to the memory limit, as said above. No DRC draws were added to those
of the sign-off runs (40 of 198 windows for the die of 1.0 to 1.4, 36 of 160
for 1.5), so the runs of earlier layouts that covered every window were not
repeated on these.
