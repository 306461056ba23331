022: DRC coverage of release 1.3 and the metal-only dry run
============================================================

Both ran on the layout of runs/020, run C, which run 021 rebuilt from a clean
checkout (its DEF equals run C's but for the writer's header line).

DRC coverage
------------

Sign-off's drc check runs the kit's deck on a draw of 40 of the die's 198
windows (runs/011). Before any draw ran, the windows of seeds 0 to 199,999
were listed for this layout with sign-off's own draw function, which reads
the layout and runs no deck. The eleven default seeds of
``make drc_coverage`` leave windows 11, 17, 66 and 96, and seed 747 draws all
four, as it did for the grade. The twelve seeds are the default of
``make recovery_drc_coverage``.

The draws ran on the working build's copy of the layout, two at a time at
``-j 3`` beside run 021, 515 to 675 s each, and every draw passed with no
violation::

    drc_coverage: seed 1 exited 0: PASS  drc          3 of 3 items passed, 522 s
    ...
    drc_coverage: seed 747 exited 0: PASS  drc          3 of 3 items passed, 675 s
    coverage: 198 of 198 windows checked; 12 of 12 draws passed
    drc_windows: PASS every window was checked by a passing draw

Metal-only dry run
------------------

``make metal_dry_run`` copies the routed 1.3 database and, in islands
``r1c2`` and ``r2c5``, moves both inputs of the spare NAND2 from the island's
high tie net to the output nets of two logic cells nearby. The gate's output
stays open, so the function does not change. The script lifts the dont_touch
of the two gates and of the tie nets for the edit, routes the six touched
nets again with every cell in place, and streams the result through the
flow's final stage::

    metal dry run: spare_r1c2_nand0/A moved to _021447_
    metal dry run: spare_r1c2_nand0/B moved to _004707_
    metal dry run: spare_r2c5_nand0/A moved to _015399_
    metal dry run: spare_r2c5_nand0/B moved to net1614
    metal dry run: 6 nets routed again

The router's last report counted 0 violations.

Sign-off then judged the copy with ``signoff/guillemot_dfu_1g25r_metal.toml``,
whose [frozen] table starts from 1.3's final DEF and keeps only the base
layers, with its routing, DRC and LVS checks::

    PASS  frozen       1 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL guillemot_dfu_1g25r_metal (not signed off): 4 passed; not run: ...

The frozen check counted no cell added, removed, resized or moved and six
nets rerouted. The spare islands can therefore be reached by metal alone. The
copy was not released, and its DRC ran on one draw of 40 windows only. The
dry run was made before run 021, on run C of runs/020 in the working build,
whose layout run 021 reproduced.
