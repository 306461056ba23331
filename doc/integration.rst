Integration notes
=================

Guillemot-DFU (``guillemot_dfu``) is a hard block that fuses the subframes of
an iToF burst into one phasor per pixel and modulation frequency. It sits
beside the fabric port that feeds it, takes one AXI4-Stream beat of four
pixels every two cycles and returns fused pixels and status on a second
stream. It is built flat in ASAP7 for 1.125 GHz at SS, with eight
``fakeregfile_128x64`` SRAMs inside and the package bumps landing on its own
M9. The planned outline is about 150 x 94 um with the long edge south, and it
is fixed at RTL freeze. Measured figures (outline, area, timing, power, IR
drop, SLVT share, scan chain lengths) change with each layout and are not
repeated here, so see the README table for them. That table also gives the
delivered ``LANES`` value, on which the throughput and the output FIFO depth
depend.

The port behaviour is specified in Guillemot-DFU interface, and the design
and its budgets in Guillemot-DFU specification.

Delivered views
---------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the routed block. The kit's SRAM is an abstract with no layout, so the
       eight ``fakeregfile_128x64`` cells are empty and must be replaced by
       the memory's own layout.
   * - LEF
     - outline, pins, routing obstructions on M1 to M9
   * - Liberty
     - a timing model for each sign-off corner (SS 0.63 V 100 C for setup,
       FF 0.77 V 0 C for hold)
   * - Netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one for each mode (func, shift, bist), as used at sign-off
   * - Power virus
     - the testbench run test=virus (under 50,000 cycles, every lane busy,
       vote tolerance open, every clock gate open, full-scale samples of
       alternating sign) and its activity on the final netlist
   * - IR map
     - static drop of VDD and VSS under the virus activity, with the list of
       the worst instances

Figures that rest on the SRAM's typical-only view (its clock-to-output, the
early SRAM clock and the hold margin into the SRAMs) are estimates.

Ports and pin edges
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Pins
     - Count
   * - South
     - every stream pin (``s_axis_*`` and ``m_axis_*``) on M5, in the order
       of Guillemot-DFU specification, South pins
     - 422
   * - West
     - ``clk`` (at the middle of the edge), ``rst_n``, ``tck``, ``tms``,
       ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 41
   * - North, east
     - none
     - 0

The block uses M1 to M7 for signals and fills M8 and M9 with its power
straps, so no chip wire can cross it.

The block was timed with the following at its pins. If your drivers or loads
differ, time the block again with yours.

.. list-table::
   :header-rows: 1

   * - Pins
     - Driver
     - Load
   * - Stream pins
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``tms``, ``tdi``, ``tdo``
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - Clock, reset and test pins
     - BUFx4_ASAP7_75t_R
     - 10 fF

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock on ``clk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
   * - func
     - ``core_clk``, 889 ps
     - 20 ns
     - 0
     - 0
   * - shift
     - ``shift_clk``, 10 ns
     - 20 ns
     - 1
     - 1
   * - bist
     - ``core_clk``, 889 ps
     - 20 ns
     - 0
     - 0

The core clock must be balanced with the fabric that abuts the south edge.
The stream budgets (355 ps input delay, 400 ps output delay) count from the
mean clock arrival at the block's port registers, so you balance the chip tree
to make that arrival equal to the fabric's. The block's insertion delay from
``clk`` to its port registers is in the Liberty model and in the README table.

``tck`` is asynchronous to ``clk``. Every crossing between the two is
synchronized inside the block, and no port path runs from one clock to the
other, so you can declare them as asynchronous groups at the chip level.

``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` with 10 ns of
input delay. ``tdo`` is launched on the falling edge of ``tck``, and the
chip-level TAP must retime it on the next falling edge. Its 10 ns output
delay is referenced to that falling edge.

In shift the tester drives and strobes the scan pins and the stream pins at
40% of the 10 ns period, at the pin.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - What you must provide
   * - ``rst_n``
     - 4 cycles of ``clk``
     - ``clk`` running during reset, because both edges of ``rst_n`` are
       synchronized inside. ``s_axis_tready`` rises after the init sweep,
       about 128 cycles after release.
   * - ``trst_n``
     - 5 ns
     - ``tms`` high at the release, or ``tck`` stopped across it, because the
       release is not synchronized. ``tck`` may be stopped during reset.

Each reset acts alone. ``rst_n`` resets the core and the streams and leaves
the TAP as it is. ``trst_n`` resets the TAP and has no effect on the core or
the streams. You may apply both together, in any order. With ``test_mode``
high, ``rst_n`` acts without the synchronizer.

Test
----

Scan
~~~~

The block has 16 scan chains of mux-D flip-flops, from ``scan_in[15:0]`` to
``scan_out[15:0]``, shifted at 100 MHz on ``clk``. Hold ``test_mode`` high in
shift and capture to open every clock gate and to bypass the reset
synchronizer, and drive ``scan_en`` high to shift. The TAP, the reset
synchronizer and the first stage of each synchronizer are not on the chains.
The chain lengths are in the README table.

Memory test
~~~~~~~~~~~

The memory test runs March C- at speed on all eight SRAMs and is controlled
through the block's TAP (4-bit instruction register, IDCODE 0x1DF00001). The
instructions and the status register are given in Guillemot-DFU interface,
Memory test and TAP. A test runs as follows:

1. Load MBIST_RUN and write 1 to its data register.
2. The core finishes the open tile, then holds ``s_axis_tready`` low until the
   test ends. Keep the source sending up to the tile's ``tlast`` and keep the
   sink ready, or the test does not start.
3. Read MBIST_STATUS until busy is clear and done is set. Use the fail mask
   from a read that agrees with the next one.
4. Write 0 to MBIST_RUN. A new test needs a new rising edge of the request.

Fused beats already in the output FIFO are kept. The test leaves every entry
zero. The testbench run test=bist runs the test on the final netlist.

Power
-----

The package bumps land on the block's M9 at a 40 um pitch, with VDD and VSS
alternating in both directions. The block assumes a grid of 4 x 2 bumps
centered on its outline, four of each net, and these are its only feed points.
Place the block so that the chip's bump array falls on those positions, or run
the IR analysis again with the real ones.

The block's IR drop is signed off at 2.4% of VDD per rail at the virus power,
which is 3% at 1.25 times that power, measured from the bumps. Drops add
across levels, so whatever the package and the chip lose before the bumps
comes on top. Your chip budget must therefore hold the block's 3% as part of
its own limit. The virus power is estimated at about 50 mW, of which the
eight SRAMs count 16 mW. The measured figure is in the README table.

Open items
----------

* South pin order (Design review, S4). The stream pins must follow the
  order of the neighboring fabric port, which is already hardened. Its
  abstract was not available, so the block uses the order of Guillemot-DFU
  specification, South pins. Once the neighbor's order is known, it changes
  in one table of the pin script, and the reach of ``m_axis_tready`` is
  budgeted again if the sideband moves from the center.
* SRAM layout. The GDS holds empty SRAM cells, and the SRAM timing rests on a
  typical-only view.
