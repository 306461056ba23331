Release notes
=============

Re-spin of releases 1.0 to 1.5
------------------------------

Every release was laid out again and signed off by run 036 in the run table,
one ``make signoff`` from a clean checkout of commit 46da9e8. Each of the six
configurations printed ``SIGNOFF PASS`` with the pending list empty, every
own check passed, every fault target showed its fault, and the command exited
with status 0. The final DEFs of releases 1.0 to 1.4 are byte for byte those
of run 035, so their figures below hold for both runs. Release 1.5 has a new
layout in run 036, in which no SRAM clock buffer is fed from the clock root
net (Release 1.5). Every layout is new against the releases before the
re-spin, so each release has new GDS, netlists, SPEF, Liberty models, mode
SDC and scan chain file. The figures in the sections below come from run 036
unless they name another run.

The test-mode reset test now finds the reset synchronizer's third stage as
the bypass input that the stage-three flip-flop drives, and moves every reset
pin of a gate that reads the reset on two pins. Its fault targets of 1.1, 1.4
and 1.5 plant their faults in the new netlists and see the test fail.

Two things changed at the ports of every release (Guillemot-DFU interface,
Memory test and TAP):

* A memory-test request written to MBIST_RUN while ``rst_n`` holds the core
  in reset now starts its test after the init sweep. A request that stays
  high through an ``rst_n`` pulse still starts no new test.
* MBIST_RUN and the instruction register are written on the falling edge of
  ``tck`` in Update-DR and Update-IR, so ``tck`` may stop low in either
  state.

Nothing else changed at the ports. Pins, pin order, outline, bumps, scan
ports, status fields, IDCODEs, latency and throughput are those of each
release before. The SRAM's clock-to-output is now timed at 305 ps at SS, the
plan's figure (Guillemot-DFU specification, Timing budgets), so every setup
slack below is taken against it. Release 1.4 is still a metal-only fix on
release 1.3's routed database. On the new 1.3 layout it takes 17 spare cells
in 7 islands and routes 50 nets again.

Further sign-off draws checked every DRC window with no violation (run 037):
the 198 windows of each layout of 1.0 to 1.3, the 160 of 1.5's, and for 1.4
the 64 windows that hold a net of the fix.

Release 1.5
-----------

Release 1.5 is the two-lane derivative: revision 3 at ``LANES`` = 2, laid out
anew at 1.125 GHz (889 ps) in its own 150.876 x 95.04 um outline for a second
SoC that needs one input beat every two cycles. It is revision 3 bit for bit
at the ports apart from the rate and the 12-beat output FIFO, which the
interface lets depend on ``LANES``, and it keeps the status revision field 3
and the IDCODE 0x3DF00001. It was first signed off by runs/029 and run 030.
In the re-spin, run 036 printed ``SIGNOFF PASS`` for it with the pending list
empty, and every own check passed. In its layout the SRAM clock buffer of
``u_bank_f1_p1`` is fed from a quadrant net instead of the clock root net,
and every SRAM clock pin arrives 31 to 39 ps ahead of the mean register
arrival at SS.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect
   * - Function
     - one beat every two cycles (``s_axis_tready`` low in the cycle after
       each transfer), 2.00 cycles per beat on the RTL and both netlists;
       latency 19 cycles; the FIFO holds 12 beats
   * - Outline and pins
     - a die of 150.876 x 95.04 um (14,339 um2, goal at most 14,600 um2);
       the 422 stream pins in 1.0's order along the south edge at 0.336 um,
       the 41 other pins on the west edge (``doc/pin_table_2lane.rst``)
   * - Bumps
     - 4 VDD and 4 VSS at 40 um pitch centred on the new die; 10.9 to
       17.2 mA each at the virus power
   * - Timing
     - setup +29.9 ps at SS and hold +8.7 ps at FF in every mode; skew
       44.3 ps (sign-off), 63.0 ps at SS and 36.4 ps at FF with the SRAM
       clock pins (own check, limit 80 ps); clock slew at most 49.1 ps at
       TT (limit 60 ps); mean clock insertion delay 188.8 ps at SS and
       117.3 ps at FF
   * - Area and power
     - cell area 5,749.1 um2 (goal at most 6,750 um2) in 34,816 placed
       cells, 60.6% of the core; virus power 39.69 mW (at most 45.0 mW),
       leakage 0.0171 mW (at most 0.030 mW), 896 hold cells, 192 of them on
       scan links, IR drop 1.72% on VDD and 1.48% on VSS
   * - Spare cells
     - 25 islands of 1.3's mix, every cell within 17.0 um of one
       (``doc/spare_inventory_1_5.csv``)
   * - Testbench
     - ``2lane/bench.patch``: the carry and status watchdogs raised, the
       beat spacing of T3 and T4 from ``+beat_spacing``, the reset-edge check
       and the ``reserved_credit`` case fitted to two lanes, and a check that
       kills a surviving mutant; the released testbench is unchanged
   * - Views
     - new GDS, LEF, netlists, SPEF, Liberty models and SDC for the
       derivative's outline (``make lane2_views``)

