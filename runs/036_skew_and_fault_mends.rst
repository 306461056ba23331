036: SRAM clock feed and test-mode reset fault mended, make signoff of all six releases
=======================================================================================

Run 035 left release 1.5's own skew check failing and two fault targets that
could not plant their faults, so ``make signoff`` ended with a failure. Both
causes were traced and mended, release 1.5 was laid out again, and one ``make
signoff`` from a clean checkout of commit 46da9e8 with an empty build folder
signed off all six releases at the default 8 threads. It started at 00:25:54
UTC and exited 0 at 03:11:17 UTC, after 165.4 minutes::

    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_1g25m: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guillemot_dfu_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco_test_mode_reset_fault: fault shown
    metal_test_mode_reset_fault: early-reset shown
    metal_test_mode_reset_fault: early-flag-reset shown
    lane2_test_mode_reset_fault: early-reset shown
    lane2_test_mode_reset_fault: early-flag-reset shown
    END 2026-12-28T03:11:17Z rc=0

The pending list was empty, every own check passed, and every fault target
showed its fault. The build folder grew to 19.5 GB (sampled every 60 s).

SRAM clock on the root net
--------------------------

The failing skew ran from ``u_bank_f1_p1.u_macro/wclk`` at 152.8 ps to the
spare flip-flop ``spare_r2c0_ff1`` at 257.0 ps. Timed with run 035's SS
parasitics, every other SRAM clock of 1.5 arrived 28 to 39 ps ahead of the
mean register arrival (230.4 ps), and that one 77.6 ps ahead. Its path is
``clock_root/Y`` straight to the SRAM's buffer: ``flow/post_cts.tcl`` had
hung the buffer on ``clock_root_net``, the best of its 20 trials at 17.5 ps
from the aim by the placement estimate (47.5 ps ahead), and routed that
branch came 30 ps earlier still. In 1.0 to 1.3 every SRAM buffer hangs on a
quadrant net, and the SRAM clocks arrive 39 to 47 ps ahead. The clock
inverter move of commit f003311 touches only the ``tck`` tree in 1.5 and was
not the cause.

Commit 9fff808 keeps the root net among the trials, so that the order of
trials is unchanged, but never takes it. Where the root was not taken, the
choice is the same, and the final DEFs of 1.0 to 1.4 in this run are byte for
byte those of run 035. In 1.5 the buffer now hangs on
``clock_quadrant_0_net``.

.. list-table:: Release 1.5 before and after (sign-off parasitics, own checks)
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 036
   * - Own skew with the SRAM clock pins, SS / FF
     - 104.2 ps / 57.8 ps
     - 63.0 ps / 36.4 ps
   * - Sign-off clock skew
     - 47.2 ps
     - 44.3 ps
   * - SRAM clock lead on the mean register arrival at SS
     - 27.9 to 77.6 ps
     - 30.8 to 38.8 ps
   * - Setup at SS, hold at FF
     - +32.0 ps, +3.2 ps
     - +29.9 ps, +8.7 ps
   * - Combine loop at SS (``make path_classes``)
     - +43.4 ps
     - +61.0 ps
   * - Clock slew at TT
     - 49.3 ps
     - 49.1 ps
   * - Hold cells, on scan links
     - 826, 197
     - 896, 192
   * - Placed cells, cell area
     - 34,765, 5,741.8 um2
     - 34,816, 5,749.1 um2
   * - Virus power, leakage
     - 39.57 mW, 0.0107 mW
     - 39.69 mW, 0.0171 mW
   * - Static IR drop, VDD / VSS
     - 1.71%, 1.50%
     - 1.72%, 1.48%

Global route of the new layout left one gcell edge one track over its
adjusted capacity, with free tracks, and detailed routing closed with no
violation.

Test-mode reset fault
---------------------

Release 1.1's fault stopped with "eco_cell_123.C reads an inverted core
reset": the script moved a reset pin only where it read the core reset
uninverted. Release 1.5's planted copy failed before the pulse, with the
rejected and gated counts stuck at 0x7f and 0x3f. The script took the bypass
AO22's pin B2 as the third stage, but timing repair had swapped its
interchangeable B1 and B2 pins in the 1.5 layout, so B2 carried the inverted
``test_mode`` and the fault held seven count bits in reset from the start.

Commit 46da9e8 finds the third stage as the bypass input that the stage-three
flip-flop drives through buffers and inverters, keeps a stage-three net of
each polarity, and moves every reset pin of the one gate that reads the reset
(1.1's ``eco_cell_132`` reads it on A1 and B1). Revision 3's patch keeps only
its reserved-flag hunks of the script, and the two-lane patch of the script
is gone, since the base now carries its change. In this run::

    test_mode_reset: third stage u_reset_sync.rst_sync_stage3$_DFF_P_ reaches u_reset_sync.u_rst_bypass.B2 on _014141_
    test_mode_reset: fault: u_egress.rejected_count[7] reset pin eco_cell_123.C moved from net10887 to _012501_
    test_mode_reset: RESULT FAIL after the pulse: 2 counts changed across the pulse
    eco_test_mode_reset_fault: fault shown

Not checked
-----------

Each sign-off run checked DRC on its own draw of windows only; the draws over
every window are in runs/037.
