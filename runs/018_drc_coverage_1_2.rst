018: DRC coverage of the grade and of the corrected ECO
=======================================================

Sign-off's drc check runs the kit's deck on 40 of the die's 198 windows, as
described in runs/011. This run checked every window of the two layouts that
are new since then: the grade's (runs/016, trial 3, the layout that run 017
rebuilt) and the corrected revision 2 ECO (runs/015). Each draw is a sign-off
run of the layout's configuration on a saved copy of its results::

    signoff run signoff/NAME.toml -D results=DIR --only drc --seed N --out OUT -j 4

Before any draw ran, the windows of seeds 0 to 199,999 were listed for each
layout with sign-off's own draw function, which reads the layout and runs no
deck. The listed windows of each of the grade's twelve draws equalled the
windows that the draw then checked.

The grade
---------

The eleven default seeds of ``make drc_coverage`` leave windows 17, 66 and 96
of the grade's layout, and seed 747 draws all three. The twelve seeds are the
default of ``make grade_drc_coverage``. Every draw passed with no violation::

    draw .../seed1: seed 1, drc pass, drc_violations 0, 40 windows
    ...
    draw .../seed747: seed 747, drc pass, drc_violations 0, 40 windows
    coverage: 198 of 198 windows checked; 12 of 12 draws passed
    drc_windows: PASS every window was checked by a passing draw

The draws ran two at a time at ``-j 4`` beside other runs, 481 to 627 s each.

The corrected ECO
-----------------

The listing showed that the eleven default seeds cover every window of the
corrected ECO layout, as they did for the ECO layout of run 013. The draws ran
on a copy of the corrected layout from the ECO stage of runs/015, whose DEF
equals run 017's but for the writer's header line::

    coverage: 198 of 198 windows checked; 11 of 11 draws passed
    drc_windows: PASS every window was checked by a passing draw

Each draw passed with no violation, in 416 to 628 s. ``make drc_coverage``
with its default seeds and ``CONFIG=signoff/guillemot_dfu_eco.toml`` repeats
it.
