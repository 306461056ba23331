004: first whole sign-off run on a routed GDS
=============================================

The first routed and filled layout (flow of commit 636fa2a with the clock
tree, routing and fill steps under development, RTL of commit 8af054b) was
saved at 15:38 and judged by a whole ``signoff run`` at 6 threads, which took
21 minutes. All three modes were timed at SS, TT and FF with extracted
parasitics.

::

    FAIL  slack        60 of 63 items passed, 451 s
            fail hold/shift/SS: -0.17864 ns (at least 0), s_axis_tuser[5] to
            u_ingress.in_user[5]$_DFF_P_/D; 477 of 25086 endpoints miss
    PASS  lvs / drc / routing / grid / macros / placement
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  clocks       24 of 24 items passed
    ERROR record       runs/signoff.csv has no row for guillemot_dfu
    SIGNOFF FAIL guillemot_dfu (not signed off): 27 passed; failed: slack, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func and bist, SS
     - +25.8 ps
   * - hold slack, func and bist, FF
     - +6.6 ps
   * - hold slack, shift, SS
     - -178.6 ps
   * - clock skew / port skew / clock slew
     - 30.7 ps / 11.0 ps / 44.4 ps
   * - placed cells / utilization
     - 56,327 / 63.2%
   * - power on the virus
     - 43.5 mW (16.1 mW SRAM, 4.1 mW clock)
   * - static IR drop
     - 2.03% (14.2 mV), limit 2.4%
   * - router violations / DRC
     - 0 / 0

The only timing miss is hold in mode shift on the stream inputs. The limits
time those pins in shift at the clock pin with no minimum delay (the
tester's timing), so data may change as the clock edge reaches the pin, and
the registers see that edge about 180 ps later through the tree. The flow's
SDC checked hold only at the mean clock arrival, as the functional budget
does, so it never repaired these paths. The fix (commit b768d02) gives the
flow a virtual clock without latency that checks the stream inputs' hold at
the pin. A second minimum delay on ``core_clk`` would have replaced the
reference pin of the 355 ps setup budget, which a small timing test showed.

The record check fails until a run is written with ``--record``. The own
clock-buffer window check failed on this layout with 55 clock cells in one
10 x 10 um window over the output FIFO, where twenty entry gates and their
trees overlapped. Commits d5ab00b (four FIFO gates of five entries) and
the earlier shadow-table change address it; the next layout shows the result.
