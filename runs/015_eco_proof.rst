015: proof of the revision 2 hand-off netlist
=============================================

The project's own proof of the release 1.1 hand-off netlist against the
patched RTL, with the tree's gate clones folded (``make eco_check_views``),
gave no answer in runs/012 and runs/013. Run 015 found the cause in the
netlist, not in the proof. Seven bits of the low halves of the status counts
take their synchronous reset from the third stage of the reset synchronizer,
ahead of the test-mode bypass, instead of from the core reset that the bypass
drives. The two nets carry the same value while ``test_mode`` is low, so the
netlist differs from the RTL only with ``test_mode`` high. The proof keeps
``test_mode`` free, as it does for 1.0, and its search found neither a
relation between the registers nor a trace that reaches a port.

The inputs were the hand-off netlist, the patched RTL and the stages of both
syntheses from the release 1.1 build of run 013, copied to a work folder
outside the repository. Every proof ran on four threads with a wall budget of
at most 1,800 s.

Cause
-----

``flow/eco_patch.py`` finds the routed net that carries each net of the
patched synthesis by simulating both netlists on random register states, with
``scan_en`` and ``test_mode`` held low. In the patched synthesis, the reset
term of seven count bits reads a buffered copy of the core reset, the output
of ``u_reset_sync.u_rst_bypass``. In the routed 1.0 netlist, a net
with the same simulated values is ``_014161_``, the synchronizer's third stage
at the bypass's B2 input, because the bypass passes that stage through while
``test_mode`` is low. The script connected the seven copied AOI211 cells to
``_014161_``, and the ECO's repair later put the buffer ``load_slew11614``
between them.

.. list-table:: Count bits with the unbypassed reset
   :header-rows: 1

   * - Count
     - Bits
     - Copied cells
   * - ``u_egress.rejected_count``
     - 7, 11, 14
     - ``eco_cell_122``, ``eco_cell_103``, ``eco_cell_109``
   * - ``u_egress.saturated_count``
     - 6, 9, 11, 14
     - ``eco_cell_148``, ``eco_cell_153``, ``eco_cell_131``, ``eco_cell_136``

With ``test_mode`` high these bits are cleared while the synchronizer's third
stage is set, which follows ``rst_n`` three clock edges late, while the rest
of the core follows ``rst_n`` at once (Guillemot-DFU specification, Resets).
With ``test_mode`` held at either level, every reset clears these bits too,
at most three edges late, and the 128-cycle init sweep that follows a reset
hides that from the ports. The status packet shows the difference when
``test_mode`` rises within three clock edges of a short reset pulse: the rest
of the core is then never reset, while these bits are cleared.

A short testbench, now ``tests/test_mode_reset``, showed this at the ports. It
resets the block in functional use, sets the saturation threshold to 0, sends
20 pixel beats with every tap at 4095 (80 gated subframes) and reads status.
It then holds ``rst_n`` low for two clock edges, raises ``test_mode`` as
``rst_n`` rises, and reads status again. The gate simulations use the kit's
cell models and the SRAM model, as the own checks do.

.. list-table:: Gated count in the status packet
   :header-rows: 1

   * - Design
     - Before the pulse
     - After the pulse
   * - patched RTL
     - 80
     - 80
   * - released hand-off netlist
     - 80
     - 16
   * - hand-off netlist with the seven pins mended
     - 80
     - 80

Bit 6 of the gated count is one of the seven, and 80 less 64 is 16.

Sign-off's equiv and rtl checks passed on this netlist because they hold
``scan_en`` and ``test_mode`` low (the ``[[inserted]]`` entry of
``signoff/guillemot_dfu_eco.toml``). The chain of runs/012, from the ECO
netlist through the synthesized patched netlist to the patched RTL, therefore
holds in functional use only.

A copy of the patch script that holds only ``scan_en`` low gave the same patch
from the release inputs but for these seven pins, which move to ``net2477``
(the bypass output through two inverters), and for one IDCODE capture term,
which reuses an existing net instead of a new AND2 cell (625 new cells instead
of 626).

Attempts
--------

The failing setup is the one of runs/012: the registers are matched by the
proof rather than by name, the RTL may start in whatever state matches the
netlist's, ``scan_en`` is held low, and the stages of the patched synthesis
guide the search. Four setups had been tried there without an answer. Each
attempt below changed one thing, for the cause given. The two control runs,
C1 and C2, test the cause of attempt 3 on release 1.0, whose own proof passes
in 14 s.

