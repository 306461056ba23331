Guillemot-DFU specification
===========================

Guillemot-DFU is the burst HDR depth-fusion block of a phone depth processor.
A fetch engine replays each iToF burst from DRAM one 32 x 16 pixel tile at a
time, as AXI4-Stream beats of four pixels. For every pixel and subframe the
block forms the I/Q phasor from four 12-bit phase samples, estimates the noise
variance, weights the phasor by integration time over variance and adds it
into a 64-bit entry per pixel and modulation frequency. The entries are held
in eight 128 x 64 two-port SRAMs. A subframe whose phase sector strays too far
from the reference is rejected and counted. On the last subframe of a
frequency the entry is normalized to 16-bit mantissas with a shared exponent
and an 8-bit confidence, sent out and cleared. The block is one flat level,
``guillemot_dfu``, built in ASAP7 for 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C).

Everything that can be seen at the ports (stream formats, configuration
registers, arithmetic, status packet, TAP instructions and reset behaviour) is
specified in Guillemot-DFU interface, which is binding. This page gives the
design behind it and the physical plan, and derives the main sizes and
margins. The targets come from Guillemot-DFU requirements, Targets.
Findings of the plan's review are cited by their IDs (R1 to R14 and S1 to
S4), which are listed in Design review.

Data flow and pipeline
----------------------

An input beat is registered at the south edge, decoded and split over the
lanes. Each lane runs the phasor front end, variance weighting, accumulate and
vote, and finalize for its pixel positions. Egress collects the finalized
pixels of a beat into one output beat, queues it in the output FIFO and
passes it through the output slice. The pipeline never stalls. Every
multiplier wider than 8 x 8 is split over two stages.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 30 55 15

   * - Unit
     - Work
     - Cycles
   * - Ingress and configuration parser
     - input register, beat decode, table lookup, lane split
     - 2
   * - Phasor front end
     - I, Q, tap sum, saturation gate, phase sector
     - 1
   * - Variance weighting
     - variance, reciprocal, weight, weighted I and Q
     - 8
   * - Accumulate and vote
     - SRAM read, forwarding, sector vote, three 19-bit adds, write back
     - 2
   * - Finalize
     - shared exponent, 16-bit mantissas, confidence
     - 2
   * - Egress
     - beat assembly, output FIFO and its head register, output slice
     - 3
   * - Second position pair (``LANES`` = 2)
     - the lane's second position enters one cycle after the first
     - 1
   * - Total
     - last-subframe beat in to fused beat out
     - 19

The requirement is 22 cycles, which leaves 3 cycles of margin. A lane token
takes 13 cycles from the lane input register to the lane output register
(phasor, variance weighting, accumulate and finalize).

At one beat every two cycles, a 1.2 megapixel burst of eight subframes is
2.4 million beats, 4.8 million cycles or 4.3 ms at 889 ps.

Lanes
-----

The parameter ``LANES`` sets the number of pixel lanes, 2 or 4. The eight
SRAMs and the ports stay the same, and throughput scales with the lanes. The
plan started at 2. At the first synthesis ``LANES`` = 2 gave 29,216 cells and
``LANES`` = 4 gave 43,798 (run 001 in the run table), and only 4 comes near
the planned 47,000 placed cells, so 4 is the default and the design that is
signed off. At 4 the block takes one beat every cycle. Egress then adds a
collect register in place of the second position pair, so the latency is
19 cycles at both.

.. list-table:: Lane configurations
   :header-rows: 1

   * - ``LANES``
     - Positions per lane
     - Banks per lane
     - Input rate
     - Output FIFO
   * - 2
     - 2 (lane l takes positions 2l and 2l+1 on consecutive cycles)
     - 4
     - one beat every two cycles
     - 12 beats
   * - 4
     - 1 (lane l takes position l)
     - 2
     - one beat every cycle
     - 20 beats

At ``LANES`` = 2, ``s_axis_tready`` is low in the cycle after each transfer.
Two lanes are planned. Four are accepted if trial synthesis shows that their
area fits, and the outline is fixed at RTL freeze for the chosen value.

Accumulator memories
--------------------

Bank (F, p) holds frequency F of pixel position p, and entry g of the tile
(the pixel group) is stored at address g. The instance of bank (F, p) is
``u_bank_f<F>_p<P>``, a ``fakeregfile_128x64`` with one read and one write
port on the core clock. A lane owns the banks of its own positions, so lanes
never share a bank. The entry layout and the update rules are given in
Guillemot-DFU interface, Accumulator entry.

Read-modify-write and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update takes two cycles from read to result, and the same entry can be
updated every second cycle when one pixel group's subframes arrive on
consecutive beats. The table follows update A of one entry and the next
update B of the same entry at ``LANES`` = 2.

.. list-table:: Read-modify-write of one entry at ``LANES`` = 2
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Update A
     - Update B
   * - k
     - read address launched
     -
   * - k+1
     - SRAM samples the address, read data valid about 305 ps later
       (estimate)
     -
   * - k+2
     - result register loads the combined entry
     - read address launched
   * - k+3
     - SRAM samples the write of A
     - SRAM samples the address on the same edge as the write of A, so it
       returns the old entry
   * - k+4
     -
     - result register loads, using the word written at k+3 instead of the
       read data

To cover B, each lane keeps a copy of the word that the SRAM writes on each
edge, with its bank and address. The combine stage compares bank and address
and takes that copy in place of the read data when they match.

At ``LANES`` = 4 the same entry can recur on consecutive cycles. An update
read at k+1 is combined while A is in the result register, so the combine
stage also forwards from the result register. The result register is newer
than the written word and takes priority. At ``LANES`` = 2 the result register
always holds the other position of the lane when B is combined, so only the
written word can match.

The combine stage holds the SRAM read, the forward mux, the sector compare
and the 19-bit adds in one cycle. Its budget is derived under Timing budgets.

Gating and vote order
~~~~~~~~~~~~~~~~~~~~~

A saturated subframe adds nothing, does not vote and only sets the saturated
flag. The first unsaturated subframe of a frequency sets the reference sector
and the valid flag. A long integration of a bright pixel is normally
saturated, so a gated subframe must never set the reference (R3).
Saturation is a tap strictly above the threshold, so the power virus can
drive full-scale samples of 4095 with the threshold at 4095 without any of
them being gated (S1).

Init sweep
~~~~~~~~~~

After ``rst_n`` is released, the memory test controller writes zero to all
1,024 entries, 128 addresses in eight banks at once, in 128 cycles.
``s_axis_tready`` stays low until the sweep ends.

Flow control and the output FIFO
--------------------------------

Only last-subframe pixel beats and status requests make output. Ingress
admits them against credits, one for each FIFO entry, and counts every such
beat already in flight. A credit is taken one cycle before the beat's
transfer and returns when the beat leaves the FIFO for its head register. With
the sink ready that is 20 cycles: the beat reaches the head register 18 cycles
after its transfer, and the credit update takes one more. To run at full rate
with the sink ready, the FIFO must hold every output beat admitted in that
time.

.. list-table:: Output FIFO depth
   :header-rows: 1

   * - ``LANES``
     - Output beats admitted per cycle at most
     - Admitted in 20 cycles
     - FIFO depth
   * - 2
     - 0.5
     - 10
     - 12
   * - 4
     - 1
     - 20
     - 20

A status packet is stored as one FIFO entry, since its two beats carry 152
meaningful bits, and a holding register sends its second beat after the
first. A status request therefore takes one credit like a fused beat. Ingress
reserves one credit for each beat it accepts, before the beat's type is known,
and gives it back at decode when the beat makes no output. An entry holds 203 bits (192 data bits, the 10 meaningful ``tuser`` bits and
``tlast``), so the FIFO is about 2,400 flip-flops at ``LANES`` = 2 and about
4,100 at ``LANES`` = 4. With 16 credits, an earlier plan gave only 0.89 beats
a cycle at ``LANES`` = 4 (R10).

The credits count FIFO entries only. The FIFO pops only into a free head
register, and the head register hands a beat on only while the skid register
is empty, so the head register and the two registers of the output slice hold
up to three beats that need no credit. The slice's extra cycle of latency lies
after the head register, outside the credit loop, so the depths above stand.
With the sink stalled the block holds the FIFO depth plus three beats (23 at
``LANES`` = 4).

Output slice
~~~~~~~~~~~~

The FIFO's head register is followed by an output slice of two registers of
the same width (``tdata``, ``tuser`` and ``tlast``): the output register, which
drives the ports, and a skid register. Each has a clock gate of its own and no
load-enable multiplexer on its data flip-flops::

    advance            = !m_axis_tvalid || m_axis_tready
    output gate enable = advance        loads skid if skid_full, else head
    skid gate enable   = !skid_full     samples head every cycle it is empty
    m_axis_tvalid next = advance ? (skid_full || head_valid) : 1
    skid_full next     = skid_full ? !advance : (head_valid && !advance)
    head register      loads while !head_valid || !skid_full

``m_axis_tready`` reaches only ``m_axis_tvalid``, ``skid_full`` and the enable
of the output gate. The head register sees the registered ``skid_full`` as its
ready, and the FIFO read and credit paths see no port at all. The slice still
uses ``m_axis_tready`` in the cycle it arrives, so a taken beat is never sent
twice (R4). With ``m_axis_tready`` high the slice passes a beat every cycle,
and when backpressure ends it sends the skid register's beat and then the head
register's without a gap.

The head register may also load while it is empty and the skid register is
full. It would otherwise stay empty behind a full skid register, and the
output would lose a cycle when backpressure ends.

Configuration
-------------

Configuration beats write a shadow copy of the 16-entry subframe table and of
the global registers. The pixel beats read the active copy. The shadow
replaces the active copy when the first pixel beat of a tile is accepted, if
the shadow was written since the last swap, and that beat already reads the
new values (R1). A swap at the end of a tile instead would leave tile 0 after
reset on the reset table, and no entry of it would ever be finalized.

