Integration notes
=================

Guillemot-DFU (``guillemot_dfu``) is a hard block that fuses the subframes of
an iToF burst into one phasor per pixel and modulation frequency. It abuts
the fabric port that feeds it on its south edge, takes AXI4-Stream beats of
four pixels and returns fused pixels and status on a second stream. It is
built flat in ASAP7 for 1.125 GHz at SS with ``LANES`` = 4, so it takes one
beat every cycle, and it holds eight ``fakeregfile_128x64`` SRAMs. The die is
173.772 x 108.0 um with the long edge south. Signals use M1 to M7, and M8
and M9 carry only the block's supply straps, so no chip wire can cross it.

Port behaviour is specified in Guillemot-DFU interface, and the design and
its budgets in Guillemot-DFU specification. This page gives what you need to
place, time, supply and test the block. Every figure on it comes from run
036, the sign-off run of every release from one clean checkout (see the run
table in runs/ and Release notes, Re-spin of releases 1.0 to 1.5), unless it
names another run. The layouts of releases 1.0 to 1.4 in that run are byte
for byte those of run 035.

Revision 2
----------

Release 1.1 is revision 2 of the block, made as an ECO on the routed
database of release 1.0. For a chip team it changes the following:

* The status packet's rejected and gated counts are 32 bits and wrap. The low
  halves stay in beat 0 bits [79:64] and [95:80], the high halves are in beat
  0 bits [167:152] and [183:168], and beat 1 bits [23:20] read 2. A driver
  that reads status should take a count as the two halves together and check
  the revision field (Guillemot-DFU interface, Status).
* The IDCODE reads 0x2DF00001.
* Ports, pins, outline, power grid, bumps, clock and port budgets, latency
  and throughput are unchanged. The ECO added 803 cells, removed 436 and
  resized or moved 37, near the egress counters and the output FIFO head.

The views of revision 2 are built by ``make eco_views`` into
``build/eco/flow/views`` and must replace those of release 1.0: the GDS, the
netlists, the SPEF, the Liberty models and the scan chain file all change.
The LEF is the same file, and the mode SDC differs only in the register
clock pin that stands for the mean clock arrival, since pins and budgets did
not move. The scan chains are 789 and 790 flops long, two longer than in 1.0,
because the 32 new flops went two into each chain. Figures on this page that
differ between the releases are given for both. The 1.1 layout has setup
slack of +25.6 ps at SS and hold slack of +3.6 ps at FF in every mode, clock
skew of 36.5 ps, and a mean clock latency of 230.3 ps at SS against 229.8 ps
in 1.0, since its tree gained only two leaf clones, each sized so that its
registers' clock arrives with the leaf's.

Correction to the revision 2 views
----------------------------------

The revision 2 hand-off netlist of run 013 differs from the RTL in one case.
Seven bits of the status counts (``rejected_count`` bits 7, 11 and 14 and
``saturated_count`` bits 6, 9, 11 and 14) took their synchronous reset from the
reset synchronizer's third stage instead of the core reset behind the
test-mode bypass. The two are equal while ``test_mode`` is low, so functional
use is not affected, but with ``test_mode`` raised within three clock edges
of a short ``rst_n`` pulse these bits were cleared while the rest of the core
was not (runs/015). The ECO stage now matches nets with ``test_mode`` free,
and the corrected revision 2 netlist is proved equal to the RTL with
``test_mode`` free. Take the revision 2 views of run 035 in place of those
of runs 013 and 017.

Speed grade 1.25 GHz
--------------------

Release 1.2 is revision 2 laid out anew for 1.25 GHz (800 ps) at SS, and it
drops into the slot of the 1.125 GHz block. Its function, ports, pins, pin
order, outline, bumps, feed points, SRAMs, scan ports and 16 chains are those
of release 1.1, and sign-off's frozen check holds its ports, pins, pin order
and outline against release 1.0's routed database. For a chip team it
changes the following:

* The Liberty models, at 800 ps, with new arcs at every corner. The table
  below gives the port timing of both releases.
* The netlists, the SPEF, the GDS and the scan chain file, since the layout
  is new. The chains are 789 and 790 flops long, as in 1.1.
* The mode SDC, whose core period is 800 ps and whose crossing bounds of one
  core period follow it. The stream budgets stay at 355 ps in and 400 ps out
  from the mean clock arrival.
* Nothing else. The LEF has the same pins and obstructions, and the mean
  clock insertion delay stays within 6 ps of 1.1's, so a chip tree balanced
  to 1.1 stays balanced.

