024: Revision 3 through the spare cells of release 1.3
======================================================

Two ECO layouts of release 1.4 were made with ``flow/1g25m/eco.tcl`` on a copy
of 1.3's routed database (the build of run 021's commit, whose DEF is byte for
byte run 021's), at eight threads. The specification's section on revision 3
gives the spares, the net estimate (47) and the goals, which were committed
before the first run (ddf7b5a). Figures of 1.3 are those of run 021.

First layout (commit ddf7b5a)
-----------------------------

The stage took 14 spares in 7 islands and routed the 47 nets that it
touched. The router's first pass left five M2 spacing violations, and it
cleared them by routing neighbouring nets again (the router's count of 5
after its first pass is in the tools' log excerpts, release 1.4)::

    eco: 14 spares taken, 47 nets routed again

The DEF then differed from 1.3's in 64 nets: the 47 and 17 neighbours, among
them the clock branches ``clock_branch_5_net``, ``_13``, ``_19`` and ``_26``.
The flow's final report read setup -21.1 ps and hold -4.2 ps at the layout's
own corners, where 1.3 read +12.1 and +8.5 ps. The hold miss ended at a lane
register whose capture clock runs through the rerouted ``clock_branch_26_net``
(its slew at ``clock_leaf_33/A`` was 135.9 ps). The setup miss started at
``u_ingress.in_ready`` and ran through ``_048026_``, the NOR2 that forms
``accepted``, into the table write: the two NAND2s of the decode register,
25 and 45 um away, had been hung straight on that net, and its delay rose to
92 ps. Sign-off's logic group, LVS and frozen check passed on this layout
(equiv 6 of 6), and it was not signed off further.

Second layout (commit 11d1dfa, the layout of release 1.4)
----------------------------------------------------------

Two changes:

* While the router runs, every net that the stage did not touch has its wire
  type set to FIXED, and the type is put back afterwards, so that the router
  can only move the wires of the fix.
* ``accepted``, ``in_user[0]`` and ``in_user[1]`` each get a spare BUFx2
  beside their drivers (``spare_r1c2_buf0``, ``spare_r1c2_buf1``,
  ``spare_r0c2_buf0``), and the far NAND2s hang on the buffers.

That is 17 spares in 9 islands and 52 nets. The router's first pass left 13
violations and the second none, and the DEF differs from 1.3's in exactly the
52 nets of the list. The flow's final report read setup +12.1 ps and hold
+8.5 ps, as 1.3.

The stage's list names each spare with its use and each net with what was
done to it; the list below is that of the second layout. ``spare_r3c2_ff0``
also has a ``register`` row naming the register it holds,
``u_egress.reserved_seen$_SDFF_PP0_``.

.. list-table:: Spares taken by the ECO stage (its list, ``build/1g25m/flow/results/eco_list.tsv``)
   :header-rows: 1

   * - Spare
     - Kit cell
     - Use
   * - ``spare_r3c2_ff0``
     - SDFHx1
     - flag register reserved_seen, clocked from the leaf of stage_status[13]
   * - ``spare_r3c2_oai0``
     - OAI22x1
     - pair or (flag and not late_status), from the inverted inputs
   * - ``spare_r3c2_inv0``
     - INVx1
     - inverts the OAI22 output for the reset NOR2
   * - ``spare_r3c2_nor0``
     - NOR2x1
     - clears the flag on reset, on late_status's own reset net
   * - ``spare_r3c6_aoi0``
     - AOI22x1
     - select of the flag against collect_data[123]
   * - ``spare_r3c5_nand0``
     - NAND2x1
     - late_status or collect_data[124]
   * - ``spare_r1c5_nand0``
     - NAND2x1
     - reset or status, for late_config's NOR2
   * - ``spare_r3c2_nand0``
     - NAND2x1
     - reset or configuration, for late_status's NOR2
   * - ``spare_r1c2_buf0``
     - BUFx2
     - buffers accepted for the decode register's spares
   * - ``spare_r1c2_buf1``
     - BUFx2
     - buffers in_user[0] for dec_config's NAND2
   * - ``spare_r0c2_buf0``
     - BUFx2
     - buffers in_user[1] for dec_status's NAND2
   * - ``spare_r1c1_nand0``
     - NAND2x1
     - accepted and tuser[0]
   * - ``spare_r1c1_nor0``
     - NOR2x1
     - clears dec_config on reset
   * - ``spare_r1c4_nand0``
     - NAND2x1
     - accepted and tuser[1]
   * - ``spare_r1c4_nor0``
     - NOR2x1
     - clears dec_status on reset
   * - ``spare_ch2_nor0``
     - NOR2x1
     - old next state or IDCODE capture
   * - ``spare_ch2_inv0``
     - INVx1
     - restores the polarity for dr_shift[28]

.. list-table:: Nets routed again, by what the stage did to them
   :header-rows: 1

   * - Change
     - Nets
   * - new (driven by a spare) (17)
     - ``eco_accepted``, ``eco_dec_config_d``, ``eco_dec_config_set_n``, ``eco_dec_status_d``, ``eco_dec_status_set_n``, ``eco_dr_shift_28_d``, ``eco_dr_shift_28_n``, ``eco_entry_123``, ``eco_entry_124``, ``eco_in_user_0``, ``eco_in_user_1``, ``eco_late_config_clear``, ``eco_late_status_clear``, ``eco_reserved_d``, ``eco_reserved_next``, ``eco_reserved_next_n``, ``eco_reserved_seen_n``
   * - gained a pin (14)
     - ``_004582_``, ``_004583_``, ``_012379_``, ``_012407_``, ``_014199_``, ``_014263_``, ``_014512_``, ``_022452_``, ``_046466_``, ``net2509``, ``net2587``, ``net2611``, ``net3438``, ``net3962``
   * - lost a pin (4)
     - ``_014970_``, ``_014973_``, ``_040552_``, ``_046640_``
   * - lost one pin and gained another (5)
     - ``_046483_``, ``net2507``, ``net2513``, ``net3932``, ``net3933``
   * - spare tie net that lost a pin (12)
     - ``spare_ch2_lo``, ``spare_r0c2_lo``, ``spare_r1c1_hi``, ``spare_r1c1_lo``, ``spare_r1c2_lo``, ``spare_r1c4_hi``, ``spare_r1c4_lo``, ``spare_r1c5_hi``, ``spare_r3c2_hi``, ``spare_r3c2_lo``, ``spare_r3c5_hi``, ``spare_r3c6_hi``

Sign-off (without ``--release``, before the figures were recorded) passed 29
checks and failed only ``record``, which had no row for the configuration
yet. The figures were then recorded with ``--record``::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        63 of 63 items passed
    PASS  goals        11 of 11 items passed

.. list-table:: Release 1.4's second layout against 1.3 (sign-off's figures)
   :header-rows: 1

   * - Figure
     - 1.3 (run 021)
     - 1.4, second layout
   * - Cells added, removed, resized, moved
     - (against 1.0)
     - 0, 0, 0, 0
   * - Nets routed again
     - (against 1.0)
     - 52 (goal 60, estimate 47)
   * - Cell area
     - 8,648.2 um2
     - 8,648.2 um2
   * - Virus power, leakage
     - 59.257 mW, 0.01986 mW
     - 59.262 mW, 0.01986 mW
   * - Setup at SS (func, bist / shift)
     - +17.7 / +169.5 ps
     - +17.6 / +164.1 ps
   * - Hold at FF, every mode
     - +7.6 ps
     - +7.5 ps
   * - Clock skew, clock slew at TT
     - 42.6 ps, 49.1 ps
     - 43.0 ps, 49.1 ps
   * - IR drop (VSS)
     - 2.082%
     - 2.082%
   * - Wire length, vias
     - 289,514 um, 515,891
     - 290,113 um, 516,074
   * - Registers
     - 12,693
     - 12,694 (the flag)

