012: revision 2 as an ECO on the 1.0 database
==============================================

Revision 2 (32-bit wrapping status counts, the status revision field and
IDCODE version 2) was built by ``make eco`` on the routed database of release
1.0 and judged by ``signoff run signoff/guillemot_dfu_eco.toml`` without
``--release``, then by the own checks and ``make eco_check_views`` on the same
layout. The layout is that of commit 4560068. The stage itself takes under two
minutes; the sign-off run took about 25 minutes on a shared machine.

The estimate in the specification (Revision 2, Estimate and goals) was
written after the development trials recorded below had already run the
stage on the 1.0 database, from the patch script's cell count and those
trials' repair counts, not before the stage first ran.

Development trials
------------------

The trials ran ``flow/eco.tcl`` on a copy of the 1.0 database and read timing
at placement parasitics. Each changed one thing, for the cause given.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Trial
     - Setup, SS
     - Cause and fix
   * - plain patched RTL, first patch
     - -736 ps
     - The high half added the low half's carry through a ripple; the patch
       script reused the 1.0 ripple of the low half's sum for the carry.
   * - carry and toggle written out in the RTL
     - -711 ps
     - Synthesis folded the written carry back into the ripple and the
       per-bit toggles into a ripple of their own. Kit AND cells that the RTL
       instantiates, and that the patch script always copies, keep the carry
       to the last gate.
   * - kit AND cells
     - -383 ps
     - New cells were pulled to the die centre by the reset net. Each net now
       pulls once, and nets of more than 16 pins not at all.
   * - net pull fixed, ``repair_design`` and few-cell setup repair
     - +18.5 ps
     - Setup as in 1.0; hold at FF -7.3 ps on scan links into the new flops,
       whose clone leaf stood 30 um away and ran 30 ps early.
   * - clone on the nearest lattice site, sized to the low half's arrival
     - +18.5 ps, hold +2.0 ps
     - A delay buffer on each side of every new flop in the chain took hold
       back to the 1.0 figure of +6.0 ps.

The first sign-off run of the stage then failed two checks, fixed in
commits 4fdd80d and 4560068:

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 66 of 59486 loaded nets have no or partial parasitics (unrouted or open?): eco_cell_481_H, ...
    FAIL chain lengths 787 to 817 flops                     (own floorplan check)

The kit AND cells kept unescaped brackets in their database names, so
extraction lost their pins; and 30 of the 32 new flops went into one chain.
The new flops now go two to a chain, ahead of the nearest flop of a chain with
room, and each scan delay buffer stands at its driver's end. Buffers at the
far end had loaded the new flops' outputs with 50 um of wire and cost 70 ps on
the high-half toggle chain.

Stage figures
-------------

::

    eco patch: 99 data pins change function
    eco patch: 99 pins reconnected, 626 new logic cells, 32 new registers, 869 routed nets reused
    eco: 16 registers of u_egress.rejected_count[0]$_SDFF_PP0_ clocked by clock_leaf_11_eco_0, a clone of clock_leaf_11 (BUFx12f_ASAP7_75t_L) found from the low half's clock pins (leaf)
    eco: clock_leaf_11_eco_0 sized BUFx10_ASAP7_75t_L: its registers' clock at 714.4 ps, the low half's at 715.7 ps (slow corner)
    eco: clock_leaf_14_eco_1 sized BUFx8_ASAP7_75t_L: its registers' clock at 713.1 ps, the low half's at 714.9 ps (slow corner)
    eco: 439 released cells left without loads were removed
    eco: 788 cells added, 439 removed, 28 resized and 18 moved against the released layout
    eco: 1884 nets to route again
    eco: after routing, global route parasitics: slow setup 10.3 ps, hold 23.3 ps
    clock window: 6_final.odb: 361 clock cells, at most 4 in a 10 x 10 um window (at 1 6 um), 0 windows over 4

The 99 changed pins are the 32 low-half bits (no saturation), 32 beat
assembly bits and 32 FIFO head bits of the high halves, one assembly bit of
the revision field and two IDCODE capture bits. The detailed router ended
with 0 violations.

Sign-off run
------------

::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for guillemot_dfu_eco: run once with --record, and commit it
    SIGNOFF FAIL guillemot_dfu_eco (not signed off): 29 passed; failed: record

Only the record check failed, because runs/signoff.csv had no row for the
ECO configuration yet.

.. list-table:: Estimate and outcome of the frozen figures
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Outcome
   * - cells added
     - about 820
     - 900
     - 790
   * - cells removed
     - about 450
     - 550
     - 439
   * - cells resized
     - up to 50
     - 60
     - 28
   * - cells moved
     - up to 30
     - 40
     - 18
   * - nets rerouted
     - about 1,900 and neighbours
     - 3,000
     - 2,435

.. list-table:: Release 1.0 (run 010) and the ECO layout
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO
   * - placed cells (own check)
     - 56,792
     - 57,143
   * - setup slack, SS / hold slack, FF (every mode)
     - +25.7 / +4.1 ps
     - +25.7 / +3.8 ps
   * - clock skew (sign-off) / with SRAM pins, SS and FF (own)
     - 33.8 / 64.0, 39.3 ps
     - 33.2 / 64.4, 40.0 ps
   * - clock slew, TT
     - 49.3 ps
     - 49.3 ps
   * - IR drop on the virus, worst rail / power
     - 2.31% (16.2 mV, VSS) / 56.8 mW
     - 2.31% (16.2 mV, VSS) / 56.9 mW
   * - utilization of the core
     - 64.5%
     - 64.7%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20

Of the four mutation survivors of this draw, three are those of 1.0 in new
numbering. The fourth, ``u_egress.saturated_toggle[4]`` stuck at 0, flips
the high half wrongly only past 16 x 65,536 events, out of reach of the bench;
the counter proof finds it (see the formal proofs' README).

Clone sizing and the record
---------------------------

The sizing above compared the latest clock arrival of either edge, which is
the falling edge at 714 ps. Commit f5bcd93 sizes each clone on the rising
edge that clocks the flops, which gave smaller clones:

::

    eco: clock_leaf_11_eco_0 sized BUFx4f_ASAP7_75t_L: its registers' clock at 275.3 ps, the low half's at 277.0 ps (slow corner)
    eco: clock_leaf_14_eco_1 sized BUFx3_ASAP7_75t_L: its registers' clock at 273.8 ps, the low half's at 275.6 ps (slow corner)
    eco: after routing, global route parasitics: slow setup 7.9 ps, hold 23.4 ps

``signoff run signoff/guillemot_dfu_eco.toml --record`` on that layout
printed ``SIGNOFF PASS guillemot_dfu_eco: 29 passed`` and wrote the ECO's
rows of runs/signoff.csv (setup +25.7 ps, hold +3.8 ps, 56.9 mW).

Equivalence of the ECO netlist
------------------------------

Sign-off's rtl check proved the ECO netlist against the patched RTL, with the
same 508 of 39,459 compare points resting on random cycles as in 1.0, and its
equiv check proved it against the synthesized patched netlist in full. The
project's own proof of the hand-off netlist against the patched RTL, with the
clones folded (``make eco_check_views``), gave no answer after 740 s: the
equivalence tool found no relation between the registers, with either
synthesis's stages as hints and in both of its free-register modes. With
registers paired by name it stopped on the folded clock gates. The cause was
not found. The synthesized patched netlist was then proved against the patched
RTL (``make equiv_synth``, 16 s), which with sign-off's equiv check closes a
chain from the ECO netlist to the patched RTL. The direct proof stays in
``make eco_check_views`` and is listed as open.