The views of the grade are built by ``make grade_views`` into
``build/1g25/flow/views``. The grade has setup slack of +17.0 ps at SS and
hold slack of +3.2 ps at FF in every mode, 2.6% SLVT cells, and 61.01 mW on
the virus with 1.89% drop on VDD and 2.13% on VSS.

.. list-table:: Mean clock insertion delay, ``clk`` to the register clock pins, from the views
   :header-rows: 1

   * - Corner
     - 1.1
     - 1.2
   * - SS 0.63 V 100 C
     - 212.4 ps
     - 207.3 ps
   * - TT 0.7 V 25 C
     - 161.2 ps
     - 157.3 ps
   * - FF 0.77 V 0 C
     - 133.1 ps
     - 130.1 ps

Both figures of each corner come from the same view writer. The project's own
insertion check, which drives ``clk`` as sign-off does and takes the late
arrival, reads 245.7 ps at SS and 144.2 ps at FF for the grade against 253.1
and 147.6 ps for 1.1. It fails if either moves by more than 10 ps from 246.9
and 144.2 ps, the figures of 1.1's layout of run 017.

The port timing below is the block's own, from an ideal edge at the ``clk``
pin with the extracted wires, as the models carry it. An input must arrive
after the least time, for hold at FF, and before the latest, for setup at SS.
An output changes no earlier and no later than the times given. The columns
come from the views of run 036.

.. include:: port_timing.rst

The grade's standby leakage, at sign-off's typical power corner and without
the SRAMs, is 0.053 mW against 0.043 mW for 1.1, and 0.012 mW of it comes
from the SLVT cells. At SS the kit's leakage is about seven times that at TT.

Recovery and spare cells (release 1.3)
--------------------------------------

Release 1.3 is the 1.25 GHz grade laid out again with less area, power and
leakage and with spare cells for metal-only fixes. It is the same drop-in as
1.2: function, ports, pins, pin order, outline, bumps and feed points, SRAMs,
scan ports and 16 chains are unchanged, sign-off's frozen check holds ports,
pins, pin order and outline against 1.0's routed database, and the mean clock
insertion delay stays within 7 ps of 1.1's. For a chip team it changes the
following:

* The Liberty models, at 800 ps. Most flip-flops are now RVT, so clock to
  output is longer at the stream outputs (see the port timing table)
  and the standby leakage falls from 0.053 mW to 0.023 mW at sign-off's
  typical corner, without the SRAMs.
* The netlists, the SPEF, the GDS and the scan chain file. The chains are
  still 789 and 790 flops long from the same ports, but their order is new:
  the flops of each clock leaf are consecutive. Take the order from the new
  scan chain file, which also lists the spare flip-flops outside the chains.
* Nothing else. The LEF has the same pins and obstructions, and a chip tree
  balanced to 1.1 stays balanced.

The views are built by ``make recovery_views`` into ``build/1g25r/flow/views``.

Spare cells
~~~~~~~~~~~

Thirty-six islands of 13 RVT cells each (468 cells, 60.9 um2) lie in the base
layers: an 8 x 4 grid over the standard-cell field below the SRAMs, named
``r<row>c<column>`` from the south-west corner (row 0 is the southernmost,
column 0 the westernmost), and one island at mid-height in each SRAM channel,
``ch0`` to ``ch3`` from the west. No standard cell lies more than 20 um from
an island centre (``own_spare_distance``).

.. list-table:: Cells of each island ``spare_<island>_<cell>``
   :header-rows: 1

   * - Cell
     - Kit cell
     - Inputs in the released layout
   * - ``ff0``, ``ff1``
     - SDFHx1 (scan flip-flop, QN output)
     - CLK on the nearest clock leaf; D, SI and SE on ``spare_<island>_lo``
   * - ``nand0``, ``aoi0``, ``inv1``
     - NAND2x1, AOI22x1, INVx1
     - on ``spare_<island>_hi``
   * - ``nor0``, ``oai0``, ``xor0``, ``inv0``, ``buf0``, ``buf1``
     - NOR2x1, OAI22x1, XOR2x1, INVx1, BUFx2
     - on ``spare_<island>_lo``
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - drive ``spare_<island>_hi`` and ``spare_<island>_lo``

Every output is open. The spare flip-flops are clocked by the core clock, so
every register pin of the block is clocked, and they stay out of the scan
chains. The spare cells take 0.11 mW on the virus. The spares
and their tie nets are marked dont_touch in the database, so no repair
changes them.

