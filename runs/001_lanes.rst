001: choosing LANES at the first synthesis
==========================================

The requirements accept 2 to 4 lanes once trial synthesis gives the area, and
the plan expects about 47,000 placed cells. Both legal values were synthesized
at 889 ps on the slow corner with LVT and RVT cells, from the RTL at commit
67d0a22.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - 2
     - 29,216
     - 8,091
     - 6,675
     - +3
   * - 4
     - 43,798
     - 12,176
     - 9,079
     - 0

Placement adds buffers, scan muxes, taps and repair cells, typically 5 to 15
percent here, so ``LANES`` = 2 would place near 32,000 cells and ``LANES`` = 4
near 48,000. Only 4 comes near the plan, so it became the default (commit
67d0a22). The worst path at both sizes lay inside the lane's variance unit.
Run 002 placed 49,950 cells including taps at ``LANES`` = 4, which confirms
the choice.

At 4 lanes the block takes one beat every cycle, so the throughput limit of
2.0 cycles per beat is met with margin (the bench measures 1.0), and the
output FIFO holds 20 beats.
