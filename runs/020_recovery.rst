020: Recovery layouts of the 1.25 GHz grade
===========================================

Three layouts of release 1.3 were made in ``build/1g25r`` from revision 2's
RTL with ``flow/1g25r/config.mk``, each signed off with
``make signoff_1g25r`` (without ``--release``) and measured by the own
checks. The specification's section on recovery and spare cells gives the
steps, the ledger and the goals, which were committed before run A. Figures
of 1.2 are those of run 017.

Run A (commit 9155bf9 with the restitch fixes of 29bc343)
---------------------------------------------------------

Spare islands after global placement, restitch by clock leaf, RVT registers
and the layout tool's power recovery after the tree, then hold repair. At the
tree the restitch gave 322 leaves and 321 links between them, and the hold
repair put in 342 cells where 1.2 needed about 7,000::

    scan restitch: 12636 flops of 322 clock leaves in 16 chains of 789 to 790, 321 links between leaves, 142 of them into a later leaf
    vt recovery: 12009 registers swapped to RVT with 50 ps of setup slack or more on every pin

The hold repair then reported 342 hold buffers inserted (its line is in the
tools' log excerpts, release 1.3).

The layout tool's power recovery ran with its power corner named
(``report_power -corner slow``), so the multi-corner stop of 1.2
did not recur, but it changed no cell: its table ended with no cell removed,
resized or inserted, and the power report was the same before and after.
Trials on the saved database, with the layout's own constraints and setup
margins of 0 and 10 ps, ended the same way, and the tool reported that it took
the repair back because it saved no area (the lines are in the tools' log
excerpts). It trades slack for area, and the repaired netlist had none to give. Sign-off
failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[6]

The tree step's port buffer on ``scan_out[i]`` also drove the functional
loads of the old last flop where it had any, so the restitch, which reused it
only when the port was its one load, put two ports straight onto functional
nets. Every goal was already met (8,669.7 um2, 59.43 mW, 0.028 mW).

Run B (commit bd42a1a)
----------------------

Each ``scan_out`` now gets a buffer of its own when the old one has other
loads, and a scripted recovery of the logic follows the tool's: logic whose
outputs keep 60 ps of setup slack moves one Vt up (SLVT to LVT, LVT to RVT),
and logic with 250 ps drops one drive strength. Trials on run A's database
(``report_power -corner slow``, placement parasitics) set the margins: a
downsizing margin of 80 to 150 ps took the worst slack from +15.9 ps to +1.9
to +5.7 ps before repair, while 250 ps kept it and still saved 19 um2; the
Vt moves alone cost nothing. Sign-off passed every check
(``SIGNOFF PASS guillemot_dfu_1g25r: 29 passed``), with ``--record``, and
every own check passed but the pin check, which counted the 72 spare
flip-flops as missing from the chains. That check now accepts spares with SI
and SE tied low. The scan link wire was 29.4 mm against 20.5 mm in 1.2.

Run C (commit c94939a, the layout of release 1.3)
-------------------------------------------------

Each leaf's walk is now shortened by reversing any stretch whose ends cross.
On 1.2's placement that took the links from 29.0 to 26.5 mm. Sign-off passed
with the record of run B within 2%, and every own check passed, each fault
was shown, and the hand-off netlist was proved against the RTL with
``test_mode`` free::

    SIGNOFF PASS guillemot_dfu_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults
    hold_cells: PASS 967 hold cells, 68.1 um2 (limit 2500), 204 on scan links (limit 800)
    spare_distance: PASS islands 36, 36 with the full mix and wiring; worst unit distance 19.8 um (limit 20 um)
    scan_shift: PASS 16 of 16 chains shift 96 bits through 12636 flops (lengths 789 to 790), 72 spare flops outside
    clock_insertion: PASS mean clock insertion delay slow 250.4 ps (+3.5), fast 145.9 ps (+1.7) (within 10 ps)
    test_mode_reset: PASS every status count kept across the pulse

Run 021 rebuilt this layout from a clean checkout.

Before and after
----------------

.. list-table:: Sign-off and own-check figures
   :header-rows: 1

   * - Figure
     - 1.2 (run 017)
     - Run A
     - Run B
     - Run C
   * - Cell area (goal 8,750 um2)
     - 8,961.2 um2
     - 8,669.7 um2
     - 8,647.4 um2
     - 8,648.2 um2
   * - Utilization
     - 64.2%
     - 62.5%
     - 62.4%
     - 62.4%
   * - Placed cells
     - 56,161
     - 50,638
     - 50,638
     - 50,550
   * - Virus power (goal 60.3 mW)
     - 60.95 mW
     - 59.43 mW
     - 59.31 mW
     - 59.26 mW
   * - Leakage, typical, without SRAMs (goal 0.040 mW)
     - 0.0566 mW
     - 0.0280 mW
     - 0.0213 mW
     - 0.0199 mW
   * - Setup slack at SS, every mode
     - +23.7 ps
     - +24.6 ps
     - +22.0 ps
     - +17.7 ps
   * - Hold slack at FF, every mode
     - +2.8 ps
     - +8.0 ps
     - +8.3 ps
     - +7.6 ps
   * - Hold cells, on scan links (goals 2,500 and 800)
     - 6,816, 5,656 (and 90 on both kinds of path)
     - 1,018, not counted
     - 1,007, 219
     - 967, 204
   * - Scan link wire, flop to flop
     - 20.5 mm
     - not measured
     - 29.4 mm
     - 27.0 mm
   * - Links between clock leaves
     - 6,808
     - 321
     - 321
     - 321
   * - RVT flip-flops
     - 0
     - 12,008
     - 12,019
     - 12,017
   * - SLVT share of cells
     - 2.9%
     - 3.0%
     - 2.0%
     - 1.8%
   * - IR drop at the virus power
     - 2.16%
     - 2.10%
     - 2.09%
     - 2.08%
   * - Mean insertion delay against 1.1, SS and FF
     - -3.3, -2.2 ps
     - not measured
     - +1.5, +0.5 ps
     - +3.5, +1.7 ps
   * - Skew with the SRAM pins, SS and FF (limit 80 ps)
     - 67.4, 41.7 ps
     - not measured
     - 72.5, 47.8 ps
     - 73.0, 48.0 ps
   * - Wire length
     - 289.5 mm
     - 292.4 mm
     - 293.9 mm
     - 289.5 mm

.. list-table:: Virus power and leakage by cell class, from sign-off's per-instance table (``make recovery_figures_1g25r``)
   :header-rows: 1

   * - Class
     - 1.2 power
     - Run C power
     - 1.2 leakage
     - Run C leakage
   * - Flip-flops
     - 25.75 mW (all LVT)
     - 24.57 mW (12,017 RVT, 676 LVT)
     - 0.0327 mW
     - 0.0050 mW
   * - Clock cells (gates 6.24, buffers 2.73 mW in run C)
     - 9.01 mW
     - 8.97 mW
     - 0.0024 mW
     - 0.0024 mW
   * - Hold cells
     - 0.67 mW
     - 0.20 mW
     - 0.0002 mW
     - 0.0000 mW
   * - Spare cells
     - none
     - 0.11 mW
     - none
     - 0.0001 mW
   * - Logic (SLVT 1,629 in 1.2, 908 in run C)
     - 9.37 mW
     - 9.31 mW
     - 0.0213 mW (SLVT 0.0146)
     - 0.0124 mW (SLVT 0.0068)
   * - SRAMs (sign-off's 2.0 mW each)
     - 16.09 mW
     - 16.09 mW
     - not counted
     - not counted

The specification's figures for 1.2 (6.4 mW of clock cells and 12.1 mW of
logic) count the tree's buffers with the logic; the table counts them with the
clock cells, as sign-off's own clock group does.

.. list-table:: Setup slack by path class at SS, sign-off parasitics (``make path_classes_1g25r``)
   :header-rows: 1

   * - Class
     - 1.2 (run 017)
     - Run C
   * - Lane datapath
     - +23.8 ps
     - +17.3 ps
   * - Combine loop
     - +67.2 ps
     - +20.5 ps
   * - Output FIFO and egress
     - +64.1 ps
     - +53.6 ps
   * - Ingress and configuration
     - +64.4 ps
     - +55.9 ps
   * - Memory test and TAP
     - +94.2 ps
     - +68.5 ps
   * - Stream inputs
     - +93.7 ps
     - +90.8 ps
   * - Stream outputs
     - +120.3 ps
     - +99.6 ps
   * - SRAM inputs
     - +165.3 ps
     - +156.6 ps

Every class keeps more than the guard band of +10 ps. The combine loop lost
the most. Most of its result registers (225 of 260) kept 50 ps at the tree and
went to RVT, and the repair aims at 0 ps, so the loop no longer holds the
spare slack that 1.2 left it.

Against the estimates
---------------------

The hold cells fell further than estimated (967 against about 1,400), because
the RVT registers' longer clock to output helps hold on every link as well.
The scan link wire grew by 32% where the plan hoped for none: the links
between leaves are few and short, but the flops of one leaf lie among those of
other leaves and gates, so a walk through a leaf is longer than one along a
row of neighbours. The wire's cost is in the virus figure, which still fell by
1.7 mW, and the total wire length is that of 1.2. Downsizing saved less area
than estimated (about 19 um2 against 40), so the area ledger closes mainly on
the hold cells (416.9 to 68.1 um2).