Every field that a later stage uses is read at ingress and travels with the
beat: gain, offset, integration weight, frequency, first and last flags, vote
tolerance and saturation threshold (R2). A swap therefore never changes a
beat that is already inside. If the tolerance were read at the vote stage
instead, about six beats of one tile would vote with the next tile's
tolerance at ``LANES`` = 2.

Memory test and TAP
-------------------

The memory test runs March C- at speed on the core clock over all eight banks
in parallel, each read through the read port and each write through the
write port. You start it and read its result through the TAP instructions
MBIST_RUN and MBIST_STATUS (Guillemot-DFU interface, Memory test and TAP).

A tile is one packet that holds every subframe, so the banks are only
consistent between packets. On a request the core therefore drains the stream
before it takes the banks (S2):

1. Ingress keeps accepting beats until it accepts a pixel beat with
   ``tlast``, or stops at once if no tile is open.
2. Ingress holds ``s_axis_tready`` low.
3. The controller waits until no accepted beat still has to reach a bank.
4. March C- runs. It leaves every entry zero, and the banks return to the
   stream.

Fused beats already in the output FIFO are not affected and leave as the
sink takes them.

The test starts only on a rising edge of the synchronized request. In reset
the previous value of the request keeps a one and takes the request's zero, so
a request that the TAP holds through a ``rst_n`` pulse does not restart the
test (R6), and one that rises while ``rst_n`` is low starts it after the init
sweep. A ``rst_n`` pulse during the test stops it and clears busy, done and
the fail mask, and the init sweep then clears the banks. The aborted mark is
set when the pulse comes while the request is still high, and it clears when
the next test starts or whenever the request is low. ``trst_n`` at power-up
lowers the request, so the mark has a known value from then on.

The TAP follows IEEE 1149.1, so ``tdo`` changes on the falling edge of
``tck``, and Update-IR and Update-DR load the instruction and the request on
the falling edge too.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
     - Domain
   * - ``core_clk``
     - ``clk``
     - 889 ps
     - func, bist
     - every register but the TAP
   * - ``shift_clk``
     - ``clk``
     - 10 ns
     - shift
     - every scan flip-flop
   * - ``tck``
     - ``tck``
     - 20 ns
     - every mode
     - TAP controller and its data registers

``core_clk`` and ``tck`` are asynchronous.

Core reset
~~~~~~~~~~

``rst_n`` enters a synchronizer of three flip-flops on ``clk`` without an
asynchronous clear, so both its assertion and its release are synchronous.
No ASAP7 scan flip-flop has an asynchronous reset, and core registers have a
synchronous reset or none. Stage 2 asserts after the second ``clk`` edge at which ``rst_n`` is low,
and ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third edge. Stage
3 resets the rest of the core from the fourth edge. The test-mode bypass is
built from kit AND-OR cells, so that case analysis on ``test_mode`` cuts
``rst_n`` from the core in functional mode. No port therefore accepts or offers a transfer while the logic behind
it is in reset (S3). This replaces the asynchronous clear of those two
registers that the first review chose for R7, which was untimed against the
fabric's clock.

The minimum length is 4 cycles of ``clk``, and ``clk`` must run during reset.
The first stage can lose one edge to metastability, so a 4-cycle pulse still
holds stages 2 and 3 for at least three cycles. A register with a synchronous
reset needs only one edge of it, since the pipeline never stalls and has no
handshake to drain. A register behind a clock gate either has no reset or has
its gate enabled while reset is asserted.

``rst_n`` alone clears the pipeline, the output FIFO, both configuration copies
and the counters, stops a memory test and marks it aborted if the request is
still high, then starts the init sweep. It leaves the TAP and its request untouched. With ``test_mode``
high the synchronizer is bypassed.

TAP reset
~~~~~~~~~

``trst_n`` clears the TAP asynchronously, which puts it in Test-Logic-Reset
with IDCODE selected and the test request low. Its minimum length is 5 ns.
That is far above the minimum pulse width of the asynchronous clear and the
spread of the ``trst_n`` net over the TAP, which are a few hundred picoseconds
at most.

``trst_n`` is released without a synchronizer (R5). The TAP must answer from
the first ``tck`` edge after release, and ``tck`` may be stopped while
``trst_n`` is low, so a synchronizer on ``tck`` would lose those edges or
never clear. The release is safe in any ``tck`` cycle because
Test-Logic-Reset stays in Test-Logic-Reset with TMS high.

``trst_n`` alone has no effect on the core or the streams. A memory test that
has started runs to its end and leaves the banks cleared, because the core
reacts only to a rising edge of the request.

Both resets may be applied together, in any order.

Clock-domain crossings
----------------------

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Direction
     - Structure
   * - test request
     - TAP to core
     - two-flop synchronizer, then a rising-edge detect whose previous value
       holds a one and takes a zero in reset
   * - busy, done, aborted
     - core to TAP
     - one two-flop synchronizer each
   * - passed, fail mask
     - core to TAP
     - data held stable, used only while the synchronized done is high
   * - ``rst_n``
     - port to core
     - three-flop reset synchronizer
   * - ``trst_n``
     - port to TAP
     - asynchronous clear, released without a synchronizer

The passed bit and the fail mask are qualified by done, so they must not
change while done is high. The core sets them no later than the cycle in
which done rises, and clears them together with done when a test starts or
``rst_n`` is asserted. For up to three ``tck`` cycles after done falls, the TAP
can still see it high while the mask clears. A status read in that window can
show done with a partly cleared mask, so use the mask only from a read that
agrees with the next one.

Every crossing between ``core_clk`` and ``tck`` is bounded by a maximum delay
of one ``core_clk`` period (889 ps) in the constraints, not cut. That places a
request inside one sampling cycle and keeps the qualified status far inside
the two ``tck`` cycles of its qualifier. ``rst_n`` is bounded the same way,
and ``trst_n`` to half a ``tck`` period.

Scan and clock gating
---------------------

Scan uses 16 chains of mux-D flip-flops (``scan_in[15:0]`` to
``scan_out[15:0]``), shifted at 100 MHz on ``shift_clk``. The flip-flops are
swapped for scan flip-flops after the floorplan, and the chains are stitched
by location after global placement, so their wires stay short. The following
stay off the chains:

* the TAP, which has its own clock and reset
* the reset synchronizer
* both stages of every synchronizer

Clock gates are instantiated through one wrapper, ``dfu_clock_gate``, around
the ASAP7 integrated clock gate (``u_icg``). ``scan_en`` drives the cell's test
enable, so every gate is open in scan shift. ``test_mode`` only bypasses the
reset synchronizer. In a capture cycle ``scan_en`` is low and the gates work
as in functional use, so capture tests their enables. In scan shift both
``scan_en`` and ``test_mode`` are high. In func and bist both are low.

The wrapper's enable is the unit's own enable ORed with ``gates_open``, the
control register at configuration address 17, and it passes that enable out
to the open-gate monitor. The table lists the gates at ``LANES`` = 4, 28 in
all.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 28 32 28 12

   * - Gate
     - Registers
     - Enable
     - Forced
   * - ``u_ingress.u_dec_gate``
     - decode register
     - pixel or status beat decoded
     - yes
   * - ``u_ingress.u_lane_gate``
     - lane input register
     - a lane slot loaded
     - yes
   * - ``u_ingress.u_table.u_shadow_gate``
     - shadow table
     - table write or reset
     - yes
   * - ``u_ingress.u_table.u_active_gate``
     - active table and globals
     - swap or reset
     - yes
   * - ``u_lane.u_front_gate`` (each lane)
     - stages 1 to 5
     - a token entering or in stages 1 to 4
     - yes
   * - ``u_lane.u_back_gate`` (each lane)
     - stages 6 to 9
     - a token in stages 5 to 8
     - yes
   * - ``u_accumulate.u_data_gate`` (each lane)
     - stage 10 and 11 data, written-word copy
     - a token in stages 9 to 11
     - yes
   * - ``u_finalize.u_data_gate`` (each lane)
     - stage 12 and 13 data
     - a last-subframe token in stage 11 or 12
     - yes
   * - ``u_egress.g_single.u_collect_gate``
     - collect register
     - fused beat at the lane outputs
     - yes
   * - ``u_egress.g_single.u_assembly_gate``
     - beat assembly register
     - fused beat or status packet
     - yes
   * - ``u_egress.u_fifo.g_group[0..3].u_gate``
     - five FIFO entries each
     - a write to one of the five
     - yes
   * - ``u_egress.u_fifo.u_output_gate``
     - output register
     - ``advance``
     - no
   * - ``u_egress.u_fifo.u_skid_gate``
     - skid register
     - skid register empty
     - no

Forcing a gate open must change no output. The ingress, table, egress and
FIFO registers keep their own load condition inside the gated clock, so they
hold whatever their clock does. The lane, accumulate and finalize registers
are pipeline stages that load on every edge of their gated clock. Each of their
values is used only while the valid bit of its stage is set, and those valid
bits run on the ungated clock. A gate of this kind is always enabled at the
edge that loads a token, so when it is forced open only stages without a token
take new values, and no output changes. The lane unit test and the control
unit test check every output with the gates forced open. The two gates of the
output slice are never forced, because they alone hold the stream under
backpressure. With ``m_axis_tready`` held high they are open in every cycle
anyway.

The open-gate monitor in egress ANDs the enables of all gates each cycle and
keeps a flag that any low enable clears until the next status packet is
assembled (status bit 36). The output gate's enable is rebuilt one cycle late
from ``m_axis_tvalid``, ``skid_full`` and the head register's valid bit, so
the monitor adds no load to ``m_axis_tready``. All other enables are
registered once for the same cycle, so each window is exactly the cycles from
one packet's assembly to the cycle before the next one's.