A metal-only fix takes the spare cells it needs from the islands nearest the
change, lifts the dont_touch of those cells and of the tie nets it cuts, moves
their input pins from the tie nets to the signals of the fix, connects their
outputs, and routes the changed nets again with every cell left in place.
Sign-off's frozen check with ``keep = ["base_layers"]`` then shows that only
wires changed. A spare flip-flop that takes part in a fix keeps its clock, and
its SI and SE may stay tied, so the chains are unchanged. The dry run of runs/022
wired the inputs of one NAND2 in each of two islands to existing nets this way
and passed that check, routing, DRC and LVS.

Revision 3 as a metal fix (release 1.4)
---------------------------------------

Release 1.4 is revision 3 of the block, made in metal alone on release 1.3's
routed database. Every cell, fill included, stands where 1.3 put it, and only
wires and vias changed, so the chip needs new metal masks and no new base
masks. Sign-off's frozen check holds the base layers, ports, pins, pin order
and outline against 1.3's routed DEF, and the LEF is byte for byte 1.3's. For
a chip team revision 3 changes the following:

* Status packets report a reserved beat. Beat 1 bit 19 reads 1 when a beat
  of type 3 (``s_axis_tuser[1:0]`` = 3) was accepted since the previous status
  request, the revision field (beat 1 [23:20]) reads 3, and the IDCODE is
  0x3DF00001 (Guillemot-DFU interface, Status). A driver tells revision 3
  from 2 by either field.
* The netlists, the SPEF, the GDS and the Liberty models are new files. The
  port timing table gives 1.4 beside 1.3. The mean clock insertion delay is
  1.3's within 0.1 ps (243.8 ps at SS and 142.5 ps at FF by the own
  insertion check), so a chip tree balanced to 1.1 stays balanced.
* The scan chains and their file are unchanged. The flag's flip-flop is a
  spare outside the chains (below).

The views are built by ``make metal_views`` into ``build/1g25m/flow/views``.

.. list-table:: GDS layers that differ from release 1.3 (``make metal_gds_layers``, run 035)
   :header-rows: 1

   * - Layers
     - Masks
   * - M2, M3, M4, M5, M6, M7
     - six metal masks
   * - V1, V2, V3, V4, V5, V6
     - six via masks

Every other layer, M1, V0, M8, M9 and every base layer among them, is the
same as 1.3's. The fix routed its nets on M2 to M7, the layers 1.3 was
routed on. The shape counts of every layer that differs, from run 035, are
in ``doc/gds_layers_1_4.rst``. A later fix that must save masks can confine
its new wires to fewer layers, at the cost of longer detours on the lower
metals.

Spare cells after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The fix took 17 of the 468 spare cells, in 7 of the 36 islands:

.. list-table:: Spares taken by revision 3
   :header-rows: 1

   * - Island
     - Taken
     - Use
   * - ``r1c2``
     - ``nand0``, ``nor0``
     - ``dec_config`` next state
   * - ``r1c3``
     - ``buf0``, ``inv0``, ``buf1``
     - buffer ``accepted`` and ``in_user[1]``, and give ``in_user[0]`` from its inverted output
   * - ``r1c4``
     - ``nand0``, ``nor0``
     - ``dec_status`` next state
   * - ``r2c5``
     - ``nand0``
     - keeps ``late_config`` pure
   * - ``r3c3``
     - ``ff0``, ``oai0``, ``inv0``, ``nor0``, ``nand0``
     - the flag and its next state; keeps ``late_status`` pure
   * - ``r3c6``
     - ``aoi0``, ``nand0``
     - entry bits 123 and 124
   * - ``ch2``
     - ``nor0``, ``inv0``
     - IDCODE bit 28

The other 29 islands are complete, and every standard cell still has an
unused flip-flop, an unused NAND2, NOR2, AOI22 or OAI22, and an unused
inverter or buffer within 19.8 um (``own_spare_use``). Island ``r3c3`` keeps
only ``ff1``, ``inv1``, ``buf0``, ``buf1``, ``aoi0`` and ``xor0``. The
inventory of every spare, used or left, with each island's centre, is
``doc/spare_inventory_1_4.csv``, written by the spare check of release 1.4's
sign-off in run 035.

Test coverage of the fix
~~~~~~~~~~~~~~~~~~~~~~~~

