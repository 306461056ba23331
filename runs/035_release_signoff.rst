035: make signoff of the six releases with the mends
====================================================

Run 035 is ``make signoff`` on a clean checkout of commit 8dc7b0c with an
empty build folder, at the default 8 threads. It started at 20:26:04 UTC.
Releases 1.0 to 1.4 ran in it. Because the session's time would have ended
during its release 1.5 part, ``make signoff_2lane`` ran side by side from
21:35:35 UTC on a second clean checkout of the same commit with an empty
build folder, and the first run was stopped at 22:52:31 UTC, 52 s into its 1.5 part. The
layouts are those of run 034, apart from 1.2 to 1.4, which carry commit
8dc7b0c's hold guard.

::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25m: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (make signoff_2lane)

Each configuration's pending list was empty.

Time
----

.. list-table:: Elapsed time by release
   :header-rows: 1

   * - Release
     - From (UTC)
     - Minutes
   * - 1.0
     - 20:26:04
     - 26.7
   * - 1.1
     - 20:52:47
     - 18.9
   * - 1.2
     - 21:11:42
     - 35.7
   * - 1.3
     - 21:47:26
     - 39.1
   * - 1.4
     - 22:26:34
     - 25.1
   * - 1.5, ``make signoff_2lane`` beside it
     - 21:35:35
     - 27.1

Releases 1.0 to 1.4 took 145.6 minutes. The first build folder grew to
17.0 GB (sampled every 60 s) and the second to 2.6 GB.

Against run 034
---------------

The final DEFs of 1.0, 1.1 and 1.5 are byte for byte those of run 034. Those
of 1.2, 1.3 and 1.4 are byte for byte those of the copy laid out with commit
8dc7b0c's settings, on which the slack-only sign-off runs of runs/034 passed.
Every release's setup and hold at SS and FF is met with the SRAM's
clock-to-output at 305 ps:

.. list-table:: Setup at SS and hold at FF in every mode (sign-off), and the combine loop's class at SS (``make path_classes``)
   :header-rows: 1

   * - Release
     - Setup
     - Hold
     - Combine loop
   * - 1.0
     - +25.8 ps
     - +3.6 ps
     - +89.2 ps, from ``u_bank_f1_p2.u_macro/rdata_out[10]``
   * - 1.1
     - +25.6 ps
     - +3.6 ps
     - +89.2 ps, from the same SRAM output
   * - 1.2
     - +17.0 ps
     - +3.2 ps
     - +16.6 ps, from ``u_bank_f1_p2.u_macro/rdata_out[10]``
   * - 1.3
     - +11.7 ps
     - +6.7 ps
     - +37.9 ps, from ``select_copy`` of lane 2
   * - 1.4
     - +11.7 ps
     - +6.7 ps
     - +37.8 ps, from ``select_copy`` of lane 2
   * - 1.5
     - +32.0 ps
     - +3.2 ps
     - +43.4 ps, from ``u_bank_f1_p0.u_macro/rdata_out[35]``

In 1.2 the combine loop from an SRAM output is the worst path of the
design. The lane datapath of 1.3 and 1.4 keeps +11.1 ps, above the recovery's
guard band of +10 ps.

Own checks
----------

Every own check passed on every release's layout but one: 1.5's clock skew
with the SRAM clock pins read 104.2 ps at SS against 80 ps (57.8 ps at FF),
from ``u_bank_f1_p1.u_macro/wclk`` at 152.8 ps to ``spare_r2c0_ff1`` at
257.0 ps, where the earlier layout read 67.8 ps. The cause was not traced.
Sign-off's own skew figure for 1.5 is 47.2 ps. The faults were shown, with
two exceptions, both fault targets that could not plant their fault in the
new netlists, so ``make signoff_eco`` and ``make signoff_2lane`` exit with a
failure:

* ``eco_test_mode_reset_fault`` (1.1) stopped with "cannot run:
  eco_cell_123.C reads an inverted core reset". The fault moves the reset of
  seven status-count bits to the synchronizer's third stage, and the ECO's
  new cone of one bit reads the reset inverted, which revision 2's version of
  the script does not handle. With the inverted pin fed through an inverter
  and every reset pin of a cone moved, the fault was shown on this run's
  hand-off netlist (a trial copy of the script, not committed, because the
  locked revision 3 patch changes the same lines).
* ``lane2_test_mode_reset_fault`` (1.5) stopped with "the fault was not
  reached: RESULT FAIL before the pulse: 2 fields differ from the stimulus",
  so the planted netlist already failed before the pulse. This was not
  traced.
* In the side-by-side ``make signoff_2lane`` alone, the fault of 1.5's
  hold-cell check could not run, because it reads release 1.2's netlist,
  which only ``make signoff`` builds before it.

The combine loop
----------------

``make path_classes`` ran on this run's layouts and sign-off parasitics at
commit 4accfee, whose only change to the target is that it prints every
class. Its combine-loop column is in the table above. The per-class rows of each release are in ``build/path_classes/`` after
the target. The memory-test class keeps +63.2 ps or more in every release.

Not done
--------

The DRC draws of the sign-off runs covered 40 of the 198 windows of each
layout of 1.0 to 1.4 and 36 of the 160 of 1.5's. Extra draws were not made
(runs/034). The time per release is read from the log's stamps.
