016: the 1.25 GHz speed grade
=============================

Run 016 laid out revision 2 anew at 800 ps, three times, and judged each
layout at global route and with sign-off's timing, power and IR checks. The
grade's RTL is revision 2's without a patch of its own, because no path report
asked for an RTL change. Every layout ran at 8 threads, except trial 2 at 6.

Before the first layout, the routed 1.1 database was timed at 800 ps with its
sign-off parasitics (``scripts/path_classes.tcl``). It missed on 286 endpoints,
worst -63.3 ps in the variance multipliers (Guillemot-DFU specification, Speed
grade 1.25 GHz). The grade's synthesis at 800 ps gave 45,246 cells and
9,358.1 um2, and estimated the clock missed by 22 ps.

Trials
------

Trial 1 (commit ceafbca, release 1.0's grid and cells) met timing on the
first pass: +14.6 ps after placement, +14.0 ps at global route with no
overflow, and +22.0 ps setup and +5.4 ps hold at sign-off, with 2.7% SLVT
from the repair's Vt swaps. It failed twice::

    utilization: FAIL utilization 51.9% at RTL freeze (target 52 +- 1), 65.2% in the layout (limit 65)
    FAIL  ir           1 of 2 items passed, 491 s
            fail drop/VDD: 2.597 % (at most 2.4), 18.2 mV at u_bank_f1_p0.u_macro_clock_buffer (31.86, 91.53)

The area was the hold repair's. Of 7,083 hold buffers (568 um2), 5,428 drove
a scan input, where flops on neighbouring clock leaves meet in the chains. The
platform bars the kit's HB delay cells with every other ``*xp*`` cell. Trial 2
freed the four HB cells for the grade and named every other ``*xp*`` cell in
the list instead. Hold repair then used mostly HB1xp67, and the layout fell to
64.4% with +9.6 ps at global route.

The drop came from the clock cells, which stand on a 5.4 um lattice and draw
the most current per site, and from the SRAM clock buffers in the northern
channels. Sign-off's own drop analysis was solved again on trial 1's layout
and power with other grids in its place:

.. list-table:: Worst drop on trial 1's layout and power with other grids
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - release 1.0's
     - 18.18 mV (2.60%)
     - 15.88 mV (2.27%)
   * - M7 straps at twice the density
     - 16.92 mV
     - not solved
   * - M5 straps every 2.7 um
     - 13.59 mV
     - 13.10 mV
   * - the same, with the added straps out of the south band
     - 13.70 mV
     - 15.54 mV
   * - the same, with only those over a stream pin's M5 track out of it
     - 13.69 mV
     - 15.36 mV

The M2 rails run 5.4 um between M5 vias in release 1.0's grid, and the drop
along them under a clock cell gave the worst instances. The last grid went
into the grade's flow (``flow/1g25/pdn.tcl`` and ``pdn_bands.tcl``), because
the stream pins enter the south band on M5 tracks 0.384 um apart. 52 of the
62 added straps stop at the band's top.

A power recovery at global route through the flow's own setting stopped on
the layout tool's multi-corner power report and was not tried
again, because the drop met its limit without it.

Trial 3 (commit a22f489) is the grade's layout. It routed with 0 router
violations at +8.4 ps at global route. Sign-off's slack, electrical, clocks,
power, IR, routing, placement and grid checks passed on it::

    PASS  slack        63 of 63 items passed, 326 s
    PASS  power        3 of 3 items passed, 465 s
    PASS  ir           2 of 2 items passed, 549 s
    PASS  clocks       24 of 24 items passed, 693 s
    figures: cell_area_um2=8961.2 power_mw=60.951 period_ns=0.8 setup_slack_ns=0.023712 hold_slack_ns=0.002766

Every own check passed on it::

    scan_shift: PASS 16 of 16 chains shift 96 bits through 12636 flops (lengths 789 to 790)
    reset_x: PASS 0 of 1177 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 67.4 ps, fast 41.7 ps (limit 80 ps)
    clock_insertion: PASS mean clock insertion delay slow 243.6 ps (-3.3), fast 142.0 ps (-2.2) (within 10 ps)
    clock window: PASS
    vt_share: PASS SLVT 2.9% of 56161 cells (limit 32%)
    utilization: PASS utilization 51.9% at RTL freeze (target 52 +- 1), 64.2% in the layout (limit 65)
    check_floorplan: PASS

Before and after
----------------

Release 1.1's figures are from run 013. The grade's are trial 3's, with
sign-off's parasitics. Leakage is the sum of the sign-off power run's
instances at its typical corner, without the SRAMs.

.. list-table:: Release 1.1 and the grade
   :header-rows: 1

   * - Figure
     - 1.1 at 889 ps
     - 1.1 timed at 800 ps
     - Grade, trial 1
     - Grade, trial 3
   * - Lane datapath, worst setup
     - +25.7 ps
     - -63.3 ps
     - +22.0 ps (whole design)
     - +23.7 ps
   * - Combine loop, worst setup
     - +75.6 ps
     - -13.4 ps
     - not classed
     - +67.3 ps
   * - Output FIFO and egress, worst setup
     - +53.3 ps
     - -35.7 ps
     - not classed
     - +64.5 ps
   * - Ingress and configuration, worst setup
     - +111.8 ps
     - +22.8 ps
     - not classed
     - +64.5 ps
   * - Stream inputs / outputs, worst setup
     - +204.0 / +256.8 ps
     - +115.0 / +167.8 ps
     - not classed
     - +84.2 / +164.6 ps
   * - Hold, FF, every mode
     - +3.8 ps
     - not timed
     - +5.4 ps
     - +2.8 ps
   * - SLVT share
     - 0.0%
     - 0.0%
     - 2.7%
     - 2.9%
   * - Leakage, typical corner
     - 0.043 mW
     - 0.043 mW
     - not summed
     - 0.057 mW (0.015 mW of it SLVT)
   * - Virus power
     - 56.9 mW
     - not run
     - 61.9 mW
     - 61.0 mW
   * - IR drop, VDD / VSS
     - 2.31% (VSS worst)
     - not run
     - 2.60% / 2.27%
     - 1.96% / 2.16%
   * - Utilization
     - 64.7%
     - 64.7%
     - 65.2%
     - 64.2%
   * - Mean insertion delay, SS / FF
     - 246.9 / 144.2 ps
     - 246.9 / 144.2 ps
     - 244.3 / 142.8 ps
     - 243.6 / 142.0 ps

.. list-table:: Area ledger, layout cells without taps and SRAMs
   :header-rows: 1

   * - Step
     - Cells
     - Change
   * - Release 1.1's layout
     - 9,058 um2
     -
   * - Grade trial 1 (synthesis at 800 ps, 1.0's cells)
     - 9,147 um2
     - +89 um2, 65.2% of the core
   * - Hold repair with the HB cells (trial 2)
     - 9,005 um2
     - -142 um2, 64.4% of the core
   * - The denser M5 grid (trial 3)
     - 8,961 um2
     - -44 um2, 64.2%; hold cells 416.9 um2 in 6,816 cells against 568 um2
       in trial 1
   * - Vt swaps of the repair (2.9% SLVT)
     - 0 um2
     - same footprints

The combine loop's worst path on trial 3 was +69.3 ps after placement with
ideal clocks and the placement estimate, and +67.3 ps at sign-off. On the
same placement the open timer's estimate read the variance multipliers
65.9 ps short, where the layout tool's own estimate read +14.6 ps; the cause
of that gap was not traced. No violation was left after routing, so no closure
ECO stage was run on the grade's database.

The whole sign-off then ran on trial 3 with ``--record`` (not a release run),
which wrote the grade's rows of runs/signoff.csv::

    PASS  coverage     3 of 3 items passed, 798 s
    PASS  gatesim      24 of 24 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 1084 s
    figures: ... synth_cells=45238 ... cell_area_um2=8961.2 wire_length_um=2.895e+05 power_mw=60.951 period_ns=0.8 setup_slack_ns=0.023712 hold_slack_ns=0.002766 ...
    SIGNOFF PASS guillemot_dfu_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's views, written from trial 3, first gave no port path to
``s_axis_tready`` and ``m_axis_tvalid``, whose port buffers the repair had
made SLVT HB cells, because the view script read no SLVT library; it reads
them now. The proof of the grade's hand-off netlist then stopped at seven
gate clones whose enables the repair had rebuilt into other gates. The fold
now evaluates both enable cones over every value of their leaves, and the
proof passed in 15 s with 259 clones folded onto 28 gates.