Physical plan
-------------

Outline
~~~~~~~

.. list-table:: Outline derivation
   :header-rows: 1

   * - Item
     - Basis
     - Area
   * - Standard cells
     - 47,000 cells at about 0.11 um2
     - 5,170 um2
   * - SRAMs
     - 8 x 8.36 x 33.6 um
     - 2,250 um2
   * - Placed area
     -
     - 7,420 um2
   * - Outline
     - placed area at 52% utilization
     - about 14,300 um2

A 1.6:1 rectangle of 14,300 um2 is about 151 x 94.5 um, which the plan rounds
to 150 x 94 um with the long edge south. The outline is fixed at RTL freeze
from the measured area of the chosen ``LANES``.

Floorplan bands
~~~~~~~~~~~~~~~

.. list-table:: Floorplan
   :header-rows: 1
   :widths: 20 15 65

   * - Region
     - Height
     - Contents
   * - South band
     - about 12 um
     - the port registers only, each above its own pins (R8)
   * - Middle band
     - about 48 um
     - the lanes, each above the pins of its positions (phasor, variance,
       reciprocal and weighting multipliers), with finalize, egress and the
       output FIFO at the center
   * - North band
     - 33.6 um
     - eight SRAMs flush with the north edge, one pair per position, with
       that position's accumulate logic, memory test compare and SRAM hold
       buffers in the channel between the pair
   * - West edge
     - full height
     - clock, reset, TAP and test pins, with the TAP and the memory test
       controller beside them

The south band holds 421 port registers of about 0.36 um2 each, some
150 um2 in 1,800 um2. The rest is kept for the wires that fan north from
422 pins. An earlier plan also put
the output FIFO there, which filled the band to about 70% and needed more than
four clock buffers in each 10 x 10 um window (R8).

Outside the south band, about 5,000 um2 of cells go into the middle band
(7,260 um2) and the four channels (4 x 18 x 33.6 um, 2,420 um2), which is the
planned 52%.

South pins
~~~~~~~~~~

Every stream pin is on the south edge, on M5, in the order below from the
west end. Each bus runs from its lowest bit. The order interleaves input and
output pixel by pixel, so that the four pixels lie contiguous from the west
end as on the neighbouring fabric's port, and the sideband follows east of
position 3. The handshake signals therefore reach the centre of the block from
the east end, about 85 um.

.. list-table:: South pin order, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Count
   * - Position 0
     - ``s_axis_tdata[47:0]``, ``m_axis_tdata[47:0]``
     - 96
   * - Position 1
     - ``s_axis_tdata[95:48]``, ``m_axis_tdata[95:48]``
     - 96
   * - Position 2
     - ``s_axis_tdata[143:96]``, ``m_axis_tdata[143:96]``
     - 96
   * - Position 3
     - ``s_axis_tdata[191:144]``, ``m_axis_tdata[191:144]``
     - 96
   * - Sideband
     - ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``
     - 38

The 422 pins over 150 um leave about 0.35 um a pin, seven M5 tracks. The
neighboring fabric port is already hardened, and its order could not be
checked against this one (S4). The order is held in one table of the pin
script so that it can change in one place.

SRAM placement
~~~~~~~~~~~~~~

Each pair holds banks (0, p) and (1, p). The SRAM pins are all on one edge
(M4), so bank (0, p) is mirrored and both banks face the channel between
them. A pair is 2 x 8.36 + 18 = 34.7 um wide, and four pairs take 138.9 um of
the 150 um edge. The remaining 11 um gives the halos of at least 1 um and the
gaps between pairs. Each pair sits above its own position's pins.

Each SRAM origin lies on a multiple of 0.048 um in y, the M4 pitch, so that
its pins are on tracks. The SRAM height (33.6 um) is itself a multiple of
0.048 um, so a flush SRAM is on the grid when the die height is. An origin at
y = 60.4 um put every M4 pin 16 nm off its track (R13). Channel width, halos
and origins are derived from the frozen outline, and the floorplan check in
CI holds them.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. M1 and M2 carry the cell rails, power straps run
on M5 to M7, and M8 and M9 carry power only.

Power grid
~~~~~~~~~~

The package bumps land on M9 at a 40 um pitch, centred on the die, with VDD
and VSS alternating in both directions. The frozen die of 173.772 x 108.0 um
holds a grid of 4 x 2 bumps at x = 26.89, 66.89, 106.89 and 146.89 um and
y = 34.00 and 74.00 um, four of each net, as listed under RTL freeze. The
bumps are the only feed points.

M8 and M9 carry nothing else, so both are filled with interleaved VDD and
VSS straps. On M9 they are 1.6 um wide, with the straps of one net 5.2 um
apart. Each bump joins the three M9
straps of its own net under its landing pad (taken as 16 um square), so the
eight bumps give 24 feed points to sign-off. With each bump feeding only its
own M9 strap at one point, the drop was estimated at about 10% against the
2.4% budget (R9).

Every other M6 strap pair is left out over the south band, where the pin
wires need the tracks. The M5 straps run through the band at their full
pitch: with every other pair stopped at the band as well, the VSS drop there
reached 2.50% in run 008. The SRAMs get a denser M5 grid of their own. An SRAM dissipates
2.0 mW over 281 um2, about 7 W/mm2 and more than twice the block's average.

.. list-table:: Power virus estimate
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - SRAMs
     - 8 x 2.0 mW, counted exactly
     - 16 mW
   * - Flip-flop clock pins
     - estimate
     - about 10 mW
   * - Clock tree and logic
     - estimate
     - 20 to 25 mW
   * - Total
     -
     - about 50 mW

The limit is 3% of VDD per rail at 1.25 times the virus power. Static drop is
linear in current, so that is 2.4% at the virus power, the figure that
sign-off measures. At the typical supply of 0.7 V it is 16.8 mV per rail.

.. list-table:: Estimated power per bump on the frozen die
   :header-rows: 1

   * - Load
     - Power
     - Density
     - Per VDD bump
     - Current per VDD bump at 0.7 V
   * - Virus
     - 50 mW
     - 2.7 W/mm2
     - 12.5 mW
     - 18 mA
   * - 1.25 x virus
     - 62.5 mW
     - 3.3 W/mm2
     - 15.6 mW
     - 22 mA

The per-bump figures assume that the four bumps of a net share the current
equally. The currents measured at each bump are given in Integration notes,
Power.

The SRAM view carries placeholder internal power (about 6 mW of clock energy
on its own), which sign-off would add to the 2.0 mW. Power analysis therefore
reads a run-time copy of the view with its internal power removed. The drop
is checked on the placed design from the first trial netlist on.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the west edge. A trunk with double width and
spacing runs to the center of the die and then to a tap at the center of each
quadrant, and the tree builder adds the leaves from there.

The SRAM clock pins are taken from the tree about 30 ps ahead of the
registers (estimate, from the typical SRAM view). That is inside the 80 ps
skew limit and leaves 50 ps for the registers among themselves. At FF the
offset shrinks to about 17 ps, short of the SRAM's 50 ps hold plus the 8 ps
hold uncertainty. Each channel therefore keeps room for up to five hold
buffers on each SRAM input (R12). That is 2 x 80 inputs x 5 buffers of about
0.07 um2, under 60 um2 of a 600 um2 channel.

No 10 x 10 um window may hold more than four clock buffers, clock gates
included. At 52% utilization a window full of scan flip-flops (0.36 um2) holds
about 140 of them, so leaf clusters of about 40 sinks need at most four
drivers there. The placement run reports the density by region (R8).

As built, the tree differs from this plan (runs 005 and 007). The tree
builder left the branches behind the clock gates 215 ps apart, so the layout
builds its own tree on reserved sites of a 5.4 um lattice: a root at the
center, four quadrant taps, branches, and leaves of at most 48 registers, with
double width and spacing on the trunk. Each SRAM's two clock pins hang on a
buffer of their own. It is fed from the tree net, below the root, whose
measured arrival brings the pins closest to 30 ps ahead of the registers. The
root net is never used, because a branch there loads the stage ahead of every
register, and its routed delay lies furthest from the placement estimate. In
the released layouts the SRAM clock pins arrive 31 to 47 ps ahead of the mean
register arrival at SS (run 036).

Timing budgets
~~~~~~~~~~~~~~

.. list-table:: Timing budgets at SS
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Derivation
     - Left for logic and wire
   * - Register to register
     - 889 ps less 25 ps setup uncertainty and about 35 ps of 5% OCV
     - about 830 ps
   * - Combine stage, SRAM read to result register
     - 830 ps less 305 ps SRAM clock-to-output (estimate) and setup
     - about 500 ps for the forward mux, sector compare and 19-bit add
   * - Stream inputs to input registers
     - 889 ps less 355 ps input delay, uncertainty, setup and OCV
     - about 470 ps
   * - ``m_axis_tready`` to the output slice
     - as for stream inputs
     - about 470 ps to reach ``m_axis_tvalid``, ``skid_full`` and the
       output gate's enable, about 85 um from the east end (R4)
   * - Output registers to stream outputs
     - 889 ps less 400 ps output delay, uncertainty and OCV
     - about 440 ps
   * - ``tms``, ``tdi``
     - 20 ns less 10 ns input delay, against the rising edge of ``tck``
     - 10 ns
   * - ``tdo``
     - launched on the falling edge, retimed outside on the next falling edge,
       less 10 ns output delay
     - 10 ns (R14)