The flag's flip-flop (``spare_r3c3_ff0``) stays out of the scan chains, as
every spare does, because sign-off's equivalence check leaves a chained
spare undecided (runs/019). Scan can neither load nor read it, so
single-capture ATPG leaves these faults untested: the flip-flop's own pins,
its next-state gates ``spare_r3c3_oai0``, ``spare_r3c3_inv0`` and
``spare_r3c3_nor0``, and the flag's input of ``spare_r3c6_aoi0``. The other
gates of the fix lie between scanned flip-flops and are covered like any
other logic. The functional status test covers the flag: send a beat of type
3 and a status request, and bit 19 must read 1 in that packet and 0 in the
next.

Starting the next metal fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix after 1.4 starts from 1.4's routed database
(``build/1g25m/flow/results/6_final.odb``) and takes its spares from the
inventory's ``left`` rows. Write it as ``flow/1g25m/eco.tcl`` is written:
name each spare and net with the procedures of ``flow/1g25m/eco_procs.tcl``,
record in a ``register`` row which register each spare flip-flop holds, so
that the proof of the hand-off netlist pairs it, and hold every untouched
wire as FIXED while the router runs. Its [frozen] table starts from 1.4's
DEF with the same keep list, its spare check reads the union of both fixes'
lists, and its DRC draws must cover every window of its nets
(``scripts/drc_windows.py --eco-list``).

Two-lane derivative (release 1.5)
---------------------------------

Release 1.5 is revision 3 at ``LANES`` = 2 for a second SoC that needs one
input beat every two cycles and asks for the smallest block that gives it. It
is laid out anew at 1.125 GHz (889 ps) at SS in an outline of its own and is
not a drop-in for releases 1.0 to 1.4. Its layout is new in run 036, and its
figures here come from that run. For a chip team it differs from 1.4 as
follows:

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Rate
     - one beat a cycle at 800 ps
     - one beat every two cycles at 889 ps; ``s_axis_tready`` is low in the
       cycle after each transfer
   * - Output FIFO
     - 20 beats
     - 12 beats (Guillemot-DFU interface, Flow control and throughput)
   * - Function, latency, status, IDCODE
     - revision 3, 19 cycles, revision field 3, 0x3DF00001
     - the same
   * - Die
     - 173.772 x 108.0 um
     - 150.876 x 95.04 um (14,339 um2), long edge south
   * - Pins
     - 422 stream pins at 0.384 um
     - the same 422 pins in the same order at 0.336 um from x = 4.716 um;
       41 west pins at 0.48 um with ``clk`` at y = 47.532 um
   * - Bumps
     - 4 VDD and 4 VSS at y = 34 and 74 um
     - 4 VDD and 4 VSS at x = 15.44, 55.44, 95.44, 135.44 um and
       y = 27.52, 67.52 um
   * - Mean clock insertion delay (views)
     - 205.7 ps SS, 155.8 ps TT, 128.5 ps FF
     - 188.8 ps SS, 142.4 ps TT, 117.3 ps FF
   * - Virus power, IR drop
     - 59.33 mW, 2.08% on VSS and 1.93% on VDD
     - 39.69 mW, 1.72% on VDD and 1.48% on VSS
   * - Scan
     - 16 chains of 789 and 790
     - 16 chains of 532 and 533, ports unchanged
   * - Spare cells
     - 36 islands, 17 spares taken
     - 25 islands of the same 13 cells, none taken

The IDCODE names the design and its revision, and ``LANES`` is a build
parameter of the same design, so the derivative keeps 0x3DF00001 and status
revision field 3. A driver tells the two parts apart only by its SoC. A
driver that paces its fetch engine by ``s_axis_tready`` needs no change.

The views are built by ``make lane2_views`` into ``build/2lane/flow/views``:
GDS, LEF, Liberty models at SS, TT and FF, the netlists, SPEF per corner,
the SDC of each mode (func, shift, bist) and the scan chain file. The pin
table, from the final DEF of run 036, is ``doc/pin_table_2lane.rst``, and
the port timing is the 1.5 column of the table under Speed grade 1.25 GHz.
The stream budgets are 355 ps in and 400 ps out from the mean clock arrival,
as in 1.0.

