008: clock slew met, IR drop over its limit
===========================================

The tree step of commit 486d059 (gated leaves on ICGx8DC, leaf loads capped,
cells centred on their lattice points) went through the flow again from the
floorplan, and a whole ``signoff run`` judged the routed GDS in 15 minutes at
8 threads.

.. list-table:: Plan of the clock tree step
   :header-rows: 1

   * - Item
     - Run 007
     - Run 008
   * - Lattice sites (checked for the widest clock cell)
     - 499 (ICGx5)
     - 480 (ICGx8DC)
   * - Leaves / branches / quadrants
     - 366 / 32 / 4
     - 319 / 28 / 4
   * - Sinks per leaf, buffer and gate
     - 48 and 36
     - 48 and 44, and an estimated 50 fF
   * - Clock cells, SRAM buffers included
     - 412
     - 361
   * - Worst leaf slew at SS (estimate)
     - not bounded
     - 69.6 ps
   * - Register clock arrivals at SS (estimate)
     - 257.6 to 289.7 ps
     - 247.0 to 280.7 ps

::

    PASS  clocks       24 of 24 items passed
    FAIL  slack        63 of 64 items passed
            fail pending/hold/shift/*: nothing fails under the pending row
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.4997 % (at most 2.4), 17.5 mV at _074024_ (94.338, 4.86)
    SIGNOFF FAIL guillemot_dfu (not signed off): 26 passed; failed: ir, slack, record

.. list-table:: Run 007 and run 008
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - setup slack, SS / hold slack, FF
     - +26.3 / +6.5 ps
     - +36.0 / +5.8 ps
   * - clock skew / port skew / clock slew (TT)
     - 28.9 / 15.4 / 61.2 ps
     - 31.5 / 15.8 / 47.8 ps
   * - placed cells / utilization
     - 54,778 / 63.0%
     - 56,731 / 64.5%
   * - power on the virus (clock, sequential)
     - 55.4 mW (6.8, 23.4)
     - 56.9 mW (8.1, 23.1)
   * - IR drop, worst rail
     - 2.31% (16.1 mV)
     - 2.50% (17.5 mV), VSS

Cause and fix
-------------

The IR map of this run has its worst drop along the south band, under the
stream pins, where the plan thinned the straps for signal tracks: every other
M5 strap pair stopped at the top of the 12 um band, so the 18 nm M2 rails there
ran 10.8 um between via stacks instead of 5.4 um. The stronger leaves added
1.2 mW of clock power, which took VSS past its limit. The grid keeps every M5
strap through the band from the next run on; only every other M6 pair inside
the band is still removed. The virus is unchanged.
