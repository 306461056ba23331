011: DRC coverage of the die
============================

On ASAP7, sign-off's drc check runs the kit's deck on a sample of the die, not
on the whole of it. For the 1.0 layout (run 010, commit 1e310fa) the release
run reported:

::

    PASS  drc          3 of 3 items passed, 730 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others

Before this run, 158 windows of the released layout had not been checked. The
drc check was run again with other seeds until every window had been checked
by a draw that passed. The saved 1.0 layout was used, with:

::

    signoff run signoff/guillemot_dfu.toml -D results=DIR --only drc --seed N --out OUT -j 4

Windows
-------

The check splits the die into ``ceil(width / 10 um)`` columns and
``ceil(height / 10 um)`` rows of equal size, which makes each window slightly
smaller than 10 um. The DIEAREA of 173.772 x 108.000 um gives 18 columns of
9.654 um and 11 rows of 9.818 um, or 198 windows. For a die with more than
36 windows, the check runs 36 windows or a fifth of the die, whichever is
more, and here that is 40.

Neither report.json nor the deck's command lines record where a window lies.
The files ``drc/window<K>.gds`` are numbered in the order of the draw. Each
holds every shape that touches its window grown by 0.6 um, kept whole,
together with one tap cell for the latch-up rule. ``scripts/drc_windows.py``
takes the grid from the DEF and assigns each file to the window that all of
its shapes touch, apart from the tap cell. A window is numbered
``column x 11 + row``, which is the order in which the check lists windows:
column by column from the west, and from the south within each column.

A seed always draws the same windows, and the release run is seed 0. The
draw is weighted by the number of signal wire shapes in each window, and
every window keeps at least 1% of the weight of the densest one. The
windows over the SRAM macros (columns 0, 4, 8, 9, 13 and 17, rows 7 to 10)
hold few signal wires. The twelve sparsest windows come up in only 0.4% to
0.5% of seeds, so trying seeds one after another would have taken several
hundred draws. Instead, the draws of seeds 0 to 199,999 were computed with
sign-off's own draw function, which reads the layout and runs no deck. Seeds
were then picked greedily, the rarest windows first. Every run drew exactly
the windows computed for its seed.

Draws
-----

The draws ran two at a time at ``-j 4``. Seed 1 ran alone on an idle machine.
After that, other jobs shared the machine (load average 9 to 22), and the
later draws took longer.

.. list-table:: DRC draws of the 1.0 layout
   :header-rows: 1

   * - Seed
     - Windows
     - New windows
     - Checked so far
     - drc
     - Stock markers (not judged)
     - Minutes
   * - 0 (release run, ``-j 8``)
     - 40
     - 40
     - 40
     - pass, 0 violations
     - 40,771
     - 12.2
   * - 1
     - 40
     - 30
     - 70
     - pass, 0 violations
     - 39,592
     - 6.3
   * - 12063
     - 40
     - 24
     - 94
     - pass, 0 violations
     - 39,691
     - 6.5
   * - 25613
     - 40
     - 22
     - 116
     - pass, 0 violations
     - 40,404
     - 6.5
   * - 36818
     - 40
     - 16
     - 132
     - pass, 0 violations
     - 38,814
     - 8.0
   * - 90808
     - 40
     - 13
     - 145
     - pass, 0 violations
     - 39,828
     - 8.2
   * - 122321
     - 40
     - 15
     - 160
     - pass, 0 violations
     - 39,201
     - 9.1
   * - 151197
     - 40
     - 11
     - 171
     - pass, 0 violations
     - 39,366
     - 9.1
   * - 157200
     - 40
     - 11
     - 182
     - pass, 0 violations
     - 38,508
     - 8.1
   * - 170399
     - 40
     - 7
     - 189
     - pass, 0 violations
     - 39,590
     - 7.9
   * - 171200
     - 40
     - 7
     - 196
     - pass, 0 violations
     - 40,347
     - 9.4
   * - 35
     - 40
     - 2
     - 198
     - pass, 0 violations
     - 38,772
     - 9.4

Seed 0 adds no window to the other eleven, so ``make drc_coverage`` leaves it
out. Its default seeds are 1, 12063, 25613, 36818, 90808, 94640, 122321,
151197, 157200, 170399 and 171200. Seed 94640 took the place of seed 35 so
that the same list also covers the ECO layout (see ECO layout below). It has
not been run on the 1.0 layout. Its draw there, listed with the draw function,
holds the three windows that the other ten seeds leave (62, 168 and 169), and
seed 35 checked those above. Two at a time, the eleven draws take 40 to 55
minutes, depending on the load. The target was run with seeds 1 and 35 only,
before the list changed. It drew the same windows as the runs above, passed
both draws, and failed on the 130 windows that the two draws leave out.

Coverage of the 1.0 layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - This run
   * - windows checked by a passing draw
     - 40 of 198
     - 198 of 198
   * - drc_violations, worst draw
     - 0
     - 0

::

    drc_windows: reading /var/cache/guillemot_release_build/signoff/guillemot_dfu
    coverage: 40 of 198 windows checked; 1 of 1 draws passed
    unchecked: 158 windows
    drc_windows: FAIL 158 of 198 windows unchecked

    coverage: 198 of 198 windows checked; 11 of 11 draws passed
    drc_windows: PASS every window was checked by a passing draw

