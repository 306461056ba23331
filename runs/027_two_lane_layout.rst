027: First layouts of the two-lane derivative
=============================================

Two layouts of release 1.5 were made in ``build/2lane`` from revision 3's RTL
at ``LANES`` = 2 with ``flow/2lane/config.mk`` (commit 11b791d, and the
floorplan fix below). The outline, floorplan figures, estimates and goals in
the specification's derivative section were committed before layout 1's
global route.

Synthesis
---------

Synthesis at 889 ps (``make lane2_synth``) gave 31,793 cells, 8,583 of
them registers, and 6,911.9 um2 with the SRAMs, and its own estimate of the
layout met the clock with 4 ps to spare. The synthesis log's summary line is
quoted in the tools' log excerpts (release 1.5).

The latest path runs in lane 1's accumulate unit (``select_result`` to
``result_entry[54]``). The outline derived from this area is 146.556 x
90.72 um of core and 150.876 x 95.04 um of die (14,339 um2).

Layout 1
--------

Placement took under 4 minutes. The channels are 18.414 um wide. Lane 0's
cells fill channels 0 and 1 and lane 1's channels 2 and 3, the output FIFO
and egress (about 12,700 cells) take the centre and east of the middle band,
and ingress lies west above the stream pins. The congestion map shows no hot
spot outside the SRAMs. Setup by path class at SS on the placed design, with
ideal clocks and placement parasitics (``scripts/path_classes.tcl``):

.. list-table:: Layout 1, placed, by path class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - lane datapath
     - 3,942
     - +35.7
     - lane 1 variance, ``weight_7[9]`` to ``q_high_8[18]``
   * - combine loop
     - 784
     - +79.2
     - ``u_bank_f0_p0`` read data to lane 0's ``result_entry[44]``
   * - output FIFO and egress
     - 6,979
     - +98.1
     - lane 1 finalize ``out_valid`` to ``rejected_count[15]``
   * - ingress and configuration
     - 5,237
     - +112.8
     - ``in_user[5]`` to ``dec_weight[0]``
   * - stream outputs, stream inputs
     - 211, 210
     - +213.8, +252.0
     - ``s_axis_tready``, ``s_axis_tuser[5]``
   * - memory test and TAP, SRAM inputs
     - 190, 476
     - +179.9, +318.6
     -

The position select and the two-cycle hold of each beat at ingress, which
four lanes never timed, are not among the worst paths. After the tree, the
restitch by clock leaf, the RVT swap (8,482 registers), the scripted recovery
and hold repair (473 cells), setup was +14.5 ps and hold +10.0 ps by the
placement estimate. Global route left an overflow of 6 tracks on M6, one
gcell edge over bank (1, 2)'s pin edge over by one track, which the router
reported as having free tracks; timing was +11.0 ps setup and +12.0 ps hold.

Detailed routing stopped after five rounds with 416 violations, all on M4
and M5 at x = 84.69 to 84.76 um: 232 metal spacing, 92 end-of-line
spacing, 46 corner spacing and 42 end-of-line keep-out violations on M4, and
4 end-of-line keep-out violations on M5. The router put the 24 in the box from
(84.69, 85.01) to (84.76, 86.33) down to pins or wires hemmed in by
obstructions or supply wires. Its closing warning and its report of the
violations left are quoted in the tools' log excerpts (release 1.5).

That is the pin edge of bank (0, 2), which is mirrored so that its pins face
the channel. The floorplan script puts each plain bank's pin edge 20 nm east
of an M5 track, because vias down to the 24 nm pins break M4 spacing to the
supply rails when the track is 32 nm or more away, but it leaves the mirrored
bank where the pair pitch puts it. In 1.0 the mirrored pin edges lay 4, 10,
16 and 22 nm from the next track out; the derivative's pair pitch of
37.134 um put them 4, 22, 40 and 10 nm away, and bank (0, 2) at 40 nm is the
one whose pins the router could not reach.

Layout 2
--------

With ``MIRRORED_PIN_TRACK`` set, the floorplan script puts each mirrored
bank's pin edge 20 nm west of an M5 track, moving the banks 32, 2, 20 and
38 nm east. Release 1.0's layout, which does not set it, is unchanged. The
rest of the flow is layout 1's.

.. list-table:: Layouts 1 and 2
   :header-rows: 1

   * - Figure
     - Layout 1
     - Layout 2
   * - Placed setup slack (flow estimate)
     - +35.8 ps
     - +30.7 ps
   * - Registers to RVT, hold cells at the tree
     - 8,482, 473
     - 8,498, 321
   * - Setup, hold at global route
     - +11.0, +12.0 ps
     - +14.2, +13.4 ps
   * - Global route overflow
     - 6 tracks on M6 (free tracks left)
     - 3 tracks on M6 over bank (0, 3)'s pin edge (free tracks left)
   * - Detailed route violations
     - 416
     - 0
   * - Cells after routing
     - 35,741
     - 35,466

The overflow that both global routes report sits on M6 above an SRAM's pin
edge, where the router derates the capacity for the pin access below; it
reports free tracks on every such edge, and detailed routing of layout 2
closed without a violation in under two minutes. Layout 2 went on to the
final stage and the views, and is signed off in runs/029.
