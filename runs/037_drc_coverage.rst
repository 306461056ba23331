037: DRC over every window of the six layouts
=============================================

Sign-off's drc check runs the deck on a draw of the die's 10 um windows, 40
of the 198 windows of the 4-lane die and 36 of the 160 of release 1.5,
weighted towards windows with many signal wires. The layouts of run 036 are
new against the draws of runs 011 to 031, so every window was checked again
with further draws, ``signoff run CONFIG -D results=DIR --only drc --seed N``
at 2 or 3 threads, two to four side by side.

The seeds were picked before any draw ran. The draws of seeds 0 to 199,999
were listed on each layout with sign-off's own draw function, which reads
the layout and runs no deck, and a greedy cover gave the fewest seeds that
reach every window. The draws then reached every window, as the listing
predicted.
The draws of 1.0 to 1.4 ran on run 035's GDS files, whose DEFs run 036
reproduced byte for byte (five of 1.1's draws and those of 1.4 on run 036's
own files), and those of 1.5 on its new layout, whose DEF run 036 also
reproduced. ``scripts/drc_windows.py`` then read the draws of each
layout::

    drc_windows: PASS every window was checked by a passing draw          (1.0, 1.1, 1.2, 1.3, 1.5)
    drc_windows: PASS all 64 windows that hold a net of the fix were checked by a passing draw   (1.4)

.. list-table:: Draws over each layout
   :header-rows: 1

   * - Release
     - Seeds (make variable)
     - Result
   * - 1.0
     - 180389 161803 120356 144300 137266 118843 194247 79811 144710 135652
       141605 (``SEEDS``, ``make drc_coverage``)
     - each PASS, 0 violations, 501 to 596 s; 198 of 198 windows
   * - 1.1
     - the same seeds, ``make drc_coverage CONFIG=signoff/guillemot_dfu_eco.toml``
     - each PASS, 0 violations, 569 to 822 s; 198 of 198 windows
   * - 1.2
     - 67308 175258 3775 128892 35896 45124 265 122011 158886 7673 31257
       (``GRADE_DRC_SEEDS``)
     - each PASS, 0 violations, 461 to 542 s; 198 of 198 windows
   * - 1.3
     - the same seeds (``RECOVERY_DRC_SEEDS``)
     - each PASS, 0 violations, 514 to 637 s; 198 of 198 windows
   * - 1.4
     - 1973 25413 60883 25193 (``METAL_DRC_SEEDS``), with the release run's
       own draw
     - each PASS, 0 violations, 680 to 793 s; the 64 windows that hold a
       net of the fix
   * - 1.5
     - 108360 103867 37097 51868 141736 35285 57063 144423 28889 22236
       22503 115654 (``LANE2_DRC_SEEDS``)
     - each PASS, 0 violations, 551 to 837 s; 160 of 160 windows

Release 1.4 is 1.3 with metal changed in the 50 nets of the fix alone, so its
draws cover the windows that hold those nets, as in runs/026, and 1.3's
draws cover the rest of the die. The 1.1 draws ran on two queues; when
every seed had passed, the second copies of two seeds that one queue had
started were stopped unread.

The seeds hold only for these layouts. A layout with other wires weights the
windows otherwise, and its seeds must be listed again.