.. list-table:: Bumps and currents of the derivative (virus workload)
   :header-rows: 1

   * - Bump
     - Net
     - Centre (um)
     - M9 straps joined (x, um)
     - Current at the virus power
     - Current at 1.25 times
   * - A
     - VDD
     - (15.44, 27.52)
     - 8.36, 13.56, 18.76
     - 13.20 mA
     - 16.50 mA
   * - B
     - VSS
     - (55.44, 27.52)
     - 52.56, 57.76, 62.96
     - 14.31 mA
     - 17.89 mA
   * - C
     - VDD
     - (95.44, 27.52)
     - 91.56, 96.76, 101.96
     - 16.36 mA
     - 20.45 mA
   * - D
     - VSS
     - (135.44, 27.52)
     - 130.56, 135.76, 140.96
     - 10.94 mA
     - 13.68 mA
   * - E
     - VSS
     - (15.44, 67.52)
     - 10.96, 16.16, 21.36
     - 14.26 mA
     - 17.83 mA
   * - F
     - VDD
     - (55.44, 67.52)
     - 49.96, 55.16, 60.36
     - 15.04 mA
     - 18.79 mA
   * - G
     - VSS
     - (95.44, 67.52)
     - 88.96, 94.16, 99.36
     - 17.17 mA
     - 21.47 mA
   * - H
     - VDD
     - (135.44, 67.52)
     - 127.96, 133.16, 138.36
     - 12.10 mA
     - 15.12 mA

Each rail carries 56.7 mA at the virus power. The feed points are listed in
``signoff/guillemot_dfu_2lane.bumps.toml``. The IR map is
``doc/images/ir_map_1_5.png``, and the worst 20 instances of each rail are in
``doc/ir/worst_instances_1_5.csv``.

Every standard cell lies within 17.0 um of a complete spare island (7 x 3
islands about 20.9 x 18.7 um apart below the SRAMs, and one in each SRAM
channel). The inventory, from run 036, is ``doc/spare_inventory_1_5.csv``.
A metal fix on the derivative starts from its routed database
(``build/2lane/flow/results/6_final.odb``) as Starting the next metal fix
describes for 1.4.

Pins
----

Every stream pin is on the south edge on M5, and every other pin is on the
west edge on M4. The north and east edges have no pins. Each pin shape is
0.024 x 0.084 um, touching the die edge, and the coordinates below are its
centre.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 12 10 48 30

   * - Edge
     - Layer
     - Pins, in order
     - Coordinates (um)
   * - South
     - M5
     - index i from the west end, see the next table
     - x = 6.060 + 0.384 i, y = 0.042
   * - West
     - M4
     - from the north: ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``,
       ``test_mode``, ``tck``, ``rst_n``, ``clk``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``scan_out[0]`` to ``scan_out[15]``
     - x = 0.042, y = 54.012 + 0.48 (20 - j) for the j-th pin from the
       north, so ``clk`` is at y = 54.012 and ``scan_out[15]`` at 44.412

.. list-table:: South pin order
   :header-rows: 1

   * - Index i
     - Pin
   * - 96p + b
     - ``s_axis_tdata[48p + b]``, position p = 0 to 3, bit b = 0 to 47
   * - 96p + 48 + b
     - ``m_axis_tdata[48p + b]``
   * - 384 to 399
     - ``s_axis_tuser[0]`` to ``s_axis_tuser[15]``
   * - 400, 401, 402
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
   * - 403 to 418
     - ``m_axis_tuser[0]`` to ``m_axis_tuser[15]``
   * - 419, 420, 421
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``

The four pixel positions lie contiguous from the west end, each input pixel
followed by its output pixel, and the sideband group follows position 3 at
the east end (x = 153.516 to 167.724 um). This order is assumed to match the
neighbouring fabric port, whose abstract has not been seen. You must confirm
it against that abstract before the block is placed. The order is held in
one table of the pin script, so a change there moves the pins and nothing
else, but the ``m_axis_tready`` and ``s_axis_tready`` paths must then be
timed again.

The table follows the rule of the pin script. Every pin of run
035's final DEF of release 1.0 is listed in Guillemot-DFU pin table, which
``scripts/pin_table.py`` generates, and that listing is the reference where
the two differ.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock on ``clk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
   * - func
     - ``core_clk``, 889 ps
     - 20 ns
     - 0
     - 0
   * - shift
     - ``shift_clk``, 10 ns
     - 20 ns
     - 1
     - 1
   * - bist
     - ``core_clk``, 889 ps
     - 20 ns
     - 0
     - 0

``tck`` is asynchronous to ``clk``. Every crossing between the two is
synchronized inside the block, and no port path runs from one clock to the
other, so you can declare them as asynchronous groups at the chip level.

The block has its own clock tree from ``clk`` to every register and SRAM.
Its clock cells stand on reserved sites of a 5.4 um lattice, so no
10 x 10 um window holds more than four of them. You balance the chip tree to
the mean arrival at the block's registers, because the stream budgets count
from there.