The SRAM view is typical only, and the kit's flip-flops are 1.4 times slower
at SS than at TT, so the plan takes 305 ps (R11). The constraints of every
mode and of the layout give the SRAM's 218 ps clock-to-output a late derate of
1.40, which times it at 305 ps, and an early derate of 0.90. The early SRAM
clock gives the combine stage about 30 ps more. Stream port budgets count from
the mean clock arrival at the registers, because the fabric abuts and shares
the balanced core clock. ``tdo`` against the rising edge would leave no time,
which is why its output delay is referenced to the falling edge.

Vt plan
~~~~~~~

Synthesis maps to LVT and RVT, with LVT first so that flip-flops and clock
buffers are LVT. SLVT is allowed only in timing repair. Its share is counted
after every stage against the limit of 32% of cells, with a working ceiling of
25% so that repair after routing still has room.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. From here on an RTL
change needs a reason from a report, a review or a failing test. The outline
follows from the frozen netlist's synthesized area at 52% utilization and
about 1.6:1.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized area
     - 9,110.9 um2 (44,768 cells, 12,235 registers; SRAMs at their Liberty
       area), synthesis of run 005
   * - Core
     - 169.452 x 103.68 um, 17,568.8 um2, 1.63:1, 51.9% utilization
   * - Die
     - 173.772 x 108.0 um, 18,767.4 um2, with a 2.16 um margin
   * - VDD bumps
     - (26.89, 34.00), (106.89, 34.00), (66.89, 74.00), (146.89, 74.00) um
   * - VSS bumps
     - (66.89, 34.00), (146.89, 34.00), (26.89, 74.00), (106.89, 74.00) um

The bumps sit at a 40 um pitch centred on the die. Each one joins the three
M9 straps of its net under its 16 um pad, and those 24 joins are the feed
points that sign-off uses (the generated bump file beside the sign-off
configuration).

Changes after the first full layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full layout pass (run 005) gave the reasons for four RTL changes.
The outline, the die and the bumps stay as frozen above.

.. list-table:: RTL changes after the first full layout
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - An output slice with a registered ready follows the FIFO, whose old
       output register becomes its head register (Output slice). The latency
       grows from 18 to 19 cycles, and the credits and FIFO depths stay as
       they were.
     - ``m_axis_tready`` arrives 355 ps into the cycle. In run 005 it fanned
       out to about 230 enables of the output register and the FIFO, reached
       between 200 and 430 ps, which left 12.7 ps of setup on the FIFO count
       path and no room to pad the early enables for hold in scan shift. With
       the sideband at the east end of the south edge the pin is also about
       85 um further from the FIFO. It now reaches three endpoints.
   * - Every clock gate takes its test enable from ``scan_en``, and
       ``test_mode`` only bypasses the reset synchronizer (Scan and clock
       gating).
     - With ``test_mode`` on the test enable, every capture cycle ran with all
       gates open, so no capture could test a gate enable (Guillemot-DFU
       architecture, Test). In test mode with ``scan_en`` low the gates now
       work as in functional use, and the output register holds under
       backpressure only through its gate.
   * - Configuration address 17, bit 16, is the control register
       ``gates_open``, which holds every gate open but the two of the output
       slice.
     - The power virus of Guillemot-DFU requirements (Power virus) has every
       clock gate open. Before this change the virus opened only the gates
       that its traffic enabled.
   * - Status bits 35 and 36 report ``gates_open`` and whether every gate
       enable stayed high since the previous status packet.
     - The virus run must fail unless every gate was open in every cycle of
       its window, and the testbench reads only the ports.

