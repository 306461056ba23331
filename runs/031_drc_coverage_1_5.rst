031: DRC over every window of the derivative
============================================

Sign-off's DRC check runs the deck on 36 of the derivative's 160 windows
(16 columns of 9.43 um by 10 rows of 9.504 um), drawn with weights that
follow the signal wire in each window, so windows along the empty margins
and over the SRAMs come up rarely. ``make lane2_drc_coverage`` (commit
09ba667, run at 3 threads, two draws at a time) ran fifteen draws on the
layout of runs/029 and listed the windows that each covered
(``scripts/drc_windows.py``).

Seed 0 draws the same 36 windows as the sign-off run's own draw. The other
fourteen seeds were picked before any DRC ran, by a greedy cover of the
windows that the draws of seeds 0 to 119,999 would take on this layout, so
that fifteen draws reach all 160. Each draw passed with no violation::

    drc_coverage: seed 0 exited 0: PASS  drc          3 of 3 items passed, 530 s
    drc_coverage: seed 55 exited 0: PASS  drc          3 of 3 items passed, 582 s
    drc_windows: die 150.876 x 95.040 um from .../build/2lane/flow/results/6_final.def: 16 columns of 9.430 um, 10 rows of 9.504 um, 160 windows
    drc_windows: PASS every window was checked by a passing draw

.. list-table:: Draws over the derivative's die
   :header-rows: 1

   * - Seeds
     - Result
   * - 0 (the release run's draw), 17916, 2087, 80699, 21632, 119055, 3442,
       115202, 93606, 636, 1361, 42623, 8756, 23305, 55
     - each PASS, 0 violations, 467 to 584 s; 160 of 160 windows checked

The seeds are ``LANE2_DRC_SEEDS`` in ``2lane/checks.mk``. They hold only for
this layout: a layout with other wires weights the windows otherwise, and
the coverage must be listed again.