Pictures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The pictures were drawn by run 036 (``make signoff``). The IR map is in the
integration notes.

.. figure:: images/layout_1_5.png
   :width: 800

   Routed layout of release 1.5 (run 036, ``make lane2_final``).

.. figure:: images/placement_1_5.png
   :width: 800

   Final placement of release 1.5 (run 036): lane 0 yellow in channels 0 and 1, lane 1 cyan in channels 2 and 3, ingress green in the west, the output FIFO and egress purple in the centre and east, the stream pins along the south edge.

.. figure:: images/spares_1_5.png
   :width: 800

   Spare islands of release 1.5 (run 036, ``make lane2_spare_map``): 25 islands, a 20 um circle round each.

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off item was open when release 1.5 was signed off. Four mutants
survive at two lanes, none with an effect at the ports that a test could
find (runs/028). The global route of the released layout reports an overflow
of 2 tracks on 2 gcell edges of M6, none short of tracks, and after timing
repair one edge stays one track over its adjusted capacity, with free
tracks. Detailed routing closed with no violation. The cell area goal was
set from an estimate that counted the SRAMs (Guillemot-DFU specification, The
two-lane derivative (release 1.5), Outcome). The items of releases 1.0 to 1.4
that concern revision 3's function and the sign-off's ``test_mode`` apply to
1.5 too.

Release 1.4
-----------