.. list-table::
   :header-rows: 1
   :widths: 4 22 24 5 8 37

   * - No.
     - Setup
     - Cause tested
     - Exit
     - Time
     - Result
   * - 1
     - both designs from reset, ``rst_n`` and ``trst_n`` low for eight ticks
     - the netlist may power up in a state that the RTL lacks
     - 2
     - 1,792 s
     - no answer, the budget ran out. With two clocks the tick count took no
       clock edge, so only the TAP's asynchronous reset acted.
   * - 2
     - as 1, with each tick a round of both clocks
     - as 1, with the core's synchronous reset applied
     - 2
     - 1,795 s
     - no answer, the budget ran out, and no difference was found after the
       reset
   * - 3
     - stages of a synthesis of the patched RTL that builds its operators as
       1.0's synthesis did (116 of 120)
     - the hand-off keeps 1.0's adders and multipliers, which the patched
       synthesis built anew
     - 2
     - 786 s
     - no answer and no relation between the registers, as in runs/012
   * - C1
     - 1.0 hand-off and 1.0 RTL, stages of another random draw of the 1.0
       synthesis
     - as 3
     - 0
     - 17 s
     - proved, so stages of a different draw do not stop the proof
   * - C2
     - 1.0 hand-off with its 81,153 numbered nets renamed
     - the stages are matched to the netlist by net names
     - 0
     - 14 s
     - proved, so names play no part
   * - 4
     - hand-off netlist against the synthesized patched netlist, registers
       paired by name, ``test_mode`` free
     - the proof stops at its last step, from the synthesized netlist to the
       hand-off, so compare these two directly
     - 1
     - 5 s
     - the next states of the seven bits above differ, with
       ``load_slew11614`` and the synchronizer's third stage as suspects
   * - 5
     - the failing setup with ``test_mode`` also held low
     - the seven differences need ``test_mode`` high
     - 0
     - 16 s
     - proved, for ``test_mode`` low only
   * - 6
     - the failing setup, unchanged, on a copy of the hand-off netlist with the
       seven pins moved to ``_014162_``, the bypass output
     - these pins are the whole difference
     - 0
     - 15 s
     - proved, with 256 gate clones folded onto 28 gates

Fix
---

Attempt 5, with ``test_mode`` held low, was not taken as the check, since it
would hide the difference. The proof needs no other setup: the mended copy
passes with the check as it stands. ``flow/eco_patch.py`` now holds only
``scan_en`` low when it matches nets, and the ECO stage was run again on the
1.0 database (commit given in runs/README.rst). The seven pins now take the
bypassed reset, and the IDCODE capture term reuses an existing net::

    eco patch: 99 pins reconnected, 625 new logic cells, 32 new registers, 869 routed nets reused
    eco: 784 cells added, 439 removed, 27 resized and 18 moved against the released layout
    eco: 1877 nets to route again

The ECO stage's count of added cells takes only cells of the LEF class CORE
(and antenna cells), before routing and fill. Sign-off's frozen check counts
every instance of the final DEF that the 1.0 DEF lacks, fill and taps aside,
which adds the two tie cells (class CORE TIEHIGH) that the patch placed
(``eco_cell_480`` and ``u_egress.g_high[0].u_saturated_flip_11609``): 786
added against the stage's 784. The removed, resized and moved counts agree.

The project's proof of the new hand-off netlist against the patched RTL, with
``test_mode`` free and the clones folded, then passed in 17 s, and ``make
eco_check_views`` ended with exit 0. The hand-off netlist of run 013 differs
from the RTL as described above, so release 1.1's views from that run must be
replaced by those of the corrected ECO.

The testbench of the pulse is now ``tests/test_mode_reset`` (``make
eco_test_mode_reset``). It fills both counts to 0x7fff and checks them
before and after the pulse, so all seven bits are set when it comes. It passes
on the patched RTL (1.0 s) and on the rebuilt ECO netlist (5.5 s), and fails
on the netlist of run 013 and on a copy of the rebuilt netlist with the seven
pins moved back (``make eco_test_mode_reset_fault``), with 0x377f and 0x35bf
read after the pulse.

Not done here: a proof that gives the trace against the RTL itself. The paired
comparison finds the difference against the synthesized patched netlist,
which ``make equiv_synth`` proves against the patched RTL, and the simulation
shows it at the ports.