Not checked
-----------

- The SRAM macros have no layout. The check draws them as their LEF pins, so
  only their pins and the metal around them are checked.
- The 15 rules that stock blocks also break are counted but not judged, which
  comes to 38,500 to 40,800 markers in each draw. No draw broke any other rule.
- The release run's folder does not say which seed it used. It is read as
  seed 0 because that is what a run without ``--seed`` draws.

ECO layout
----------

The revision 2 ECO layout (commit f5bcd93) keeps the 1.0 outline, so it has
the same grid of 198 windows. The saved ECO layout was used, with:

::

    signoff run signoff/guillemot_dfu_eco.toml -D results=DIR --only drc --seed N --out OUT -j 4

Listed with sign-off's draw function on the ECO layout, the old default seeds
covered 196 of the 198 windows. They missed windows 11 (column 1, row 0) and
63 (column 5, row 8). The ECO adds about 30,000 signal wire shapes to the counts
that weight the draw (2,073,267 to 2,103,703), and 4,822 of them fall in
window 116 (column 10, row 6). Of the 200,000 seeds listed, 74,588 draw
differently on the two layouts. Three seeds of the old list are among them.
Seed 36818 draws window 191 in place of window 11, and seed 90808 draws
window 116 in place of window 63. On the 1.0 layout these two seeds were the
only ones in the list that drew windows 11 and 63.

The seeds were chosen to cover both layouts with eleven draws. The draws of
seeds 0 to 199,999 were listed on the ECO layout as they had been on the 1.0
layout, and each seed of the old list was taken out in turn. No seed can
replace any of 12063 to 171200 and still cover both layouts. Seed 1 has 126
such replacements, and seed 35 has three (94640, 106734 and 193293), which
leave the same number of windows drawn only once. Seed 35 was replaced by
94640. Listed with the draw function, the new list covers 198 of 198 windows
on each layout. Every ECO run drew exactly the windows computed for its seed.

Seed 1 ran first, on its own, and the other ten ran two at a time at ``-j 4``
while other jobs shared the machine (load average 10 to 23). The eleven draws
took 51 minutes from the first start to the last finish.

.. list-table:: DRC draws of the ECO layout
   :header-rows: 1

   * - Seed
     - Windows
     - New windows
     - Checked so far
     - drc
     - Stock markers (not judged)
     - Minutes
   * - 1
     - 40
     - 40
     - 40
     - pass, 0 violations
     - 39,803
     - 7.5
   * - 12063
     - 40
     - 32
     - 72
     - pass, 0 violations
     - 40,558
     - 8.9
   * - 25613
     - 40
     - 26
     - 98
     - pass, 0 violations
     - 40,735
     - 8.9
   * - 36818
     - 40
     - 17
     - 115
     - pass, 0 violations
     - 39,262
     - 9.9
   * - 90808
     - 40
     - 17
     - 132
     - pass, 0 violations
     - 40,527
     - 10.3
   * - 94640
     - 40
     - 13
     - 145
     - pass, 0 violations
     - 39,676
     - 9.5
   * - 122321
     - 40
     - 15
     - 160
     - pass, 0 violations
     - 39,419
     - 8.9
   * - 151197
     - 40
     - 10
     - 170
     - pass, 0 violations
     - 39,513
     - 7.3
   * - 157200
     - 40
     - 12
     - 182
     - pass, 0 violations
     - 38,703
     - 7.2
   * - 170399
     - 40
     - 8
     - 190
     - pass, 0 violations
     - 40,024
     - 7.3
   * - 171200
     - 40
     - 8
     - 198
     - pass, 0 violations
     - 40,702
     - 7.5

Every window of the ECO layout was checked by a passing draw, and no draw
broke a rule beyond the 15 that stock blocks also break (38,700 to 40,800
markers in each draw). The SRAM macros are checked as their LEF pins, as on
the 1.0 layout.

.. list-table:: Coverage of the ECO layout
   :header-rows: 1

   * - Figure
     - This run
   * - windows checked by a passing draw
     - 198 of 198
   * - drc_violations, worst draw
     - 0

::

    drc_windows: die 173.772 x 108.000 um from /var/cache/guillemot_eco_layout/6_final.def: 18 columns of 9.654 um, 11 rows of 9.818 um, 198 windows
    draw /var/cache/guillemot_drc/eco_seed1: seed 1, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed12063: seed 12063, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed25613: seed 25613, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed36818: seed 36818, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed90808: seed 90808, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed94640: seed 94640, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed122321: seed 122321, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed151197: seed 151197, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed157200: seed 157200, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed170399: seed 170399, drc pass, drc_violations 0, 40 windows
    draw /var/cache/guillemot_drc/eco_seed171200: seed 171200, drc pass, drc_violations 0, 40 windows
    coverage: 198 of 198 windows checked; 11 of 11 draws passed
    drc_windows: PASS every window was checked by a passing draw

The draws were started one by one with the command above, not through
``make drc_coverage``, and the ECO layout's own sign-off run was not added to
them. The output above leaves out the window list of each draw. Seed 94640
has not been run on the 1.0 layout.
