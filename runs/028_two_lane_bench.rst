028: Testbench, coverage and mutants at two lanes
=================================================

Revision 3's testbench was run on the derivative's RTL (revision 3 with
``LANES`` = 2) through sign-off's bench, coverage and mutant checks, first
unchanged and then with each change of ``2lane/bench.patch`` (commit
8e6f4da). The runs used copies of the sources and a scratch copy of the
configuration, so that the layout of runs/027 went on from the same RTL.

Unchanged testbench
-------------------

Nine of the twelve runs passed, each reading 2.00 cycles per beat. Three
failed, as design review D1 foresaw for two of them::

    BENCH FAIL: carry: E3: watchdog: no finish after 40000 clk cycles
    BENCH FAIL: status: watchdog: no finish after 60000 clk cycles
    BENCH FAIL: resets: s_axis_tready 0 and m_axis_tvalid 1 after clk edge 1 of rst_n low; both must stay high before edge 3

With the status watchdog raised, the status run went on to fail T4, T3 and
the ``reserved_credit`` case in turn::

    T4: case reserved_credit beat 0 taken at edge 69944, beat 1 at edge 69946; s_axis_tready fell
    T3: case reserved did not put a reserved beat on the edge before, after and between requests
    case reserved_credit: output beat 0 of 198 differs: got type 1 freq 0 group 0 tlast 0, expected type 1 freq 0 group 0 tlast 0

The T4 and T3 checks expect beats on consecutive edges. The
``reserved_credit`` case had been played after the reserved case without a
reset; at two lanes its first status packet leaves before the trigger and
reports the counts of the case before. The resets run expected
``s_axis_tready`` to stay high across the reset edges, where at two lanes it
is low in every second cycle. None of these is an RTL fault: the ports
behave as Guillemot-DFU interface allows at two lanes.

Patched testbench
-----------------

.. list-table:: Runs of the derivative's design file on the RTL
   :header-rows: 1

   * - Run
     - Cycles
     - Result
   * - subframe_major, pixel_major, backpressure (seed 7)
     - 4,744, 4,334, 10,640
     - pass
   * - config, vote, capture
     - 1,948, 1,923, 3,260
     - pass
   * - status (watchdog 75,000)
     - 71,710
     - pass
   * - resets, bist, tap
     - 38,946, 20,879, 15,854
     - pass
   * - virus
     - 43,253
     - pass, 2.00 cycles per beat
   * - carry (watchdog 70,000)
     - 65,923
     - pass

The twelve runs take about 2.0 s of simulation on one core; sign-off's whole
bench check, build included, took 32 to 36 s against its 40 s budget. The
patched testbench also passes all twelve runs of release 1.4 at four lanes.

Coverage and mutants
--------------------

Coverage at two lanes is 99.7% of lines (701 of 703) and 99.7% of branches
(316 of 317). Only the memory test's default state, which no encoding
reaches, is missed. The lane's position select and the second position pair
at egress are reached. The first mutant draw at two lanes left mutant 104
(``dec_pixel`` inverted as the load condition of ``u_ingress.lane_tolerance``)
alive, because no case votes on the first beat of a tile. A check in
test=config that leaves a pixel entry open across a swap that cuts the vote
tolerance to 0 now kills it::

    BENCH FAIL: config: R1/R2: open entry across a swap: status reads 2 rejects and tolerance 0, expected 4 and 0

After that, 30 of 30 mutants are killed, and 16 of 20 in control logic.
Four survive, each without an effect at the ports that a test could find:

* 93, the accumulate data clock gate's enable stuck at 1, which costs only
  power;
* 94, ``saturated_toggle[4]`` stuck at 0, which needs 2^20 saturated
  subframes;
* 95, ``lane_valid`` without its reset, which the next stage's reset covers
  for any legal reset length;
* 96, ``lane_slot`` loaded in every cycle, whose every use is qualified by
  the valid bit.

Mutants 93, 94 and 95 survive at four lanes too (runs/025).

Ready watch
-----------

.. list-table:: Ready watch at two lanes (``scripts/ready_watch.py --lanes 2``)
   :header-rows: 1

   * - Copy
     - Result
   * - unchanged
     - pass: 2,065 transfers, 0 extra low cycles, longest burst 128 beats
   * - 11 FIFO entries
     - pass, as the two entries of margin say
   * - 10 entries, or credits 4 cycles late
     - pass
   * - 9 entries
     - caught: 112 extra low cycles, 2.05 cycles per beat
   * - credits 5 cycles late
     - caught: 40 extra low cycles

The four-lane watch gives the same output as before on release 1.4.

Unit tests
----------

The model's 150 tests pass, and ``gen_cases.py --check`` passes on the
derivative's copy. The lane's unit tests (12) run at ``LANES`` = 2 with both
simulators, and the control unit's (3) at two lanes with ``test_mode`` low;
the memory test's 17 have no lane parameter.