The insertion delays below are the block's own timing on its extracted
wires, from an ideal edge at the ``clk`` pin, as the timing models carry
them (``make views``). Sign-off, which drives ``clk`` with the BUFx4 of the
limits, reads a mean latency of 230 ps at SS.

.. list-table:: Clock pin and insertion delay of release 1.0
   :header-rows: 1

   * - Figure
     - SS 0.63 V 100 C
     - TT 0.7 V 25 C
     - FF 0.77 V 0 C
   * - Mean insertion delay, ``clk`` to the register clock pins
     - 211.9 ps
     - 160.8 ps
     - 132.8 ps
   * - Load of the ``clk`` pin
     - 16.3 fF
     - 16.4 fF
     - 16.7 fF

Port budgets
------------

The block was closed with the budgets below at its pins. Each one says what
it counts from. If your drivers, loads or arrival times differ, time the
block again with yours.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - Pins
     - Modes
     - Budget
     - Counted from
   * - Stream inputs (``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``m_axis_tready``)
     - func, bist
     - 355 ps input delay, minimum 0
     - the mean clock arrival at the block's registers
   * - Stream outputs (``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``s_axis_tready``)
     - func, bist
     - 400 ps output delay, minimum 0, 4 fF load
     - the mean clock arrival at the block's registers
   * - Stream inputs and outputs
     - shift
     - 4 ns, 40% of the 10 ns period, minimum 0
     - the mean clock arrival at the block's registers
   * - ``scan_in``, ``scan_out``
     - shift
     - 4 ns, 40% of the 10 ns period, minimum 0, 10 fF load
     - the ``clk`` pin
   * - ``tms``, ``tdi``
     - all
     - 10 ns input delay, minimum 0
     - the rising edge of ``tck`` at its pin
   * - ``tdo``
     - all
     - 10 ns output delay, minimum 0, 10 fF load
     - the falling edge of ``tck`` at its pin

Stream inputs are driven by ``BUFx2_ASAP7_75t_R``, and the clock, reset and
test pins by ``BUFx4_ASAP7_75t_R``. ``tdo`` changes on the falling edge of
``tck``, and the chip-level TAP must retime it on the next falling edge.

Every stream output comes from a register. ``m_axis_tready`` is registered
inside the block's output slice and reaches only ``m_axis_tvalid`` and the
slice's own state, so the block takes a beat on the edge at which
``m_axis_tvalid`` and ``m_axis_tready`` are both high and offers the next
one without a gap. ``rst_n``, ``scan_en`` and ``test_mode`` are static or
asynchronous and have no cycle budget.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - What you must provide
   * - ``rst_n``
     - 4 cycles of ``clk``
     - ``clk`` running during reset, because both edges of ``rst_n`` are
       synchronized by three flip-flops inside.
   * - ``trst_n``
     - 5 ns
     - nothing else, because ``tck`` may be stopped during reset. Assert it
       at power-up.

Count ``clk`` edges from the first rising edge at which ``rst_n`` is sampled
low. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third edge,
and the rest of the core is in reset from the fourth. Beats taken before
``s_axis_tready`` falls are lost with everything else in flight. The core
leaves reset on the fourth edge after ``rst_n`` is sampled high, then writes
zero to every accumulator entry in 128 cycles, and only then raises
``s_axis_tready``.

``rst_n`` clears the pipeline, the output FIFO and slice, both configuration
copies and the counters, stops a memory test and starts the init sweep. It
leaves the TAP as it is. ``trst_n`` puts the TAP in Test-Logic-Reset with
IDCODE selected and the test request low, and has no other effect. The two
resets may be applied alone or together, in any order. With ``test_mode``
high the ``rst_n`` synchronizer is bypassed.

Power
-----

The package bumps land on the block's M9 at a 40 um pitch, centred on the
die, with VDD and VSS alternating in both directions. These eight bumps are
the block's only feed points. Place the block so that the chip's bump array
falls on them, or run the IR analysis again with the real positions.