Synthesis of the changed RTL, by the same script and constraints as the frozen
netlist, gives the figures below (a synthesis at commit d15aa1a, ahead of the
run table's records). The latest path is in the variance
multipliers in both, which these changes do not touch, so the worst slack
moves only with their mapping. The slice, the monitor and ``gates_open`` meet
the clock with 200 ps or more by the synthesis estimate, and
``m_axis_tready`` reaches ``m_axis_tvalid`` with 372 ps to spare.

.. list-table:: Synthesis before and after the changes
   :header-rows: 1

   * - Figure
     - Frozen
     - Changed
   * - Cells
     - 44,768
     - 46,174
   * - Registers
     - 12,235
     - 12,661
   * - Clock gates
     - 26
     - 28
   * - Area
     - 9,110.9 um2
     - 9,267.5 um2
   * - Utilization of the frozen core (17,568.8 um2)
     - 51.9%
     - 52.7%
   * - Slack by the synthesis estimate of the layout
     - +2 ps
     - +2 ps
   * - Worst slack, ideal clock and fan-out wires
     - -150.1 ps
     - -78.4 ps
   * - Total negative slack, same estimate
     - -8,908 ps
     - -10,132 ps

Revision 2: the status-count ECO
--------------------------------

Revision 2 widens the rejected and gated counts of the status packet from 16
saturating bits to 32 wrapping bits, adds a revision field to the packet and
moves the IDCODE version to 2 (Guillemot-DFU interface, Status and TAP). It is
made as an ECO on the routed database of release 1.0 and released as 1.1.
Release 1.0's RTL and scripts are unchanged, so ``make`` still rebuilds the
1.0 database. The RTL, model and test changes are the patch ``eco/rev2.patch``,
which ``make eco_src`` applies to a copy of the sources in ``build/eco/src``,
together with the case files that the patched model writes (``eco/cases``).

Packet layout
~~~~~~~~~~~~~

The output FIFO stores a status packet as one entry. Beat 0 is taken from
entry bits [103:0] and beat 1 from bits [151:104], and the output slice clears
every other bit of both beats. The high halves are stored at entry bits
[183:152] and leave in beat 0 at the same bit positions, so the slice only
stops clearing those 32 bits of beat 0 and the second beat's register keeps
its 48 bits. The revision field takes beat 1 bits [23:20], which lie in a hole
that beat 1 already carries as zero, so it needs no change in the slice.

Counter structure
~~~~~~~~~~~~~~~~~

The low half adds the step (0 to 4 events) as before, without the saturation.
The high half flips bit i when the carry out of the low half arrives and every
high bit below i is one. The carry is formed as the top 13 low bits all one
and the low three bits plus the step reaching eight, which equals the carry
out of the 16-bit sum for a step of at most four. Two kit AND cells per high
bit join the carry to the per-bit term. A first synthesis let the carry run
through the ripple of the low half's sum and then along a ripple of the high
bits, 800 ps past the clock on a development layout that the run table does
not record, and the timing repair could not recover it. With the kit cells the carry reaches each high bit through one
gate.

The counter is proved for every step of 0 to 4 from any state (Guillemot-DFU
design review, E3), and the bench crosses 65,536 from odd offsets with status
requests around each carry (``+test=carry``).

The ECO stage
~~~~~~~~~~~~~

``make eco`` runs the stage on ``build/flow/results/6_final.odb`` and writes
the revision 2 layout into ``build/eco/flow/results``:

#. The patched RTL is synthesized with the release's script and constraints.
#. ``flow/eco_patch.py`` simulates the routed netlist and the new netlist on
   the same random register states, inputs and macro outputs (biased slices
   find rare states such as a count one step short of its wrap). Only
   ``scan_en`` is held low. ``test_mode`` stays free, because the core reset
   equals the reset synchronizer's last stage only while it is low (runs/015).
   It lists the register data pins whose function changed, and copies the new
   netlist's cone of each one until it meets a routed net of the same function. Cells
   that the RTL instantiates by name are always copied. The result is a
   script of kit cells connected by net name.
#. ``flow/eco.tcl`` applies the script, clocks the new registers, links them
   into the scan chains, removes the released cells left without loads,
   repairs slew and setup on the new paths, legalizes only new and resized
   cells, and routes the touched nets again. The flow's final stage then
   fills, reports and streams the layout.

The query from the clock pins of each count's low half finds no clock gate:
the low halves load every cycle and sit on free leaves (clock_leaf_11 and
clock_leaf_14). Each count's 16 new registers therefore hang on a clone of the
leaf buffer of its low half, driven from the same branch net and standing on a
free site of the clock lattice. No released leaf takes a new load. Each clone
is sized so that its registers see the clock within 2 ps of the low half at
the slow corner. A new register goes into a chain just ahead of a flop of its
own low half, with a BUFx2 on each side of it, because the flops on either
side may sit on other leaves. The clock-cell window check runs after the
clones are placed and again on the final layout, and stops the stage on a
window over four.

Estimate and goals
~~~~~~~~~~~~~~~~~~

The ECO's goals are on the figures that sign-off's frozen check reports
against the 1.0 database. The estimate counts the cells of the patch script
in the development trials of runs/012 and allows for the repair.

.. list-table:: ECO estimate and goals
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (at most)
   * - Cells added
     - 626 logic cells, 32 registers, 2 clock cells, 64 scan delay buffers
       and up to 100 repair buffers: about 820
     - 900
   * - Cells removed
     - the released cones of the 99 changed data pins: about 450
     - 550
   * - Cells resized
     - repair of the released paths that take new loads: up to 50
     - 60
   * - Cells moved
     - released cells on the two clone sites and beside resized cells: up to 30
     - 40
   * - Nets rerouted
     - the nets of the new, removed, resized and moved cells, about 1,900,
       and neighbours that the router moves
     - 3,000

The placement is not kept by the frozen check, because the clone sites and
resized cells move a few released cells. Ports, pins, pin order and outline
are kept.

Speed grade 1.25 GHz
--------------------

Release 1.2 is revision 2 laid out anew with the core clock at 1.25 GHz
(800 ps) at the slow corner, as a drop-in for the 1.125 GHz block in the same
slot. Its function is revision 2 bit for bit, and it keeps the outline
(173.772 x 108.0 um), ports, pin positions and order, bump array and feed
points, SRAMs, scan ports and 16 chains. Every other target is the
specification's, so only the core period changes. The grade builds in
``build/1g25`` from ``1g25/grade.mk``, with its own flow settings
(``flow/1g25/config.mk``), constraints (``constraints/1g25``), design file
(``1g25/design.json``) and sign-off configuration
(``signoff/guillemot_dfu_1g25.toml``). Releases 1.0 and 1.1 keep their files.
Figures of release 1.1 in this section come from run 013, and those of the
grade from run 017, unless they name another run.

Constraints
~~~~~~~~~~~

Each of the grade's mode files sets the core period once, as
``core_clk_period``, and the crossing bounds of one core period (core to TAP,
TAP to core and ``rst_n``) follow it through the shared exceptions. The shift
mode keeps its 10 ns shift clock and its tester reference of 40% of that
period. The stream budgets stay at 355 ps in and 400 ps out from the mean
clock arrival, because the fabric's figures are absolute. The grade's design
file is at 0.8 ns and its bench runs at ``+period_ns=0.8``, so that the
virus's activity matches the signed-off period.

Budget
~~~~~~

.. list-table:: Timing budgets at SS, 800 ps
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Derivation
     - Left for logic and wire
   * - Register to register
     - 800 ps less 25 ps setup uncertainty and about 32 ps of 5% OCV
     - about 743 ps
   * - Combine stage, SRAM read to result register
     - 743 ps less 305 ps SRAM clock-to-output (estimate) and setup
     - about 415 ps for the forward mux, sector compare and 19-bit add
   * - Stream inputs to input registers
     - 800 ps less 355 ps input delay, uncertainty, setup and OCV
     - about 380 ps
   * - Output registers to stream outputs
     - 800 ps less 400 ps output delay, uncertainty and OCV
     - about 355 ps
   * - TAP ports
     - unchanged
     - 10 ns

The combine stage is a one-cycle loop at ``LANES`` = 4, because the same entry
can recur on consecutive cycles and the result register forwards into the next
combine, so no stage can be added inside it (design review, G1). Its repair is
planned ahead: SLVT on its cone, a faster adder where the report shows the
add, and the early SRAM clock that the tree already gives. Elsewhere the
levers are taken in this order: synthesis and repair against 800 ps, a Vt swap
on the critical cones (SLVT shares the LVT and RVT footprints, so it costs no
area), upsizing paid for by downsizing elsewhere, and last the latency's three
spare cycles outside the combine loop. A stage between ingress and the output
FIFO would lengthen the 20-cycle credit loop, so it must bring one more FIFO
entry and credit with it (G3).

Release 1.1 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

The routed 1.1 database of run 013 was timed against the grade's functional
constraints with its sign-off parasitics at SS before the grade's first
layout (runs/016, ``scripts/path_classes.tcl``, the worst path to each of
26,534 endpoints, sorted by class).

.. list-table:: Release 1.1 setup slack by path class at SS (runs/016, layout of run 013)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst at 889 ps
     - Worst at 800 ps
     - Failing at 800 ps
   * - Lane datapath (variance multipliers)
     - 7,885
     - +25.7 ps
     - -63.3 ps
     - 278
   * - Output FIFO and egress (32-bit status counts)
     - 10,705
     - +53.3 ps
     - -35.7 ps
     - 5
   * - Combine loop (SRAM read to result register)
     - 1,219
     - +75.6 ps
     - -13.4 ps
     - 3
   * - Ingress and configuration (credit count)
     - 5,474
     - +111.8 ps
     - +22.8 ps
     - 0
   * - Memory test and TAP
     - 190
     - +161.9 ps
     - +72.9 ps
     - 0
   * - SRAM inputs
     - 614
     - +212.6 ps
     - +123.6 ps
     - 0
   * - Stream inputs
     - 215
     - +204.0 ps
     - +115.0 ps
     - 0
   * - Stream outputs
     - 211
     - +256.8 ps
     - +167.8 ps
     - 0

Every class loses exactly the 89 ps of the period. The variance multipliers
are the hardest paths, ahead of the 32-bit carry of revision 2's status counts
and the combine loop, which misses by far less than the plan's budget feared.
All 286 failing endpoints lie inside register-to-register logic, so the Vt
swap and sizing are expected to close them. The stream ports keep over 100 ps.

IR drop and power estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock and the SRAMs' 2.0 mW each does not. Of
1.1's 56.9 mW virus power, 16 mW are SRAMs, so at 800 ps the rest grows from
about 40.9 to 45.4 mW, about 61.4 mW in all before the SLVT leakage. The drop
of 2.31% of VDD at 1.1's power then becomes about 2.5%, against the limit of
2.4% (3% at 1.25 times the power). The grade therefore needs about 5% less
drop for the same current. 1.1's worst instances are in the channels between
the northern SRAMs and along the north edge, farthest from the bumps at
y = 74 um. The plan adds straps on M5 and M6 there, away from the south pin
field and the lanes' tracks, and recovers power off the critical paths
(downsizing, no SLVT where slack allows).

Area ledger
~~~~~~~~~~~

1.1's layout fills 64.7% of the core (11,367 um2 of cells, taps and SRAMs)
against the 65% limit, about 50 um2 of headroom (G4). The grade's synthesis at
800 ps gives 9,358.1 um2 (45,246 cells, runs/016), 67.1 um2 more than revision
2's synthesis at 889 ps (9,291.0 um2, 45,966 cells), before any layout repair.
The ledger in the grade's run records counts what each repair adds and what
downsizing returns. A Vt swap moves no area. An upsizing is paid for by
downsizing elsewhere, and a FIFO entry (about 74 um2 with its credit) would
need recovered area first. If the rows cannot hold the repaired design, the
cause is found before any change to the floorplan, and the outline does not
grow.

Outcome
~~~~~~~

The grade met 800 ps without an RTL change, so its RTL is revision 2's and
its latency stays at 19 cycles. The repair swapped 2.9% of the cells to SLVT
and closed every class. The worst path is in the lane datapath at +23.7 ps,
and the combine loop keeps +67.3 ps at sign-off (runs/016, trial 3), on a
path that starts at the result register rather than at an SRAM. Its paths
from the SRAM outputs kept +69.3 ps after placement (runs/016).

Two estimates were missed at the first layout (runs/016, trial 1). The hold
repair, not the setup repair, filled the rows: 7,083 hold buffers (568 um2) of
trial 1 took the core to 65.2%. The kit's HB delay cells, freed for hold
repair only, brought it to 64.2%. The drop of trial 1 reached 2.60% on VDD at
61.9 mW, about the estimated 2.5%, but the worst instances were the clock
cells on their lattice and the SRAM clock buffers, where the M2 rails run 5.4
um between M5 vias. M5 straps every 2.7 um outside the south band took it to
1.96% on VDD and 2.16% on VSS at 61.0 mW, and an added strap that would cover
a stream pin's M5 track stops at the band's top. No power recovery was needed.
The mean clock insertion delay stays within 4 ps of 1.1's at SS and FF.

.. list-table:: The grade against its estimates
   :header-rows: 1

   * - Figure
     - Estimate
     - Outcome (run 017)
   * - Worst setup slack at SS
     - 286 endpoints to repair, worst -63.3 ps before repair (runs/016)
     - +23.7 ps
   * - Combine loop at SS
     - about 415 ps for logic, -13.4 ps before repair (runs/016)
     - +67.3 ps (runs/016, trial 3)
   * - Virus power
     - 61 to 63 mW and the SLVT leakage
     - 61.0 mW
   * - IR drop at the virus power
     - about 2.5% on 1.0's grid
     - 2.60% on 1.0's grid (runs/016, trial 1), 1.96% on the grade's
   * - Utilization
     - 64.7% and the repair's growth
     - 64.2%
   * - SLVT share
     - within 32%
     - 2.9%

Recovery and spare cells (release 1.3)
--------------------------------------

Release 1.3 is the 1.25 GHz grade laid out again once its timing was closed,
with less area, less virus power and less standby leakage, and with spare
cells in the base layers so that later fixes can be made in metal alone. It is
the same drop-in as 1.2: revision 2 cycle for cycle, 800 ps at SS, the
outline, ports, pin positions and order, bumps and feed points, scan ports and
16 chains, port budgets, and a mean clock insertion delay within 10 ps of
1.1's at SS and FF. Its RTL is revision 2's with no patch. It builds in
``build/1g25r`` from ``1g25r/release.mk`` with its own flow settings
(``flow/1g25r/config.mk``), reads ``constraints/1g25`` unchanged, and is signed
off with ``signoff/guillemot_dfu_1g25r.toml``. Releases 1.0, 1.1 and 1.2 keep
their files and rebuild byte for byte. Figures of 1.2 in this section come
from run 017 unless they are marked as estimates or name another run.

Where the area and power are
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1.2 (run 017) places 56,161 cells with 8,961.2 um2 of cell area. Hold repair
put in 6,816 of them (416.9 um2), and 5,746 of those sit on scan links. The
chains were stitched by location after global placement, before the clock tree
existed, so neighbours in a chain often hang on different leaves, whose
arrivals spread by up to 67.4 ps at SS and 41.7 ps at FF. Sign-off's power
check gives, per instance on the virus at 800 ps, 25.8 mW in the flip-flops,
12.1 mW in logic, 6.4 mW in clock cells, 0.7 mW in hold cells and 16 mW in the
SRAMs. Leakage at the typical corner is 0.057 mW, of which 0.033 mW is in the
flip-flops, all LVT by the Vt plan, and 0.015 mW in 1,629 SLVT logic cells.
An RVT scan flip-flop leaks about a tenth of an LVT one.

At the clock tree of 1.2, before any repair, 12,076 of the 12,693 registers
had at least 50 ps of setup slack at SS on every timed pin (placement
estimate). These are the candidates for RVT.

Steps
~~~~~

The recovery runs after the clock tree, in this order, and the hold repair
comes last because a lighter load on a QN net speeds the scan link that the
same net drives (design review, P3).

1. Restitch the 16 chains by clock leaf (``flow/1g25r/scan_restitch.tcl``).
   The flip-flops of a leaf are consecutive. The leaves are cut into 16
   bands of about equal flop count, south to north, and each band runs east
   along its lower leaves and back west along its upper ones, as the
   location order did, so the chains still start and end near the west edge
   and the links between leaves stay short. Inside each 10 um column the
   leaves go from the latest fast-corner arrival to the earliest, so a link
   into the next leaf leaves a later clock for an earlier one wherever the
   column allows. The sequence is then cut into chains that differ by one
   flip-flop at most, and the scan enable tree is built again in the new
   order. The tree itself is not touched.
2. Swap to RVT every LVT register whose timed pins all keep 50 ps of setup
   slack at SS (``flow/1g25r/vt_recovery.tcl``). The margin covers the
   longer clock-to-output and setup time of both registers of a path. Setup
   repair follows, and may use SLVT on logic as in 1.2.
3. Recover power with the layout tool's repair, its power corner named
   (``report_power -corner slow``), keeping 40 ps of setup slack by the
   placement estimate. It downsizes and moves logic to a higher Vt off the
   critical paths, SLVT cells included. (On the first layout the tool's
   recovery took itself back, saving no area, so a scripted pass was added
   after that run: logic with 60 ps of slack at its outputs moves one Vt up,
   SLVT to LVT and LVT to RVT, and logic with 250 ps drops one drive
   strength, followed by electrical and setup repair. The margins were set
   from trials on the first layout's database, runs/020.)
4. Repair hold at SS and FF with ``scan_en`` free, as in 1.2.

No path class may fall below +10 ps of setup slack at SS by sign-off's timer
on the routed design, which also covers the SRAM's typical-only view.

Spare islands
~~~~~~~~~~~~~

Each island holds one fixed mix of 13 RVT kit cells (1.691 um2), named
``spare_<island>_<cell>``:

.. list-table:: Spare island mix
   :header-rows: 1

   * - Cells
     - Kit cell
     - Inputs
   * - ``ff0``, ``ff1``
     - SDFHx1
     - D, SI and SE tied low, CLK on the clock tree
   * - ``nand0``, ``aoi0``, ``inv1``
     - NAND2x1, AOI22x1, INVx1
     - tied high
   * - ``nor0``, ``oai0``, ``xor0``, ``inv0``, ``buf0``, ``buf1``
     - NOR2x1, OAI22x1, XOR2x1, INVx1, BUFx2
     - tied low
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - drive the nets ``spare_<island>_hi`` and ``spare_<island>_lo``

Outputs are left open. Thirty-six islands are placed after global placement,
before the clock tree: an 8 x 4 grid over the field below the SRAMs (islands
``r<row>c<column>``, about 21 x 17 um apart) and one at mid-height in the
middle of each SRAM channel (``ch0`` to ``ch3``), away from the SRAM pins and
their hold buffers along the channel's sides (design review, P4). No standard
cell then lies more than about 20 um from an island centre, the corners of the
channels' top rows being the farthest. That is 468 cells and 60.9 um2, about
0.8% of the cells. A fix within 20 um of any point can draw on about three
islands, six flip-flops and some thirty gates.

The spare flip-flops are clocked from the tree, so that sign-off's constraint
check finds every register pin clocked, at about 72 clock pins of load. They
stay out of the scan chains. A trial on a copy of 1.2's routed database
(runs/019) showed sign-off's equivalence check leaving a chained spare
register undecided, while one with SI and SE tied low passed the logic group.
The own scan check is told to expect the spares outside the chains. The gates,
tie cells and tie nets are marked dont_touch as they are built, and the
flip-flops once the tree and the restitch have connected them, so no repair
changes them. They count in the area and power figures.

Estimates and goals
~~~~~~~~~~~~~~~~~~~

.. list-table:: Area ledger against 1.2 (cell area as sign-off counts it)
   :header-rows: 1

   * - Item
     - Estimate
   * - 1.2's cell area (run 017)
     - 8,961.2 um2
   * - Scan-link hold cells, 5,746 to about 300 at 0.061 um2 each
     - about -330 um2
   * - Downsizing by power recovery
     - about -40 um2
   * - RVT registers and reverted SLVT (same footprints)
     - 0
   * - Spare islands (36 x 1.691 um2)
     - +60.9 um2
   * - Estimate
     - about 8,650 um2, 63% of the core with taps and SRAMs

.. list-table:: Recovery goals
   :header-rows: 1

   * - Figure
     - 1.2 (run 017)
     - Estimate
     - Goal
     - Judged by
   * - Cell area, spares included
     - 8,961.2 um2
     - about 8,650 um2
     - at most 8,750 um2
     - sign-off goal ``cell_area_um2``, utilization beside it
   * - Virus power
     - 61.0 mW
     - about 59.9 mW (hold cells -0.5, RVT clock pins -0.3, downsizing -0.5, clocked spares +0.2 at most)
     - at most 60.3 mW
     - sign-off goal ``power_mw``
   * - Leakage at the typical corner, without the SRAMs
     - 0.057 mW
     - about 0.025 mW (RVT registers -0.028, half the SLVT reverted -0.007)
     - at most 0.040 mW
     - sign-off goal ``leakage_power_mw``
   * - Hold cells
     - 6,816
     - about 1,400
     - at most 2,500
     - own check ``own_hold_cells``
   * - Hold cells on scan links
     - 5,746
     - about 300
     - at most 800
     - own check ``own_hold_cells``
   * - Worst setup slack of any path class at SS
     - +23.7 ps
     - +10 ps or more
     - +10 ps or more
     - sign-off's timer, by class (``scripts/path_classes.tcl``)

Sign-off's ``leakage_power_mw`` leaves the SRAMs out because their view
carries no leakage. The scan link wire is reported before and after
(``scripts/signoff/scan_links.py``), since links between leaves can add wire
that the power estimate does not count (P5).

Outcome
~~~~~~~

Every goal was met on the first layout, and the third (runs/020, run C) is the
release. Figures of 1.3 here come from run C, whose layout run 021 rebuilt
byte for byte, unless they name another run. Two changes were made after the
first layout: each ``scan_out`` gets a buffer of its own after the restitch,
and the scripted logic recovery stands in for the layout tool's, which changed
no cell. The walk through each leaf was then shortened. The margins of the
scripted recovery (60 ps for a Vt move, 250 ps for a size step) were set by
trials on the first layout's database, after the goals.

.. list-table:: Release 1.3 against its estimates and goals (runs/020, run C)
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Outcome
   * - Cell area
     - about 8,650 um2
     - at most 8,750 um2
     - 8,648.2 um2, 62.4% utilization
   * - Virus power
     - about 59.9 mW
     - at most 60.3 mW
     - 59.26 mW
   * - Leakage, typical, without SRAMs
     - about 0.025 mW
     - at most 0.040 mW
     - 0.0199 mW
   * - Hold cells, on scan links
     - about 1,400, about 300
     - at most 2,500, 800
     - 967, 204
   * - Worst path class at SS
     - +10 ps or more
     - +10 ps or more
     - +17.3 ps (lane datapath)
   * - Spare islands
     - 36, 60.9 um2, 20 um reach
     - every unit within about 20 um
     - 36, all complete, 19.8 um worst

The ledger closed mainly on the hold cells, which fell from 416.9 to 68.1 um2.
The RVT registers' longer clock to output helps hold on every scan link, so
fewer links needed a hold cell than estimated. Downsizing at a margin that
kept the worst slack gave about 19 um2 rather than 40 (runs/020, run B). The
scan link wire grew from 20.5 to 27.0 mm (runs/020), since the flops of one
leaf lie among those of other leaves and gates; its power is inside the virus
figure, and the total wire length equals 1.2's. The mean clock insertion delay
is 3.5 ps later than 1.1's at SS and 1.7 ps at FF.

Revision 3 as a metal-only ECO (release 1.4)
--------------------------------------------

Revision 3 is the first fix made after the base layers of release 1.3 are
taped out. It is made in metal alone on 1.3's routed database: every cell,
fill included, stays where 1.3 put it, and only wires and vias change, so that
the chip needs new metal masks and no new base masks. Ports, pins, budgets,
latency (19 cycles), throughput (1.0 cycles per beat), the 800 ps clock at SS
and every other target of 1.3 stay. The release builds in ``build/1g25m``
from ``1g25m/release.mk``, reads ``constraints/1g25`` unchanged, and is signed
off with ``signoff/guillemot_dfu_1g25m.toml``, whose design file
``1g25m/design.json`` names revision 3's sources and cases. Releases 1.0 to
1.3 keep their files and rebuild byte for byte.

Function
~~~~~~~~

A beat of type 3 (``s_axis_tuser[1:0]`` = 3, reserved) is accepted and
dropped in revisions 1 and 2, so a fetch engine that sends one by mistake
loses pixels with no trace on the status stream. In revision 3 such a beat
sets a sticky flag, reported in beat 1 bit 19 of the status packet. A packet
reports 1 when a type-3 beat was accepted after the previous status request
(or reset) and before its own request, and 0 otherwise. The report clears
the flag, and a type-3 beat accepted after the request counts toward the
next packet. Type-3 beats still produce no output, take no credit, write no
table entry, open no clock gate and are counted nowhere. The status revision
field (beat 1 [23:20]) reads 3, and the IDCODE is 0x3DF00001.

Structure
~~~~~~~~~

The kinds of a beat travel from ingress to egress on three one-bit lines of
the 14-stage sideband (pixel, configuration, status), and at most one of
them is set. A type-3 beat is sent down the line with both the configuration
and the status bit set, the one pair that no other beat uses, so no
flip-flop is added along the line. The pair is formed only on the D pins of
the decode register's ``dec_config`` and ``dec_status``, because
``is_config`` and ``is_status`` also drive the table write, ``gates_open``,
the decode load and the credit term (design review, T4). At egress,
``late_config`` and ``late_status`` take only the pure kinds, and the pair
sets the flag ``reserved_seen``, whose next state is
``!rst && (pair || (reserved_seen && !late_status))`` (T3). Its reset is the
same net as ``late_status``'s, after the test-mode bypass. Entry bits 123 and
124 were constants that synthesis folded into the assembly register's gates,
so bit 123 gets a select of the flag against the collected pixel bit and bit
124 an OR with ``late_status`` (T6). IDCODE bit 28 goes from 0 to 1 in the
TAP's capture logic. ``eco/rev3.patch`` describes exactly this structure in
revision 2's RTL, so that the netlist and the RTL keep their register
correspondence, and carries revision 3's model, testbench and unit tests. The
cases that the patched model writes are committed beside it.

Revision 3's RTL is synthesized with 1.3's script and constraints into
``build/1g25m/rev3``. That netlist is sign-off's ``files.synth`` and the
reference of the trial, and never a source of the layout (T1).

Trial
~~~~~

Sign-off's equivalence check matches registers, and a used spare flip-flop is
named ``spare_*`` in the netlist while synthesis names its register
``u_egress.reserved_seen``. Before the ECO stage was run, the flag and entry
bit 123 alone were wired through island ``r3c2``'s flip-flop and gates and
island ``r3c6``'s AOI22 on an unrouted copy of 1.3's database, once with the
spare's name kept and once with the instance renamed to the register's
name, and sign-off's logic group (frozen check included) was run on each
against revision 3's synthesized netlist (runs/023). In both copies the check
matched the flip-flop to ``reserved_seen`` and proved it and entry bit 123.
Only the six registers that the trial left unchanged (``dec_config``,
``dec_status``, ``late_config``, ``late_status``, entry bit 124 and
``dr_shift[28]``) differed, as they should. The frozen check passed on both,
base layers included. The spare keeps its name, so that the frozen check,
the spare inventory and the own checks name every spare by its prefix.

Spares and nets
~~~~~~~~~~~~~~~

The ECO stage (``flow/1g25m/eco.tcl``) runs on a copy of 1.3's routed
database. It names each spare that it takes and each net that it cuts or
joins, lifts the dont_touch of exactly those cells and tie nets, moves the
pins, removes the wires of the touched nets, routes them again with every
cell in place, and hands the database to the flow's final stage for the GDS.
A setup, hold or slew miss may be fixed only with spare buffers or other
spares, never with a new cell.

.. list-table:: Spares taken, by island (estimate before the first ECO run)
   :header-rows: 1

   * - Island
     - Spares
     - Function
   * - ``r1c1``
     - NAND2, NOR2
     - ``dec_config`` next state: accepted and ``tuser[0]``, cleared on reset
   * - ``r1c4``
     - NAND2, NOR2
     - ``dec_status`` next state: accepted and ``tuser[1]``, cleared on reset
   * - ``r1c5``
     - NAND2
     - reset or status bit, into ``late_config``'s NOR2
   * - ``r3c2``
     - SDFHx1, OAI22, INV, NOR2, NAND2
     - the flag register and its next state; reset or configuration bit into ``late_status``'s NOR2
   * - ``r3c6``
     - AOI22
     - entry bit 123, the flag or the collected pixel bit
   * - ``r3c5``
     - NAND2
     - entry bit 124, ``late_status`` or the collected pixel bit
   * - ``ch2``
     - NOR2, INV
     - IDCODE bit 28 set on capture

That is one flip-flop and 13 gates in 7 islands, of the 72 flip-flops and
396 gates and tie cells that 1.3 holds. Each island is the nearest one to the
register or gate that it serves. The touched nets are estimated at 47: 14 new
nets, 23 signal nets that gain or lose a pin, and 10 tie nets. The longest new
connections, from the sideband's last stage to the other end of the egress
and from the flag to entry bit 123, run about 90 um, which a drive-1 spare
covers in some 50 ps at SS against paths that have several hundred
picoseconds to spare. The flip-flop stays out of the scan chains, as every
spare does, so the flag is not observed by scan (see the integration notes).

Goals
~~~~~

.. list-table:: Goals of release 1.4
   :header-rows: 1

   * - Figure
     - 1.3 (run 021)
     - Estimate
     - Goal
     - Judged by
   * - Cells added, removed, resized, moved
     - not counted
     - 0
     - 0
     - sign-off goals on the frozen check's figures
   * - Nets routed again
     - not counted
     - 47
     - at most 60
     - sign-off goal ``nets_rerouted``
   * - Cell area
     - 8,648.2 um2
     - the same
     - at most 8,750 um2
     - sign-off goal ``cell_area_um2``
   * - Virus power
     - 59.26 mW
     - about the same (the flag's logic toggles only on type-3 beats and requests)
     - at most 60.3 mW
     - sign-off goal ``power_mw``
   * - Leakage, typical, without SRAMs
     - 0.0199 mW
     - the same
     - at most 0.040 mW
     - sign-off goal ``leakage_power_mw``
   * - Setup slack of the new logic's paths at SS
     - not counted
     - over +100 ps
     - +10 ps or more
     - sign-off's timer on the ECO layout (``scripts/path_classes.tcl``)

Every other target of 1.3 holds, hold at FF in every mode with ``scan_en``
free among them. The limit of 60 nets leaves room for a quarter more nets,
for spare buffers that a slew or hold fix could need.

Outcome
~~~~~~~

The second ECO layout is the release, and the figures here come from
runs/024 unless they name run 025. The first routed only its 47
nets, but its router moved 17 neighbouring wires, four clock branches among
them, and the two decode NAND2s loaded ``accepted``, which starts the table
write's critical path, so the flow's report read setup -21.1 ps and hold
-4.2 ps. The stage now holds every other wire as FIXED while the router runs,
and three spare BUFx2s beside the drivers of ``accepted``, ``in_user[0]`` and
``in_user[1]`` carry those signals to the far islands. That took three more
spares and five more nets than the estimate, inside the goal of 60.

.. list-table:: Release 1.4 against its estimates and goals (runs/024, second layout, and run 025)
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Outcome
   * - Cells added, removed, resized, moved
     - 0
     - 0
     - 0, 0, 0, 0
   * - Spares taken
     - 14 in 7 islands
     - not a goal
     - 17 in 9 islands (the three buffers)
   * - Nets routed again
     - 47
     - at most 60
     - 52
   * - Cell area
     - 8,648.2 um2
     - at most 8,750 um2
     - 8,648.2 um2
   * - Virus power
     - about 59.3 mW
     - at most 60.3 mW
     - 59.26 mW
   * - Leakage, typical, without SRAMs
     - 0.0199 mW
     - at most 0.040 mW
     - 0.0199 mW
   * - Setup slack through the ECO's pins at SS
     - over +100 ps
     - +10 ps or more
     - +224.0 ps (func, bist), +290.4 ps (shift); hold at FF +46.9 ps (``make metal_paths``)

The GDS differs from 1.3's on M2 to M7 and V1 to V6, so the fix needs twelve
metal and via masks. The router was given M2 to M7, as for 1.3; confining a
later fix to fewer layers would save masks at the cost of longer detours.

The two-lane derivative (release 1.5)
-------------------------------------

Release 1.5 is a derivative for a second phone SoC, a mid-range part whose
sensor and frame rate need exactly the requirements' throughput: one input
beat every two cycles, so that a 1.2-megapixel, eight-subframe burst fuses in
4.27 ms at 1.125 GHz. That SoC asks for the smallest block that meets it, which
is revision 3 at ``LANES`` = 2, laid out anew in its own outline at 889 ps.
It builds in ``build/2lane`` from ``2lane/release.mk`` with its own flow
settings (``flow/2lane/config.mk``), reads 1.0's constraints unchanged, and is
signed off with ``signoff/guillemot_dfu_2lane.toml``, whose design file
``2lane/design.json`` names the derivative's sources and revision 3's cases.
Releases 1.0 to 1.4 keep their files and rebuild byte for byte.

Function
~~~~~~~~

The derivative is revision 3 bit for bit at the ports, apart from what
Guillemot-DFU interface already lets depend on ``LANES``: it takes one input
beat every two cycles (``s_axis_tready`` is low in the cycle after each
transfer) and its output FIFO holds 12 beats. Each lane takes positions
2l and 2l+1 on consecutive cycles. The latency stays 19 cycles. The status
revision field reads 3 and the IDCODE is 0x3DF00001, because the IDCODE names
the design and its revision and ``LANES`` is a build parameter of the same
design. A driver tells the two parts apart only by its SoC.

The sources are revision 3's (``rtl/`` with ``eco/rev2.patch`` and
``eco/rev3.patch``) with only the top's ``LANES`` default set to 2 by
``make lane2_src``, since sign-off's design file and the testbench may not
override parameters. The derivative's own patches in ``2lane/`` follow. The
throughput has no margin: the testbench's figure must read exactly 2.0 cycles
per beat on the RTL, the synthesized netlist and the final netlist, and a
bubble at a tile boundary, a configuration packet, a status request or a table
swap is a miss of the requirement.

Outline
~~~~~~~

Synthesis of the derivative at 889 ps (``make lane2_synth``, runs/027) gives
31,793 cells, 8,583 of them registers, and 6,911.9 um2 with the SRAMs, 0.5%
over the plan's estimate of 6,880 um2. The outline follows the requirements'
rule:

.. list-table:: Outline derivation
   :header-rows: 1

   * - Step
     - Figure
   * - Core area at 52% utilization
     - 6,911.9 / 0.52 = 13,292 um2
   * - Core height, a multiple of eight rows (D4)
     - 42 x 2.16 um = 90.72 um, 336 rows
   * - Core width, whole sites of 0.054 um
     - 2,714 sites = 146.556 um (51.99%, 1.62:1)
   * - Die, with 1.0's 2.16 um margin
     - 150.876 x 95.04 um = 14,339 um2 (goal at most 14,600 um2)

The SRAM band's bottom then lies at 59.28 um, 1,235 M4 pitches above the
origin, so the floorplan script's grid check passes (D4).

Floorplan
~~~~~~~~~

The floorplan follows the data flow as 1.0's does, and the scripts of 1.0
derive every figure from the outline:

.. list-table:: Floorplan figures
   :header-rows: 1

   * - Item
     - Release 1.0 (4 lanes)
     - Derivative (2 lanes)
   * - Core
     - 169.452 x 103.68 um
     - 146.556 x 90.72 um
   * - SRAM channels
     - 24 um
     - 18.414 um, pair pitch 37.134 um
   * - Bank origins, x of (0, p) and (1, p)
     - from 2.16 um
     - 2.192 / 28.928, 39.296 / 66.08, 76.448 / 103.184, 113.6 / 140.336 um
   * - Stream pins on M5, south edge
     - 422 at 0.384 um
     - 422 at 0.336 um (7 tracks) from x = 4.716 um
   * - West pins on M4
     - 41 at 0.48 um
     - 41 at 0.48 um, ``clk`` at y = 47.532 um
   * - Bumps, 40 um pitch, centred
     - 4 VDD and 4 VSS
     - 4 VDD and 4 VSS at x = 15.4, 55.4, 95.4, 135.4 um and y = 27.5, 67.5 um
   * - Spare islands
     - 36 (8 x 4 and 4 channels)
     - 25 (7 x 3, about 20.9 x 18.7 um apart, and 4 channels)

Each plain bank's pin edge lies 20 nm east of an M5 track, as in 1.0, and
each mirrored bank's pin edge 20 nm west of one (``MIRRORED_PIN_TRACK``),
because the derivative's pair pitch left bank (0, 2)'s pins 40 nm from a
track, where the router could not reach them without breaking M4 spacing
(runs/027). That moves the mirrored banks 2 to 38 nm east of the pair pitch.

Lane 0 lies in the west half under pairs 0 and 1 and lane 1 in the east half
under pairs 2 and 3, each lane's accumulate logic in its pairs' channels. At
two lanes the output FIFO and egress are the largest unit (about 12,700 cells
in runs/027) and take the centre and east of the middle band, with ingress
west of them above the stream pins. The power grid is 1.0's design (M1 and M2
rails, M5 straps at 5.4 um with every other M6 strap removed over the 12 um
south band, M7 straps, M8 and M9 for power only), laid out by the same scripts
on the new die, and the bumps' feed points
(``signoff/guillemot_dfu_2lane.bumps.toml``) are written from the placed
database by ``flow/bumps.py``.

Estimates and goals
~~~~~~~~~~~~~~~~~~~

The goals were set from the synthesized netlist (runs/027) and from releases
1.0 and 1.3 (runs 010 and 021) before the first layout, and are sign-off goals
in the derivative's configuration or limits in its own checks.

.. list-table:: Derivative estimates and goals
   :header-rows: 1

   * - Figure
     - Basis
     - Estimate
     - Goal
     - Judged by
   * - Die area
     - outline derivation
     - 14,339 um2
     - at most 14,600 um2
     - sign-off goal ``die_area_um2`` (locked)
   * - Cell area, spares included
     - synthesized area times 1.3's ratio of signed-off to synthesized area
       (0.918 without spares), plus 25 islands of 1.691 um2
     - about 6,390 um2
     - at most 6,750 um2
     - sign-off goal ``cell_area_um2``
   * - Virus power at 889 ps
     - 16 mW of SRAMs plus 1.0's 40.8 mW of the rest times the register ratio
       (8,583 / 12,661), less 1.3's recovery (about 4%)
     - about 43 mW
     - at most 45.0 mW
     - sign-off goal ``power_mw``
   * - Leakage at the typical corner, without the SRAMs
     - 1.3's 0.0199 mW times the register ratio
     - about 0.014 mW
     - at most 0.030 mW
     - sign-off goal ``leakage_power_mw``
   * - Hold cells, and those on scan links
     - 1.3's 967 and 204 times the register ratio
     - about 660 and 140
     - at most 1,800 and 600
     - own check ``own_hold_cells``
   * - Placed setup slack at SS
     - first synthesis estimate +4 ps
     - near 0 ps
     - at least -44 ps (5% of the period) before routing
     - the flow's placement report

Testbench at two lanes
~~~~~~~~~~~~~~~~~~~~~~

Revision 3's testbench and cases are locked, and three of its checks assume
four lanes. The derivative's own patch, ``2lane/bench.patch``, changes only
the derivative's copy (design review D1). Each change below was made after a
run of the unchanged testbench at two lanes failed on it, and the patch's
header quotes each failing line.

.. list-table:: Testbench changes of the derivative (runs/028)
   :header-rows: 1

   * - Change
     - Failing run without it
   * - Carry watchdog from 40,000 to 70,000 cycles (the run takes 65,923)
     - test=carry: ``watchdog: no finish after 40000 clk cycles``
   * - Status watchdog from 60,000 to 75,000 cycles (the run takes 71,710)
     - test=status: ``watchdog: no finish after 60000 clk cycles``
   * - T4 expects each ``reserved_credit`` beat ``+beat_spacing`` edges after
       the one before (1 by default, 2 in the derivative's design file)
     - test=status: ``T4: case reserved_credit beat 0 taken at edge 69944,
       beat 1 at edge 69946``
   * - T3 expects the reserved beat next to a request ``+beat_spacing`` edges
       from it
     - test=status: ``T3: case reserved did not put a reserved beat on the
       edge before, after and between requests``
   * - ``reserved_credit`` is played from reset, because at two lanes its
       first status packet leaves before the trigger and carries the counts
       of the case before it
     - test=status: ``case reserved_credit: output beat 0 of 198 differs``
   * - At the reset edges, ``s_axis_tready`` keeps the levels of the two
       edges before ``rst_n`` falls until the ports clear, in place of a
       steady high, because at two lanes it is low in every second cycle
     - test=resets: ``s_axis_tready 0 and m_axis_tvalid 1 after clk edge 1
       of rst_n low``
   * - test=config opens a pixel entry across a swap that cuts the vote
       tolerance to 0, to kill a surviving mutant
     - mutant 104 (``dec_pixel`` inverted as the load condition of
       ``lane_tolerance``) passed every run; with the check it fails test=config

No change touches the RTL, and the released testbench is unchanged. The twelve
runs take about 2 s of simulation together, against sign-off's 40 s budget;
the carry, status and virus runs about double in cycles (runs/028). The
throughput figure comes from the virus run, which crosses 20 tile boundaries,
a table swap (the first tile after the configuration packet) and two status
requests with the sink ready, each accepted beat two edges after the one
before. It reads 2.00 on the RTL, on the synthesized netlist and on the final
netlist, from every start of sign-off's gate-level runs (runs/029).

The test-mode reset test's early-reset fault moves the reset pins of seven
count bits to the reset synchronizer's third stage. The third stage is found
as the bypass input that the stage-three flip-flop drives, because timing
repair may swap the bypass gate's inputs, and it is taken in the polarity
that each pin reads. Where one gate reads the reset on two pins, as
``rejected_count[7]`` does at two lanes, both pins move.

Ready watch at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~

At two lanes ``s_axis_tready`` must be low in exactly the cycle after each
transfer and in no other cycle, through each frequency's output burst of a
subframe-major tile (``make lane2_ready_watch``). A credit is out for about 20
cycles and a grant comes every second cycle at most, so at most 10 of the 12
FIFO entries are in use, and the FIFO has two entries of margin. The check
therefore passes on a copy with 11 entries (runs/028), and its faults sit at
the boundary (``make lane2_ready_watch_fault``): 9 entries, or every credit
returned 5 cycles late (design review D3).

Outcome
~~~~~~~

The second layout is the release (runs/027); its first closed detailed
routing with no violation, and sign-off passed on it without a change to
the netlist, the constraints or a goal (runs/029).

.. list-table:: Release 1.5 against its estimates and goals (runs/029)
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Outcome
   * - Die area
     - 14,339 um2
     - at most 14,600 um2
     - 14,339.3 um2
   * - Cell area, spares included
     - about 6,390 um2
     - at most 6,750 um2
     - 5,772.9 um2, 60.8% utilization with the SRAMs
   * - Virus power at 889 ps
     - about 43 mW
     - at most 45.0 mW
     - 39.64 mW
   * - Leakage, typical, without SRAMs
     - about 0.014 mW
     - at most 0.030 mW
     - 0.0159 mW
   * - Hold cells, on scan links
     - about 660, about 140
     - at most 1,800, 600
     - 974, 199
   * - Placed setup slack at SS (flow estimate)
     - near 0 ps
     - at least -44 ps
     - +30.7 ps
   * - Throughput, latency
     - 2.0 cycles per beat, 19 cycles
     - at most 2.0, at most 22
     - 2.00 on the RTL and both netlists, 19 cycles

The cell area estimate applied 1.3's ratio of signed-off to synthesized area
to the synthesized area with the SRAMs, whereas sign-off's cell area leaves
the SRAMs out. Applied to the 4,710.4 um2 of standard cells alone (runs/027),
the same ratio (1.20) gives about 5,690 um2 with the spares, 1.4% under the
outcome. The goal, written before the first layout, was not changed. The hold
cells came out at 974 (runs/029) against about 660, 0.11 per register where
1.3 needed 0.08 (run 021), inside the goal; where the extra hold cells sit was
not traced.
