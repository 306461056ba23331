003: mutation survivors and coverage
====================================

The first mutants run on the bench of commit f4c0a9b passed its bars (27 of
30 over all modules, 17 of 20 in control logic) with 99.4% of lines and
91.6% of branches covered, and left six survivors. Each got a better test
where an input sequence can show it, and a written reason where none can.
The design and the draw were not changed. Figures below are from
``signoff run --only bench,coverage,mutants`` on commit 9ddaccc.

.. list-table::
   :header-rows: 1

   * - Draw
     - Lines / branches
     - All modules (bar 85%)
     - Control (bar 70%)
     - Survivors left
   * - default
     - 99.69% / 99.66%
     - 29 of 30
     - 18 of 20
     - 7, 93, 94
   * - seed 1
     - 99.69% / 99.66%
     - 29 of 30
     - 20 of 20
     - 27
   * - seed 2
     - 99.69% / 99.66%
     - 30 of 30
     - 16 of 20
     - 103, 107, 108, 109
   * - seed 3
     - 99.69% / 99.66%
     - 27 of 30
     - 17 of 20
     - 5, 21, 23, 95, 97, 107

Caught by new tests: the reset bypass held on (exact reset and release
edges), an extra read in element 0 of March C- (a test over banks that still
hold data), the lane valid bits left set by reset (reset during saturated
traffic, seen in the gated count), a FIFO entry written without a push (a sink
that takes one beat in forty), the saturating counters (a case that runs them
to 0xFFFF), TAP pause states, and a memory test requested while the sink
holds every credit inside a tile.

Equivalent, by reasoning (no proof was run beyond the one noted):

- default 7, a low bit of the low partial product of Q x w stuck at one. The
  high partial product enters shifted by 7, so bits 6 to 0 of the sum are the
  low product's own and no carry starts there. A SAT proof of bits 0 to 6
  stuck at either value agrees, and bit 7 gives a counterexample.
- default 93 and seed 1 27, a clock-gate enable stuck open. Every register it
  loads in addition is read only under a valid bit that was set on the same
  edge either way, so it costs power only.
- default 94, an ingress lane valid bit not reset. The stale bit is dropped at
  the second reset edge, so it could show only with ``rst_n`` low for one
  cycle, and the minimum is four.
- seed 2 103 and 107, HOLD with busy low behaves as IDLE; seed 2 108 and
  seed 3 97, extra March writes that rewrite the expected word; seed 3 21, one
  address bit inverted on every access of one lane; seed 3 23, a result valid
  bit whose flags stay gated; seed 3 95, extra reads nobody uses; seed 3 107,
  a fail mask that the TAP masks until done.

Seed 2 109 and seed 3 5 change ``m_axis_tuser`` or ``m_axis_tlast`` only while
``m_axis_tvalid`` is low. The interface leaves those values free, so no test
checks them, and they stay survivors.