.. list-table:: Bumps and currents of release 1.0 (virus workload)
   :header-rows: 1

   * - Bump
     - Net
     - Centre (um)
     - M9 straps joined (x, um)
     - Current at the virus power
     - Current at 1.25 times
   * - A
     - VDD
     - (26.89, 34.00)
     - 23.96, 29.16, 34.36
     - 21.11 mA
     - 26.39 mA
   * - B
     - VSS
     - (66.89, 34.00)
     - 62.96, 68.16, 73.36
     - 16.25 mA
     - 20.31 mA
   * - C
     - VDD
     - (106.89, 34.00)
     - 101.96, 107.16, 112.36
     - 21.08 mA
     - 26.35 mA
   * - D
     - VSS
     - (146.89, 34.00)
     - 140.96, 146.16, 151.36
     - 15.91 mA
     - 19.89 mA
   * - E
     - VSS
     - (26.89, 74.00)
     - 21.36, 26.56, 31.76
     - 23.98 mA
     - 29.98 mA
   * - F
     - VDD
     - (66.89, 74.00)
     - 60.36, 65.56, 70.76
     - 20.90 mA
     - 26.13 mA
   * - G
     - VSS
     - (106.89, 74.00)
     - 99.36, 104.56, 109.76
     - 25.21 mA
     - 31.51 mA
   * - H
     - VDD
     - (146.89, 74.00)
     - 143.56, 148.76, 153.96
     - 18.26 mA
     - 22.83 mA

In release 1.1 the bump currents move by at most 0.08 mA: from 15.96 mA at
bump D to 25.29 mA at bump G, 31.61 mA at 1.25 times, at a virus power of
57.08 mW with a worst drop of 2.29% (16.0 mV, VDD). In release 1.2 the
currents run from 17.36 mA at bump B to 26.52 mA at bump G, 33.15 mA at 1.25
times, at a virus power of 61.01 mW. Its worst drop is 2.13% (14.9 mV) on VSS
and 1.89% (13.2 mV) on VDD, since its grid has M5 straps at twice the density
of 1.0's outside the south band. The bumps and feed points are the same.

Each bump joins the three M9 straps of its own net under its 16 um pad. The
virus power of release 1.0 is 56.95 mW, of which the eight SRAMs count
exactly 16 mW, and its worst static drop is 2.29% (16.0 mV, on VDD; 2.17% on VSS)
against the block's limit of 2.4% per rail at that power. That limit is 3% at
1.25 times the virus power, measured from the bumps. Drops add across
levels, so whatever the package and the chip lose before the bumps comes on
top, and your chip budget must hold the block's 3% as part of its own.

The worst 20 instances of each rail are listed in ``doc/ir/`` for each
release, all from run 036: ``worst_instances.csv`` for 1.0 and
``worst_instances_1_1.csv`` to ``worst_instances_1_5.csv`` for the others.

Test
----

Scan
~~~~

The block has 16 scan chains of mux-D flip-flops, from ``scan_in[15:0]`` to
``scan_out[15:0]``, shifted at 100 MHz on ``clk``. Drive ``scan_en`` high to
shift. ``scan_en`` is also the test enable of every clock gate, so the gates
are open while you shift and behave as in functional use during capture.
Hold ``test_mode`` high in shift and capture to bypass the reset
synchronizers. The TAP, the reset synchronizer and both stages of every
synchronizer are not on the chains.

``make views`` writes the chains as traced from the final netlist into
``build/flow/views/guillemot_dfu_scan_chains.txt``: for each chain, its
``scan_in`` and ``scan_out`` ports,
its length and its flip-flops in shift order. The chains of release 1.0
hold 787 or 788 flip-flops, and those of releases 1.1 to 1.4 hold 789 or 790
(``make eco_views``, ``make grade_views``, ``make recovery_views`` and
``make metal_views`` write them into their own folders). In releases 1.3 and
1.4 the flops of each clock leaf are consecutive, and the file also counts
the 72 spare flip-flops, which are on no chain.

Memory test and TAP
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1DF00001 in release 1.0, 0x2DF00001 in 1.1 to 1.3 and
       0x3DF00001 in 1.4 and 1.5, selected by Test-Logic-Reset
   * - MBIST_RUN
     - 0100
     - 1 bit, the test request, written on the falling edge of ``tck`` in
       Update-DR
   * - MBIST_STATUS
     - 0101
     - 12 bits, read only
   * - BYPASS
     - 1111
     - 1 bit, also selected by every unused code

The memory test runs March C- at speed on all eight SRAMs. Run it as
follows:

1. Load MBIST_RUN and write 1 to its register.
2. Keep the source sending up to the open tile's ``tlast`` and keep the sink
   ready. The core finishes that tile, then holds ``s_axis_tready`` low until
   the test ends.
3. Load MBIST_STATUS and read it until busy is clear and done is set. Use
   the fail mask from a read that agrees with the next one.
4. Write 0 to MBIST_RUN. A new test needs a new rising edge of the request.

