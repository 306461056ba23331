014: proofs of the three mutation survivors of 1.0
==================================================

Release 1.0 left three mutants alive inside the bars (run 010): survivor 8, a
low bit of lane 3's variance product sum stuck at one; survivor 95, the data
gate enable of lane 0's accumulate stage stuck open; and survivor 96, the lost
reset of ``lane_valid`` in ingress. Runs/003 had judged each equivalent by
reasoning. ``make -j4 formal_mutants`` now proves each by sequential
equivalence of the RTL against a mutated copy, on ``rtl/`` of release 1.0,
and shows a fault on the same line found. The levels, assumptions and the
argument that carries survivor 96 from its unit to the block are in the
formal proofs' README (Mutation survivors). The run took about four minutes.

::

    formal_survivor8: PASS equivalent, expected equivalent
    formal_survivor8_fault: PASS different, expected different
    formal_survivor95: PASS equivalent, expected equivalent
    formal_survivor95_fault: PASS different, expected different
    formal_survivor96: PASS equivalent, expected equivalent
    formal_survivor96_fault: PASS different, expected different
    formal_survivor96_short_reset: PASS different, expected different

.. list-table::
   :header-rows: 1

   * - Survivor
     - Result
     - Level and assumptions
   * - 8
     - equivalent
     - ``dfu_variance`` from any common state, clocks freely gated
   * - 95
     - equivalent
     - whole block with the memory test, TAP and register files cut at their
       pins, from reset, ``rst_n`` low for at least four cycles
   * - 96
     - equivalent
     - reset synchronizer, ingress, sideband and lane 0 from any common
       power-up state, ``rst_n`` low for at least four cycles, the lane's
       multipliers as free products that agree on equal operands

With a reset of one cycle, shorter than the specification allows, survivor 96
differs: a stale ``lane_valid`` opens lane 0's back gate in cycle 10. The
four-cycle minimum reset is what makes it harmless.

Not proved: survivor 96 on the whole block (undecided after about 20 minutes;
the step from lane 0 to the block is the README's written argument), and
survivor 95 from an arbitrary power-up state, where the cut register files
cannot model the init sweep that follows reset.

The same three mutants survive in the revision 2 draw (as survivors 8, 96 and
97), where these proofs apply unchanged, since revision 2 does not touch
their modules.
