Release notes
=============

Release 1.1
-----------

Release 1.1 is revision 2 of ``guillemot_dfu``, made as an ECO on the routed
database of release 1.0 and signed off by run 013 in the run table: ``make
signoff`` from a clean checkout of commit 62c5c24 with an empty build folder,
which rebuilt and signed off release 1.0, then applied the ECO and signed it
off. ``signoff run signoff/guillemot_dfu_eco.toml --release`` printed
``SIGNOFF PASS`` with the pending list empty.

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
of release 1.0. The ECO added 790 cells, removed 439, resized 28 and moved 18
of the 1.0 layout, and routed 2,435 nets again (sign-off's frozen check
against the 1.0 database). Every DRC window of both layouts was checked by
extra sign-off draws (runs/011).

The views of release 1.1 are built by ``make eco_views`` into
``build/eco/flow/views``, as listed in Integration notes, Revision 2.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off item was open when release 1.1 was signed off. These items stay
open outside the sign-off.

* The project's own proof of the revision 2 hand-off netlist against the
  patched RTL gives no answer (runs/012), so ``make eco_check_views``, and
  with it ``make signoff``, ends with a failure. Sign-off's rtl check proved
  that netlist against the patched RTL (508 points on random cycles, as in
  1.0), and the chain of sign-off's equiv check and ``make equiv_synth``
  proves it in full.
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
freeze (173.772 x 108.0 um die). It was signed off from commit
1e310fa by run 010 in the run table, ``make signoff`` from a clean checkout
with an empty build folder, whose ``signoff run --release`` printed
``SIGNOFF PASS`` with the pending list empty, and whose own checks and view
read-back all passed.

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
* The closure changes to the RTL took the synthesized area to 53.0% of the
  frozen core, which was sized from the frozen netlist at 51.9%; the layout
  holds 64.5% of the core, under the 65% that the flow allows.
