010: release run
================

``make signoff`` ran on a clean checkout of commit 1e310fa with an empty build
folder, at the default 8 threads: synthesis, the flow to the routed GDS, the
views, ``signoff run signoff/guillemot_dfu.toml --release``, the IR map, the
bump currents, the own checks and ``make check_views``. It took 24
minutes. The final DEF is byte for byte the one of run 009, whose figures the
record of commit 1e310fa holds.

::

    PASS  lock         2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    ...
    SIGNOFF PASS guillemot_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    scan_shift: PASS 16 of 16 chains shift 96 bits through 12604 flops (lengths 787 to 788)
    reset_x: PASS 0 of 1177 samples with an unknown control output (7 beats in, 6 out)
    clock_skew: PASS core clock skew slow 64.0 ps, fast 39.3 ps (limit 80 ps)
    clock window: PASS
    vt_share: PASS SLVT 0.0% of 56792 cells (limit 32%)
    utilization: PASS utilization 51.9% at RTL freeze (target 52 +- 1), 64.5% in the layout (limit 65)
    check_floorplan: PASS
    clock_slew: PASS not applicable

.. list-table:: Run 005 and the release run
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 010
   * - setup slack, SS, every mode
     - +4.7 ps
     - +25.7 ps
   * - hold slack, FF, every mode (func / shift)
     - +7.2 / -61.0 ps
     - +4.1 / +4.1 ps
   * - clock skew / port skew / clock slew (TT)
     - 24.2 / 13.2 / 40.4 ps
     - 33.8 / 15.8 / 49.3 ps
   * - clock skew with the SRAM clock pins (own check, SS / FF)
     - 43.7 / 32.5 ps
     - 64.0 / 39.3 ps
   * - worst clock-buffer window (own check)
     - 13
     - 4
   * - clock cells
     - 455
     - 359
   * - placed cells / utilization
     - 57,610 / 63.9%
     - 56,792 / 64.5%
   * - power on the virus / IR drop
     - 45.2 mW / 2.18% (15.3 mV)
     - 56.8 mW / 2.31% (16.2 mV, VSS)
   * - latency / cycles per beat
     - 18 / 1.0
     - 19 / 1.0
   * - coverage, lines and branches / mutants, all and control
     - 99.7%, 99.7% / 29 of 30, 18 of 20
     - 99.7%, 99.7% / 29 of 30, 18 of 20

Stream ports
------------

The stream inputs no longer carry hold padding. Timed by the layout tool in
mode func on the slow corner's parasitics of the sign-off of run 009, whose
layout is the same:

.. list-table:: Worst setup from the stream inputs, SS
   :header-rows: 1

   * - From
     - Run 005
     - Run 010
   * - ``s_axis_tdata``
     - +4.7 ps (``s_axis_tdata[19]``)
     - +247.7 ps
   * - ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast``
     - not recorded
     - +279.1, +267.9 ps
   * - ``m_axis_tready``
     - +12.7 ps (FIFO count)
     - +211.1 ps (output gate enable)

``m_axis_tready`` now reaches 8 endpoints: ``m_axis_tvalid``, ``skid_full``
and the enables of the output gate and its five clones (about 230 before).
Hold in mode shift, with the stream ports at the mean clock arrival, is
+17.7 ps at SS and +4.1 ps at FF.

Memory test on the final netlist
--------------------------------

The gate-level runs of sign-off ran ``test=bist`` on the final netlist from
three random starts and from all ones. Each passed; from the first start:

::

    dfu_tb: memory test: MBIST_STATUS busy 0 done 1 aborted 0 passed 1 fail mask 00000000
    dfu_tb: stuck bit in bank (1, 2): busy 0 done 1 aborted 0 passed 0 fail mask 01000000 after 4 polls,
      cycle 4549, tready checked low from 2673.8 to 3333.8 ns
    dfu_tb: stuck bit in bank (1, 2): MBIST_STATUS busy 0 done 1 aborted 0 passed 0 fail mask 01000000

Bumps
-----

::

    Net  Straps joined (x in um, at y)      Current (mA)  At 1.25 times (mA)
    VDD  23.96, 29.16, 34.36 at 34.00         20.87         26.09
    VDD  101.96, 107.16, 112.36 at 34.00      21.39         26.73
    VDD  60.36, 65.56, 70.76 at 74.00         20.58         25.72
    VDD  143.56, 148.76, 153.96 at 74.00      18.31         22.89
    VDD  all bumps                            81.15        101.43
    VSS  62.96, 68.16, 73.36 at 34.00         16.03         20.04
    VSS  140.96, 146.16, 151.36 at 34.00      16.27         20.34
    VSS  21.36, 26.56, 31.76 at 74.00         23.72         29.65
    VSS  99.36, 104.56, 109.76 at 74.00       25.12         31.40
    VSS  all bumps                            81.15        101.43

The 81.15 mA per rail at 0.7 V is the 56.8 mW of the virus. The worst drop,
16.2 mV on VSS, lies in the south band; the IR map is in the README.

Survivors
---------

Three mutants of the draw survive, inside the bars. They are of the classes
that runs/003 judged equivalent by reasoning (with a SAT proof for the first);
no new proof was run here.

- 8: ``rtl/dfu_variance.sv`` line 164, bit 4 of ``q_low_8`` stuck at 1 in
  the sum of the variance product of lane 3. Bits 6 to 0 of that sum are the
  low partial product's own, as for survivor default 7 of runs/003.
- 95: ``rtl/dfu_accumulate.sv`` line 66, the accumulate gate enable of lane 0
  stuck open. Its extra loads are read only under valid bits set on the same
  edge either way, as for default 93 of runs/003. Status bit 36 reads the
  enable, but it could show the mutant only in a window in which every other
  gate is open on every cycle, which takes the gates_open control, and that
  holds this gate open too.
- 96: ``rtl/dfu_ingress.sv`` line 253, the reset of ``lane_valid`` lost. The
  stale bit is dropped at the second reset edge, so it could show only with
  ``rst_n`` low for one cycle, and the minimum is four (default 94 of
  runs/003).

Views
-----

``make views`` wrote the GDS, the LEF abstract (M8 and M9 supply as pins,
obstructions on M1 to M7), Liberty models at SS, TT and FF, both netlists,
SPEF per corner, the SDC of each mode and the scan chain file. ``make
check_views`` then passed:

::

    read back: abstract pins: 463 signal, 2 supply; DEF pins 465
    read back: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP
    read back: model pins 463, timing arcs 899
    read back: slow PASS (and typical, fast)
    port timing: PASS within 5.0 ps or 2.0% (each corner)
    port timing: FAIL m_axis_tdata[0] late from clk: model 421.23 ps, block 350.70 ps (the scaled model)
    check_views: the scaled arc was caught
    fold_gates: 256 gate clones folded onto 28 gates
    equiv_views: a clone with another enable was refused

The equivalence proof of the folded hand-off netlist against the RTL passed
between those two lines; its own log line is quoted in the tools' Log
excerpts, Equivalence.

.. list-table:: Clock pin and insertion delay, from the views
   :header-rows: 1

   * - Corner
     - Mean insertion, ideal edge at ``clk``
     - ``clk`` load
   * - SS
     - 207.2 ps
     - 14.7 fF
   * - TT
     - 157.0 ps
     - 14.9 fF
   * - FF
     - 129.5 ps
     - 15.2 fF