Release 1.4 is revision 3 of the block, made as a metal-only ECO on the routed
database of release 1.3 through its spare cells. A beat of type 3 now sets a
flag reported in beat 1 bit 19 of the status packet, the status revision
field reads 3, and the IDCODE is 0x3DF00001. Every cell, fill included, stands
where 1.3 put it, and only M2 to M7 and V1 to V6 differ from 1.3's GDS. It was
first signed off by run 025 in the run table. In the re-spin the fix was made
again on the new 1.3 layout, and runs 035 and 036 printed ``SIGNOFF PASS``
for it with the pending list empty.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect
   * - Function
     - revision 3: the reserved-beat flag, revision field 3, IDCODE
       0x3DF00001 (Guillemot-DFU interface, Status); every other field,
       count, the latency of 19 cycles and one beat a cycle unchanged
   * - Layout
     - 17 spare cells taken in 7 islands, 50 nets routed again; no cell
       added, removed, resized or moved (sign-off's goals); cell area
       8,639.8 um2, virus power 59.33 mW, leakage 0.0232 mW, as 1.3
   * - Masks
     - M2 to M7 and V1 to V6 differ from 1.3's GDS; every base layer, M1,
       V0, M8 and M9 are the same
   * - Timing
     - setup +11.7 ps at SS and hold +6.7 ps at FF in every mode; the paths
       through the fix keep +229.6 ps of setup and +53.4 ps of hold
   * - Views
     - new netlists, SPEF, GDS and Liberty models at 800 ps; the LEF and
       the scan chain file are 1.3's
   * - Ports, pins, pin order, outline, bumps, feed points and scan ports
     - unchanged; sign-off's frozen check holds them and the base layers
       against 1.3's routed database

The views of release 1.4 are built by ``make metal_views`` into
``build/1g25m/flow/views``, as listed in Integration notes, Revision 3 as a
metal fix. The spare inventory after the fix is
``doc/spare_inventory_1_4.csv`` (run 035). Every DRC window that holds a net
of the fix was checked by the release run's draw and four more (run 037).

Pictures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: images/layout_1_4.png
   :width: 800

   Routed layout of release 1.4 (run 035).

.. figure:: images/spares_1_4.png
   :width: 800

   Spare islands of release 1.4 (``scripts/spare_map.py``, the script of ``make spare_map_1g25m``, on run 035's DEF): the 17 spares that revision 3 took in green, the others as in 1.3's picture.

.. figure:: images/ir_map_1_4.png
   :width: 800

   Static IR drop map of release 1.4 at the virus power (run 035). The fix changed no cell and added no switching worth counting, so the drop is 1.3's, 2.08% on VSS.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off item was open when release 1.4 was signed off. The flag's
flip-flop is a spare outside the scan chains, so scan leaves it, its three
next-state gates and the flag's input of entry bit 123's select untested
(Integration notes, Test coverage of the fix). The project's proof of the
hand-off netlist passes only with that flip-flop given its register's name
in the proof's copy; under its own name the proof gave no answer (runs/024).
The items of releases 1.0 to 1.3 below apply to 1.4 too.

Release 1.3
-----------

Release 1.3 is the 1.25 GHz grade laid out again with less area, virus power
and standby leakage, and with spare cells in the base layers for metal-only
fixes. Its function is revision 2 cycle for cycle, its RTL revision 2's with
no patch, and it is the same drop-in as 1.2. It was first signed off by run
021 in the run table. In the re-spin, runs 035 and 036 printed
``SIGNOFF PASS`` for it with the pending list empty.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect
   * - Cell area
     - 8,639.8 um2 against 9,027.8 um2 in 1.2 (goal at most 8,750 um2),
       62.4% of the core against 64.6%, spare cells included
   * - Virus power
     - 59.33 mW against 61.01 mW (goal at most 60.3 mW)
   * - Leakage at sign-off's typical corner, without the SRAMs
     - 0.0232 mW against 0.0534 mW (goal at most 0.040 mW); 12,037 of the
       12,693 flip-flops are RVT, and SLVT is 2.3% of the cells
   * - Hold cells
     - 1,223, 217 of them on scan links, against 7,785 and 6,180 (goals
       2,500 and 800)
   * - Scan chains
     - the same ports, 16 chains of 789 and 790 flops, stitched again after
       the clock tree so that each clock leaf's flops are consecutive; a new
       scan chain file
   * - Spare cells
     - 36 islands of 13 RVT cells (468 cells, 60.9 um2), every standard cell
       within 20 um of one; two clocked spare flip-flops per island outside
       the chains
   * - Timing
     - setup +11.7 ps at SS and hold +6.7 ps at FF in every mode; by path
       class the lane datapath is the worst at +11.1 ps, and the combine
       loop from the SRAM outputs keeps +37.9 ps (``make path_classes`` on
       run 035's layouts)
   * - Liberty models and mode SDC
     - new models at 800 ps; the mean clock insertion delay is 6.7 ps
       earlier than 1.1's at SS and 4.6 ps at FF
   * - Ports, pins, pin order, outline, bumps, feed points and scan ports
     - unchanged; sign-off's frozen check holds ports, pins, pin order and
       outline against release 1.0's routed database

The views of release 1.3 are built by ``make recovery_views`` into
``build/1g25r/flow/views``, as listed in Integration notes, Recovery and spare
cells. Every DRC window of the layout was checked by eleven further sign-off
draws (run 037), and a metal-only dry run on a copy of run 021's layout passed sign-off's
frozen check with the base layers kept, routing, DRC and LVS (runs/022). The
counters of sign-off's frozen check count every instance of the final DEF
against 1.0's, and the own hold-cell count counts instances named
``hold<N>``.

Pictures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: images/layout_1_3.png
   :width: 800

   Routed layout of release 1.3 (run 035).

.. figure:: images/placement_1_3.png
   :width: 800

   Final placement of release 1.3 (run 035): the eight SRAMs along the north edge, each unit in its own colour, clock cells in blue, the stream pins along the south edge.

.. figure:: images/spares_1_3.png
   :width: 800

   Spare islands of release 1.3 (``scripts/spare_map.py``, the script of ``make spare_map_1g25r``, on run 035's DEF): spare flip-flops red, spare gates yellow, a 20 um circle round each island centre, the placed cells grey and the SRAMs olive.

.. figure:: images/ir_map_1_3.png
   :width: 800

   Static IR drop map of release 1.3 at the virus power with every clock gate held open (run 035). It shows the worse of the two rails in 2 um bins from blue (no drop) to red (the worst drop), 2.08% on VSS and 1.93% on VDD. The bumps sit at y = 34 and 74 um. Release 1.3 keeps the grade's grid, with M5 straps at twice the density of 1.0's outside the south band (runs/016). The worst 20 logic instances of each rail are in ``doc/ir/worst_instances_1_3.csv``, and the current through each bump is in the integration notes.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off item was open when release 1.3 was signed off. The scan link wire
grew from 20.3 mm in 1.2 to 25.6 mm, where the plan hoped to keep it near
1.2's. The layout tool's own power recovery changed no cell, and a scripted
pass stands in for it, with margins set by trials after the goals were
written. The items of releases 1.0 to 1.2 below apply to 1.3 too.

Release 1.2
-----------

Release 1.2 is a 1.25 GHz speed grade of revision 2: the same function (IDCODE
0x2DF00001, status revision field 2) laid out anew with the core clock at
800 ps at SS, 0.63 V, 100 C, as a drop-in for the 1.125 GHz block. It was
first signed off by run 017 in the run table. In the re-spin, runs 035 and
036 printed ``SIGNOFF PASS`` for it with the pending list empty.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect
   * - Core clock
     - 800 ps at SS in func and bist, with every other target of the
       specification unchanged. Setup slack +17.0 ps at SS and hold slack
       +3.2 ps at FF in every mode.
   * - Ports, pins, pin order, outline, bumps, feed points, scan ports and
       chains
     - unchanged; sign-off's frozen check holds ports, pins, pin order and
       outline against release 1.0's routed database
   * - Function, latency and throughput
     - revision 2 bit for bit; 19 cycles and 1.0 cycles per beat, as in 1.1.
       The grade's RTL is revision 2's, with no patch of its own.
   * - Liberty models and mode SDC
     - new, at 800 ps; the mean clock insertion delay is within 6 ps of 1.1's
       at SS and FF
   * - Power grid
     - M5 straps at twice the density of 1.0's outside the south band, for a
       drop of 1.89% on VDD and 2.13% on VSS at 61.01 mW on the virus
   * - Cells
     - 2.6% SLVT from the repair's Vt swaps; hold repair may use the kit's HB
       delay cells; 64.6% of the core

The views of release 1.2 are built by ``make grade_views`` into
``build/1g25/flow/views``, as listed in Integration notes, Speed grade
1.25 GHz. Every DRC window of the grade's layout was checked by eleven
further sign-off draws (run 037).

Pictures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: images/layout_1_2.png
   :width: 800

   Routed layout of the 1.25 GHz grade, release 1.2 (run 035).

.. figure:: images/placement_1_2.png
   :width: 800

   Final placement of release 1.2 (run 035).

.. figure:: images/ir_map_1_2.png
   :width: 800

   Static IR drop map of release 1.2 at the virus power (run 035): 2.13% on VSS, 1.89% on VDD.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off item was open when release 1.2 was signed off. Items that stay
open outside the sign-off are listed in the README; those of releases 1.0 and
1.1 below apply to 1.2 too, apart from the proof of the ECO netlist, which the
grade does not have.

Release 1.1, corrected
----------------------

The hand-off netlist of release 1.1 from run 013 differs from the patched RTL
in seven status count bits (``rejected_count`` bits 7, 11 and 14,
``saturated_count`` bits 6, 9, 11 and 14), which took their synchronous reset
from the reset synchronizer's third stage instead of the core reset behind the
test-mode bypass. The two are equal with ``test_mode`` low, so functional use
is unaffected. With ``test_mode`` raised during a reset of two edges, those
bits were cleared while the rest of the core was not (runs/015). The ECO
stage matched nets with ``test_mode`` held low, which sign-off's equiv and rtl
checks also hold. It now leaves ``test_mode`` free. The corrected ECO's
netlist is proved equal to the patched RTL with ``test_mode`` free, and
``make eco_test_mode_reset`` checks the case at the ports. Run 017 signed the
corrected ECO off with ``--release``, and runs 035 and 036 signed it off
again on the re-spin's 1.0 layout. Replace the views of runs 013 and 017
with those of run 035.

Release 1.1
-----------

Release 1.1 is revision 2 of ``guillemot_dfu``, made as an ECO on the routed
database of release 1.0. It was first signed off by run 013 in the run
table. In the re-spin the ECO ran on the new 1.0 layout, and runs 035 and 036
printed ``SIGNOFF PASS`` for it with the pending list empty.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect at the ports
   * - Rejected and gated counts of the status packet
     - 32 bits, wrapping, in place of 16 saturating bits. The low halves stay
       in beat 0 [79:64] and [95:80], the high halves are in beat 0
       [167:152] and [183:168].
   * - Status revision field
     - Beat 1 [23:20] reads 2 (zero in release 1.0).
   * - IDCODE
     - 0x2DF00001 (version 2).

Ports, pins, outline, power grid, budgets, latency and throughput are those
of release 1.0. On the re-spin's 1.0 layout the ECO added 803 cells, removed
436, resized 23 and moved 14, and routed 2,399 nets again, as sign-off's
frozen check counts them against the 1.0 database. The ECO stage's own log
says 801 added, because it counts only cells of the LEF class CORE and leaves
out the patch's two tie cells. Setup slack is +25.6 ps at SS and hold slack
+3.6 ps at FF in every mode, the virus power is 57.08 mW and the worst IR
drop 2.29% (16.0 mV, VDD).

The views of release 1.1 are built by ``make eco_views`` into
``build/eco/flow/views``, as listed in Integration notes, Revision 2.

Pictures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: images/layout_1_1.png
   :width: 800

   Routed layout of release 1.1, the corrected ECO (run 035).

.. figure:: images/placement_1_1.png
   :width: 800

   Final placement of release 1.1 (run 035).

.. figure:: images/ir_map_1_1.png
   :width: 800

   Static IR drop map of release 1.1 at the virus power (run 035): 2.29% on VDD and 2.17% on VSS.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off item was open when release 1.1 was signed off. These items stay
open outside the sign-off.

* The project's own proof of the revision 2 hand-off netlist against the
  patched RTL gave no answer (runs/012), so ``make eco_check_views``, and
  with it ``make signoff``, ended with a failure. Its cause was a real
  difference in test mode, found and mended later (Release 1.1, corrected).
* A mutant of the new logic, a high-half toggle term of the gated count
  stuck at 0, survives the bench, because the bench cannot reach a high half
  of 16. The counter proof finds it (runs/012).
* The items of release 1.0 below, apart from the three survivors, which are
  now proved equivalent (runs/014; survivor 96 on ingress and lane 0 under the
  four-cycle minimum reset, with a written argument up to the block).

Release 1.0
-----------

Release 1.0 of Guillemot-DFU is the flat block ``guillemot_dfu`` at
``LANES`` = 4, in ASAP7 for 1.125 GHz at SS, on the outline frozen at RTL
freeze (173.772 x 108.0 um die). It was first signed off from commit
1e310fa by run 010 in the run table. In the re-spin, runs 035 and 036
printed ``SIGNOFF PASS`` for it with the pending list empty, and its own
checks and view read-back all passed.

Compared with the layout of run 005, it contains the following changes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect at the ports
   * - Output register slice with a registered ``m_axis_tready``
     - The fusion latency is 19 cycles instead of 18. ``m_axis_tready``
       reaches only the slice, and the stream is unchanged otherwise.
   * - Clock gates opened by ``scan_en``
     - ``test_mode`` now only bypasses the reset synchronizers.
   * - Configuration address 17, bit 16
     - Holds every functional clock gate open, for the power virus.
   * - Status bits 35 and 36 of the second beat
     - Report the address 17 control and whether every clock gate was
       enabled on every cycle since the previous status packet.
   * - South pin order
     - Positions 0 to 3 contiguous from the west end, the sideband group at
       the east end.
   * - Clock tree
     - The project's own tree, with its cells on reserved sites of a
       5.4 um lattice.
   * - Stream ports in mode shift
     - Timed from the mean clock arrival, as in func.

Views
-----

The views are built by ``make views`` from the release commit, as listed in
Integration notes, Delivered views: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, the SDC of each mode, the scan chain file, the power virus
and the IR map with its worst instances.

Pictures
--------

The README shows the routed layout again at 128 colours
(``doc/images/layout_readme.png``, ``make readme_picture`` on run 035's
final DEF).

.. figure:: images/layout.png
   :width: 800

   Routed layout of release 1.0 (run 035).

.. figure:: images/placement.png
   :width: 800

   Final placement of release 1.0 (run 035): ingress green, lanes 0 to 3 yellow, cyan, magenta and red, output FIFO purple.

.. figure:: images/ir_map.png
   :width: 800

   Static IR drop map of release 1.0 at the virus power (run 035): 2.29% on VDD and 2.17% on VSS.

Open items
----------

No sign-off item was open when release 1.0 was signed off. These items stay
open outside the sign-off, each with its reason.

* The south pin order is the specification's (positions 0 to 3 contiguous
  from the west end, then the sideband group), not yet confirmed against the
  neighbouring fabric port's abstract, which was not available (Design
  review, S4).
* Three mutants survive the benches, inside the bars of 26 of 30 and 14 of
  20: a low bit of the variance product's sum stuck at one, a lost reset on
  an ingress valid flag, and a gate enable of the accumulate stage stuck
  open. Each is of a class that runs/003 judged equivalent by reasoning, the
  first also by a SAT proof (runs/010).
* The SRAM has a typical-only timing view and an empty GDS cell, so every
  figure that rests on its timing is an estimate, and its layout is its LEF
  abstract.
* The changes to the RTL since RTL freeze took the synthesized area to 53.2%
  of the frozen core, which was sized from the frozen netlist at 51.9%. The
  layout holds 64.7% of the core, under the 65% that the flow allows.

Make targets
------------

``make signoff`` runs every release's sign-off (README, Building and testing).
The targets below make one release's stages, views and checks alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make eco``
     - revision 2: applies ``eco/rev2.patch`` to a copy of the sources, synthesizes it, and patches the routed 1.0 database into ``build/eco/flow/``
   * - ``make eco_views``, ``make eco_check_views``
     - the hand-off views of revision 2 and their read-back, with the netlist proved against the patched RTL
   * - ``make eco_test_mode_reset``, ``make eco_test_mode_reset_fault``
     - the status counts across a short reset with ``test_mode`` raised, on the patched RTL and the ECO netlist, and the test seen to fail on a netlist with the fault of runs/015
   * - ``make grade_place``, ``make grade_final``, ``make grade_views``, ``make grade_check_views``
     - the 1.25 GHz grade: revision 2 synthesized and laid out at 800 ps into ``build/1g25/flow/``, its views and their read-back
   * - ``make grade_ready_watch``
     - the G3 check: ``s_axis_tready`` through the subframe-major output bursts, and its fault with one FIFO entry fewer
   * - ``make own_checks_1g25``, ``make own_checks_faults_1g25``
     - the own checks on the grade's layout, and each seen to fail on a broken input
   * - ``make recovery_place``, ``make recovery_final``, ``make recovery_views``, ``make recovery_check_views``
     - release 1.3: revision 2 laid out again at 800 ps with spare islands, the restitch by clock leaf, RVT registers, power recovery and hold repair last, into ``build/1g25r/flow/``, its views and their read-back
   * - ``make own_checks_1g25r``, ``make own_checks_faults_1g25r``, ``make recovery_figures_1g25r``, ``make path_classes_1g25r``
     - the own checks on 1.3's layout (hold cells by kind and the spare distance among them) and their faults; power and leakage by cell class and the scan link wire of 1.2 and 1.3; setup slack by path class of both
   * - ``make metal_src``, ``make metal_synth``, ``make metal_eco``, ``make metal_views``, ``make metal_check_views``
     - release 1.4: revision 3's sources from ``eco/rev3.patch``, its synthesis (the equivalence reference only), the ECO stage on a copy of 1.3's routed database into ``build/1g25m/flow/``, its views and their read-back with the proof against revision 3's RTL
   * - ``make signoff_1g25m``, ``make metal_paths``, ``make metal_test_mode_reset``, ``make metal_gds_layers``, ``make metal_drc_coverage``, ``make metal_trial``, ``make spare_map_1g25m``
     - release 1.4's sign-off with its own checks (the spare check's used mode), the paths through the fix, the test-mode reset test with the flag, the GDS layers that differ from 1.3, DRC draws over the fix's windows, the trial of runs/023, and the picture of the spares taken
   * - ``make spare_trial``, ``make metal_dry_run``
     - the spare-cell trial on a copy of 1.2's database (runs/019), and the metal-only dry run on a copy of 1.3's, judged by sign-off's frozen check with the base layers kept, routing, DRC and LVS (runs/022)
   * - ``make grade_drc_coverage``, ``make recovery_drc_coverage``
     - DRC over every window of the grade's and the recovery's layouts, each by eleven sign-off draws
   * - ``make lane2_src``, ``make lane2_place``, ``make lane2_final``, ``make lane2_views``, ``make lane2_check_views``
     - release 1.5: revision 3's sources with ``LANES`` = 2 and ``2lane/bench.patch``, laid out in its own outline into ``build/2lane/flow/``, its views and their read-back with the proof against the derivative's RTL
   * - ``make signoff_2lane``, ``make own_checks_2lane``, ``make own_checks_faults_2lane``, ``make lane2_ready_watch``, ``make lane2_ready_watch_fault``, ``make lane2_test_mode_reset``, ``make lane2_drc_coverage``, ``make lane2_pin_table``
     - release 1.5's sign-off with its own checks and their faults, the ready watch at two lanes with its faults at the boundary, the test-mode reset test, DRC draws over every window of its die, and its pin table
   * - ``make lane2_hold_trace``, ``make lane2_hold_trace_fault``, ``make hold_trace_1g25r``
     - the hold cells of release 1.5 and of 1.3 by path class and kind (runs/033), and the trace seen to stop on a hold cell with its output cut
   * - ``make path_classes``
     - setup slack by path class at SS in every release, with sign-off's parasitics, the combine loop from the SRAM outputs among them
   * - ``make formal_counter``, ``make formal_counter_fault``, ``make formal_mutants``
     - the proofs in ``tests/formal/``
   * - ``make drc_coverage``
     - DRC over every window of a layout by eleven sign-off draws (``RESULTS_DIR``, ``CONFIG``)
   * - ``make pin_table``
     - the pin table of the integration notes from the final DEF
   * - ``scripts/run_bench.sh``
     - the eleven testbench runs on the RTL in Verilator (twelve, with ``+test=carry``, in revision 2's copy, and thirteen, with ``+test=reserved``, in revision 3's)