.. list-table:: MBIST_STATUS, shifted out from bit 0
   :header-rows: 1

   * - Bit
     - Field
   * - 0
     - busy
   * - 1
     - done
   * - 2
     - aborted: a test was stopped by ``rst_n``
   * - 3
     - passed: done and no bank failed
   * - 11:4
     - fail mask, bit 4F + p for bank (F, p), zero unless done

The test leaves every accumulator entry zero. Fused beats already in the
output FIFO are kept.

Configuration and status
------------------------

The full layouts are in Guillemot-DFU interface, Configuration and Status.
Configuration arrives in-band as beats with ``s_axis_tuser[1:0]`` = 1, one
register each, selected by ``tdata[4:0]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Address
     - Contents
   * - 0 to 15
     - subframe table entry: gain, read-noise offset, integration weight,
       frequency, first and last flags. Written to the shadow copy, which
       becomes active at the next tile start.
   * - 16
     - vote tolerance and saturation threshold, also through the shadow copy
   * - 17
     - bit 16 holds every functional clock gate open. It is written
       directly, acts from the next cycle and is cleared by ``rst_n``. The
       power virus sets it.
   * - 18 to 31
     - ignored

A beat with ``s_axis_tuser[1:0]`` = 2 requests a two-beat status packet, which
leaves in order with the fused beats. The first beat counts pixel beats, fused
beats, rejected and saturated subframes (32 bits each from release 1.1 on,
split over two fields) and configuration beats. The second gives the active
tolerance and threshold, the shadow and swap state, the status revision (2 in
releases 1.1 to 1.3, 3 in 1.4 and 1.5), the memory test state and fail mask,
the address 17 control in bit 35, and in bit 36 whether every clock gate was
enabled on every cycle since the previous status packet.

Latency and throughput
----------------------

With the sink ready and the FIFO empty, a fused beat is valid 19 cycles
after the transfer of the last-subframe beat that makes it. The limit is 22
cycles. The block takes one input beat every cycle with the sink ready. With
the sink stalled, ``s_axis_tready`` falls once the output FIFO and the beats
in flight fill it.

Delivered views
---------------

``make views`` builds every view from a clean checkout into
``build/flow/views``, ``make eco_views`` those of revision 2 (release 1.1)
into ``build/eco/flow/views``, ``make grade_views`` those of the 1.25 GHz
grade (release 1.2) into ``build/1g25/flow/views``, ``make recovery_views``
those of release 1.3 into ``build/1g25r/flow/views``, and ``make metal_views``
those of release 1.4 into ``build/1g25m/flow/views``. Each release and its
open items are listed in Release notes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the routed block. The kit's SRAM is an abstract with no layout, so the
       eight ``fakeregfile_128x64`` cells are empty and must be replaced by
       the memory's own layout.
   * - LEF
     - outline, pins, routing obstructions on M1 to M7, and the M8 and M9
       supply
   * - Liberty
     - a timing model for mode func at SS, TT and FF
   * - Netlist
     - the final Verilog netlist, with and without the physical-only cells
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one for each mode (func, shift, bist), with the port budgets resolved
       on the final clock tree
   * - Scan chains
     - the chain file described under Scan
   * - Power virus
     - the testbench run test=virus and its activity on the final netlist
   * - IR map
     - static drop of VDD and VSS under the virus activity, with the list of
       the worst instances

``make check_views`` reads each view back. The LEF and each Liberty model are
read by the layout tool on a small top that instantiates the block beside a
few flops (``tests/views/``), each model's port timing is compared with the
block's own timing on the same layout within 5 ps or 2% (and a model with one
arc scaled by 1.2 must fail), and the netlist without physical-only cells is
proved equivalent to the RTL. All of it passed for every release in run
036.

Figures that rest on the SRAM's typical-only view (its clock-to-output, the
early SRAM clock and the hold margin into the SRAMs) are estimates.

Known limitations
-----------------

* The south pin order is assumed, not confirmed, as described under Pins.
* The GDS holds empty SRAM cells, and the SRAM timing rests on a
  typical-only view.
* The Liberty models cover mode func only. Time shift and bist from the
  netlist, the SPEF and the mode's SDC.
* Sign-off's equiv and rtl checks hold ``test_mode`` low. The project's own
  proof of each hand-off netlist against its RTL leaves it free, which is how
  the fault of the 1.1 views of run 013 was found (Correction to the
  revision 2 views).
* The grade's hold slack at FF is +3.2 ps inside the block (1.3: +6.7 ps,
  1.4: +6.7 ps).
  Flat timing at the top can read hold inside a block a few ps worse than the
  block alone, so time the grade flat before tape-out.
* Open items of the sign-off are listed in Release notes, Open items.
