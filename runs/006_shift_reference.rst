006: stream ports in shift against the mean clock arrival
=========================================================

The revised limits count the stream ports in mode shift from the mean clock
arrival, as in func, with 4 fF on the stream outputs; only the scan ports stay
at the clock pin. The shift branch of the port constraints was changed to
match (commit 9ff9c5b), and ``signoff run --only slack`` judged the unchanged
layout of run 005 with the new constraints and the new locked limits, in
7 minutes at 4 threads.

::

    FAIL  slack        63 of 64 items passed, 420 s
            fail pending/hold/shift/*: nothing fails under the pending row
            guillemot_dfu:slack:hold/shift/*: remove the row
    figures: period_ns=0.889 setup_slack_ns=0.004699 hold_slack_ns=0.007156

The only failure is the pending row itself, which no longer covers a miss.

.. list-table:: Same layout, limits before and after
   :header-rows: 1

   * - Figure
     - Run 005 (pin reference)
     - Run 006 (mean arrival)
   * - hold slack, shift, SS
     - -61.0 ps (143 endpoints)
     - +19.7 ps
   * - hold slack, shift, FF
     - -53.4 ps
     - +7.2 ps
   * - setup slack, func, SS (worst: ``s_axis_tdata[19]`` into the input
       register)
     - +4.7 ps
     - +4.7 ps

The setup figure cannot move on the same layout: it comes from the hold
padding that the virtual clock of commit b768d02 made the flow put on the
stream inputs. That virtual clock is taken out of the layout constraints in
the same commit, so the next layout (run 007) no longer pads those inputs, and
its input setup is recorded there.
