007: first layout of the revised RTL on the lattice clock tree
==============================================================

The RTL with the output slice, ``scan_en`` as gate test enable and the
forced-open gate control (commit d15aa1a), the new south pin order (commit
8cfe8fa) and the lattice clock tree (commit bf7f4cb) went through the flow to
a routed GDS at 8 threads in about 14 minutes, and a whole ``signoff run``
judged it in 16 minutes at 8 threads.

Clock tree plan
---------------

.. list-table:: Plan of the clock tree step
   :header-rows: 1

   * - Item
     - Value
   * - Register clock pins
     - 12,661 in 30 domains (28 gates, the free core clock, ``tck``)
   * - Lattice
     - 499 sites, 5.4 um apart in x and y (100 sites, 20 rows)
   * - Sinks per driver
     - at most 48 behind a buffer, 36 behind a gate clone
   * - Leaves
     - 366, with 8 to 48 registers, 34.6 on average
   * - Upper levels
     - 32 branches of up to 12 leaves, 4 quadrants, 1 root
   * - Sites used
     - 404 by the tree, 8 by the SRAM clock buffers
   * - Leaf to its registers' centre
     - 3.6 um on average, 20.0 um worst

At the clock tree the register clock arrivals spanned 257.6 to 289.7 ps at SS
(estimate) and the SRAM clock pins arrived 21.5 to 41.6 ps ahead of the mean.
The window check found at most four clock cells in any 10 x 10 um window after
the tree, global routing and the final stage (13 in run 005).

Sign-off
--------

::

    FAIL  slack        63 of 64 items passed
            fail pending/hold/shift/*: nothing fails under the pending row
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 61.15 ps (at most 60),
            u_egress.u_fifo.g_entry[5].entry_value[176]$_DFFE_PP_/CLK; 31 of 12661 pins over
    FAIL  record       10 of 18 items passed
    SIGNOFF FAIL guillemot_dfu (not signed off): 26 passed; failed: slack, clocks, record

.. list-table:: Run 005 and run 007
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - setup slack, SS (every mode)
     - +4.7 ps
     - +26.3 ps
   * - hold slack, FF (every mode)
     - +7.2 ps func, -61.0 ps shift
     - +6.5 ps
   * - clock skew / port skew / clock slew
     - 24.2 / 13.2 / 40.4 ps
     - 28.9 / 15.4 / 61.2 ps
   * - worst clock-buffer window (own check)
     - 13
     - 4
   * - placed cells / utilization
     - 57,610 / 63.9%
     - 54,778 / 63.0%
   * - power on the virus / IR drop
     - 45.2 mW / 2.18%
     - 55.4 mW / 2.31% (16.1 mV)

The worst setup path is now inside the variance multiplier of lane 1; the
stream inputs no longer carry hold padding. Power rose by 10.2 mW because the
virus now holds every gate open (sequential power 23.4 mW).

Cause and fix
-------------

The clock slew miss is one leaf: the strongest narrow ICG (ICGx5) drove 36
FIFO registers spread over 22 x 17 um, about 38 fF with its wire, and reached
61.15 ps at TT. The tree step now also splits a gated leaf whose estimated
load (clock pins plus a Steiner estimate of the wire) passes 34 fF, and after
the balance passes it upsizes any leaf whose slew passes 70 ps at SS. The
pending row for shift hold covers nothing any more and is taken out. The record
figures moved with the RTL and are recorded again by the release run.

The hand-off netlist failed equivalence in this run (no answer after 860 s,
13,026 registers without a partner): the checker pairs no register that sits
behind a copy of its clock gate, which the tree step makes, and its option for
cloned gates did not help in either the free or the paired register mode. The
copy that it reads now has each clone folded onto its gate, after a check that
the clone's enable and test enable trace back to its gate's through buffers and
inverter pairs and its clock to ``clk``; the same netlist then proved
equivalent in 15 s, and a clone given another enable is refused.
