026: DRC coverage of release 1.4's fix
======================================

Sign-off's drc check runs the kit's deck on a draw of 40 of the die's 198
windows, weighted by signal wire (runs/011), and the new metal of a fix is all
that its new masks hold (design review, T7). ``scripts/drc_windows.py
--eco-list`` reads the ECO list and the final DEF and finds every window that
holds a wire or via of a touched net: 63 windows for the 52 nets of release
1.4, since a touched net is routed again along its whole length, and
``net2611``, ``net3962`` and the sideband's last-stage nets cross much of the
egress and ingress. Before any draw ran, the windows of seeds 0 to 19,999
were listed for this layout with sign-off's own draw function, which reads
the layout and runs no deck. The draw of a run without ``--seed`` holds 18 of
the 63 windows, and seeds 7349, 9758, 19146 and 14 hold the other 45; they
are the default of ``make metal_drc_coverage``.

The four draws ran on the working build's copy of the second ECO layout
(runs/024), two at a time at ``-j 3`` beside run 025, 551 to 580 s each, and
every draw passed with no violation. The sign-off run without ``--seed`` on
the same layout passed its drc check too::

    metal_drc_coverage: seed 7349 exited 0: PASS  drc          3 of 3 items passed, 551 s
    metal_drc_coverage: seed 9758 exited 0: PASS  drc          3 of 3 items passed, 572 s
    metal_drc_coverage: seed 19146 exited 0: PASS  drc          3 of 3 items passed, 574 s
    metal_drc_coverage: seed 14 exited 0: PASS  drc          3 of 3 items passed, 580 s
    drc_windows: 52 nets in the list .../eco_list.tsv
    drc_windows: 63 windows hold a net of the fix
    drc_windows: PASS all 63 windows that hold a net of the fix were checked by a passing draw

The script counts a draw only if the DEF that it exported equals the DEF
given, and run 025's DEF of release 1.4 is byte for byte the working build's,
so the draws stand for the released layout. Judged again with run 025's own
draw in place of the working run's, against run 025's DEF and ECO list, the
check passed the same way::

    coverage: 126 of 198 windows checked; 5 of 5 draws passed
    drc_windows: PASS all 63 windows that hold a net of the fix were checked by a passing draw

The other 135 windows hold only
1.3's wires, which runs/022 checked on 1.3's layout, and the frozen check of
run 025 shows that no cell moved.