Sign-off's equivalence check matched ``spare_r3c2_ff0`` to
``u_egress.reserved_seen`` by its behaviour, as in the trial (runs/023).

The paths through the 41 pins that the stage joined to a net
(``make metal_paths``, sign-off's parasitics) keep at least +224.0 ps of setup
slack at SS in func and bist mode and +290.4 ps in shift mode, against the
guard band of +10 ps, and +46.9 ps of hold at FF in every mode. The worst
setup path runs into ``late_config``'s NOR2 (``_078900_/B``) from the status
bit 60 um away, and the worst hold path into entry bit 123's AO32. The same
check with the clock tightened to 500 ps fails, as it should.

Every own check passed on this layout, and each fault was shown: the spare
check in its used mode (17 spares used in 9 islands, as listed, worst unit
distance 19.8 um to an island and the same to an unused flip-flop, gate and
inverter or buffer), the hold cells (967, 204 on scan links, as 1.3), skew
73.3 ps at SS and 48.2 ps at FF with the SRAM pins, mean insertion delay
250.4 ps (+3.5) and 145.9 ps (+1.7) against 1.1. The LEF equals 1.3's. The
test-mode reset test passed on revision 3's RTL and the hand-off netlist with
the flag covered, and failed with exit 1 on both faults (count bits and the
flag's reset moved to the synchronizer's third stage). The ready watch
passed on revision 3's RTL.

The GDS differs from 1.3's on M2 to M7 and V1 to V6, twelve masks
(``make metal_gds_layers``); every base layer, M1, V0, M8 and M9 are the
same. The 63 DRC windows that hold a net of the fix were found by
``scripts/drc_windows.py --eco-list``; the draw of a default sign-off run
holds 18 of them, and seeds 7349, 9758, 19146 and 14 the rest (runs/026).

Mutants of the new logic
------------------------

``make metal_mutants`` builds revision 3's sources once unchanged and once
for each mutant, and runs every bench run at 800 ps in Verilator. The
unchanged copy passed all 13 runs, and every mutant failed test=status and
test=reserved while the other 11 runs passed:

.. list-table:: Mutants of revision 3 (``scripts/rev3_mutants.py``), first failure of test=reserved
   :header-rows: 1

   * - Mutant
     - First failing line
   * - a clear that wins: ``(beat_reserved || reserved_seen) && !late_status``
     - case reserved: status packet at output beat 35 reads the flag 0, expected 1
   * - the pair also on ``is_config`` and ``is_status``
     - case reserved: output beat 3 of 110 differs
   * - the pair on ``is_config`` only
     - case reserved: output beat 3 of 110 differs
   * - the pair on ``is_status`` only
     - case reserved: timed out with 307 of 395 beats in; in test=status, case
       reserved_credit: ``s_axis_tready`` fell after beat 37 (T4)
   * - the late stage left impure
     - case reserved: status packet ending at output beat 3 has no request
   * - no reset of the flag
     - case reserved_reset: output beat 1 of 6 differs (the first packet after reset)

None survives, so no case was added for them.

Proof of the hand-off netlist
-----------------------------

The project's own proof of the hand-off netlist against revision 3's RTL with
``test_mode`` free first gave no answer: after 782 s the checker ended with
exit 2, having found no relation between the netlist's registers and the
RTL's, as the same proof of revision 2's ECO netlist still does (release
notes, 1.1; the tool's lines are in the tools' log excerpts). A
run with 1.3's synthesis stages as hints was stopped after about 900 s with
no answer either. In a copy of the netlist with ``spare_r3c2_ff0`` renamed
to synthesis's name of the register that it holds,
``u_egress.reserved_seen$_SDFF_PP0_``, the proof passed in 16 s. The ECO list
now records that name in a ``register`` row, and the proof's copy takes it
from there (the tools' README); ``make metal_check_views`` passed with it in
18 s. A rename changes no function, so the proof still covers the netlist as
handed off.
