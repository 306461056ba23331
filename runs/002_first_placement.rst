002: first placement at LANES = 4
=================================

The whole design went through synthesis, floorplan, scan swap, global
placement, scan stitching and detailed placement with the flow of commit
636fa2a on the RTL of commit 8af054b, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Synthesized cells
     - 46,037 (12,235 registers), 6,919 um2 of cells and 2,202 um2 of SRAM
   * - Core
     - 169.452 x 103.68 um (1.63:1), 51.9% of the synthesized area
   * - Placed utilization
     - 59.5% after scan, buffering and repair
   * - Scan
     - 12,178 flops swapped, 16 chains of 761 to 762
   * - Setup at SS
     - WNS 0, worst slack +5.84 ps, minimum period 883.2 ps
   * - Hold at FF
     - -9.7 ps, ``scan_in[4]`` to a scan input, ideal clocks
   * - Trial global route
     - no overflow, 19.4% usage, worst spot 73%

The worst setup paths end in the lanes' weighted-Q products
(``g_lane[3].u_lane.u_variance.weighted_q[15]``, +5.8 ps). The combine stage
through the SRAM data has +64.9 ps, an estimate because the SRAM has only a
typical view. ``m_axis_tready`` to the output FIFO's count has +94.7 ps.
The congestion map shows no hot spot.

The early sign-off run on this placement then failed ``sdc`` and
``constrained`` on ``scan_in``: once the chains are stitched, ``scan_in``
reaches the first flop of each chain, but the limits give it no budget
outside shift. The constraints now bound it like ``scan_out`` and list it as
a static input. The hold miss on ``scan_in[4]`` is left to hold repair after
the clock tree.
