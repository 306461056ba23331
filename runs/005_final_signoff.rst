005: sign-off of the layout at RTL freeze
=========================================

The frozen RTL (commit d5ab00b, with one clock gate for the shadow table and
one for every five output FIFO entries) went through the flow of commit
9192438 to a routed, filled GDS and its views, and a whole ``signoff run
--record`` judged it in 24 minutes at 6 threads. The own checks ran on the
same layout.

::

    FAIL  slack        60 of 63 items passed
            fail hold/shift/SS: -0.060978 ns (at least 0), m_axis_tready to
            u_egress.u_fifo.m_axis_tdata[132]$_DFFE_PP_/D; 143 of 25070 endpoints miss
    PASS  lvs, drc, routing, grid, macros, placement, electrical, clocks, sdc
    PASS  power, ir, gatesim, rtl, equiv, crossings, bench, coverage, mutants
    SIGNOFF FAIL guillemot_dfu (not signed off): 27 passed; failed: slack

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - setup slack, func, SS
     - +25.8 ps
     - +4.7 ps
   * - hold slack, func, FF
     - +6.6 ps
     - +7.2 ps
   * - hold slack, shift, SS
     - -178.6 ps (477 endpoints)
     - -61.0 ps (143 endpoints)
   * - clock skew / port skew / clock slew
     - 30.7 / 11.0 / 44.4 ps
     - 24.2 / 13.2 / 40.4 ps
   * - placed cells / utilization
     - 56,327 / 63.2%
     - 57,610 / 63.9%
   * - power on the virus / IR drop
     - 43.5 mW / 2.03%
     - 45.2 mW / 2.18% (15.3 mV)
   * - worst clock-buffer window (own check)
     - 55
     - 13

The virtual clock of commit b768d02 let the flow repair the stream data
inputs, which fixed 334 of the shift hold misses. The padding costs the data
inputs' functional setup, and the worst setup path is now
``s_axis_tdata[19]`` into the input register at +4.7 ps. What is left runs
from ``m_axis_tready``: its buffer tree reaches the output register and
FIFO count between about 200 and 430 ps, so the early enables miss hold in
shift while the late ones have only 12.7 ps of functional setup, and the
hold repair stops. A balanced tree for that one net, or a
shorter count update, is the next step. A clock gate opened by the advance
signal on the output register's wide data was also tried, since its enable
would be one short path to pad. It makes the stream change while
``m_axis_tready`` is low whenever ``test_mode`` opens the gate, and the
bench's test-mode reset segment caught that (run resets failed), so it was
dropped. The miss is listed in the pending file.

The IR map (``doc/images/ir_map.png``) puts the worst drop, 15.3 mV on VSS
and 15.1 mV on VDD, in the south band of port registers, the part of the die
farthest from the bumps at y = 34 um, and over the SRAMs at the north edge.

The own checks passed on this layout, except the clock-buffer windows:
the 16 scan chains shift 96 bits intact, no control output is unknown after
reset, core clock skew is 43.7 ps at SS and 32.5 ps at FF with the SRAM
clock pins, SLVT is 0% of 57,610 cells, and the pins keep their sides and
order. The window check finds 13 clock cells where four are allowed. One
gate for the shadow table and one for every five FIFO entries brought the
worst window from 55 to 13, and the tree builder's cluster settings cut the
clock cells from 1,465 to 455, but registers behind different gates sit
mixed, so the leaf clusters stay small and overlap. It stays open after
three attempts.

Not run: a flat timing check across a hierarchy, since the block is flat;
the clock-path slew check, since no SDC limits clock-path slew; metal fill,
since the kit's platform has no fill rules.
