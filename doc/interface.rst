Guillemot-DFU interface
=======================

This page defines everything that can be seen at the ports of ``guillemot_dfu``:
the stream formats, the configuration registers, the arithmetic that turns
subframes into fused pixels, the status packet, the TAP and the resets. It is
written so that you can build a testbench or a reference model from it alone.
Where two requests can meet on one address or resource, the outcome is given,
or the order is stated to be free.

All core behaviour is on the rising edge of ``clk``. A transfer on a stream
happens on a rising edge at which both ``tvalid`` and ``tready`` are high.

Ports
-----

============== ===== ===== ====================================================
Port           Dir   Width Function
============== ===== ===== ====================================================
clk            in    1     core clock, 889 ps
rst_n          in    1     core reset, active low, synchronized inside
s_axis_tdata   in    192   four input pixels, four 12-bit taps each
s_axis_tuser   in    16    beat type, subframe index, pixel group
s_axis_tvalid  in    1     input beat valid
s_axis_tlast   in    1     last beat of a tile or of a configuration packet
s_axis_tready  out   1     input beat accepted, from a register
m_axis_tdata   out   192   four fused pixels, or a status word
m_axis_tuser   out   16    beat type, frequency, pixel group
m_axis_tvalid  out   1     output beat valid, from a register
m_axis_tlast   out   1     last beat of a tile's output or of a status packet
m_axis_tready  in    1     output beat taken
tck            in    1     TAP clock, up to 50 MHz, asynchronous to clk
trst_n         in    1     TAP reset, active low, asynchronous
tms            in    1     TAP mode select, sampled on the rising edge of tck
tdi            in    1     TAP data in, sampled on the rising edge of tck
tdo            out   1     TAP data out, changes on the falling edge of tck
scan_en        in    1     scan shift enable, and the test enable of every clock gate
test_mode      in    1     bypasses the reset synchronizer
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs
============== ===== ===== ====================================================

In functional use, ``scan_en`` and ``test_mode`` are held low. With
``test_mode`` high and ``scan_en`` low the block works as in functional use,
apart from the reset (see Resets). The parameter
``LANES`` (2 or 4, default 4) sets the number of pixel lanes. Nothing at the
ports depends on it except the throughput and the output FIFO depth.

Input stream
------------

``s_axis_tuser`` carries:

======= ============================================================
Bits    Field
======= ============================================================
[1:0]   beat type: 0 pixel, 1 configuration, 2 status request, 3 reserved
[5:2]   subframe table index (pixel beats)
[12:6]  pixel group in the tile, 0 to 127 (pixel beats)
[15:13] reserved, ignored
======= ============================================================

A pixel beat carries four pixels, positions p = 0 to 3. Pixel p occupies
``tdata[48p+47:48p]`` and its tap k (k = 0 to 3) is the unsigned 12-bit sample
at ``tdata[48p+12k+11:48p+12k]``. A tile of 32 x 16 pixels is 128 pixel
groups of four. The fetch engine sends one tile as one packet, which holds
every subframe of the burst for those 512 pixels: 128 beats for each subframe,
with ``tlast`` on the packet's last beat. The order inside the packet is free:
subframe-major, pixel-major (one pixel group's subframes on consecutive beats)
or anything between. Pixel group g and position p name one pixel of the tile.

``tlast`` on a pixel beat ends a tile. On other beat types it has no effect. It sets the tile boundary at which the
configuration swap happens, and it is copied to the fused beat that the pixel
beat produces, if any. A beat of type 3 is accepted and produces no output.
From revision 3 on it sets the reserved-beat flag of the next status packet
(see Status), and it has no other effect.

Configuration
-------------

A configuration beat writes one register of the shadow copy, selected by
``tdata[4:0]``. Table entries and the global registers share this layout:

========= ======== ====================================================
Address   Bits     Field
========= ======== ====================================================
0 to 15   [31:16]  gain G, unsigned, 8 fractional bits
0 to 15   [47:32]  read-noise offset N, unsigned
0 to 15   [63:48]  integration weight T, unsigned
0 to 15   [64]     frequency F (0 or 1)
0 to 15   [65]     first subframe of its frequency
0 to 15   [66]     last subframe of its frequency
16        [18:16]  vote tolerance, in octants, 0 to 7
16        [43:32]  saturation threshold, 12 bits
17        [16]     ``gates_open``: 1 holds the clock gates open
18 to 31  none     ignored; the beat is accepted, writes nothing and
                   does not mark the shadow written
========= ======== ====================================================

All other bits are ignored. ``tlast`` on a configuration beat has no effect.

Address 17 is a control register outside the shadow and active copies. A beat
to it writes ``gates_open`` directly, one cycle after the beat is accepted,
and does not mark the shadow written. It counts as a configuration beat in the
status packet. Reset clears ``gates_open``. While it is 1, every clock gate is
held open except the two of the output slice (see Flow control and
throughput), which hold the stream under backpressure. It changes no output
other than bits 35 and 36 of the status packet, and it is meant for the power
virus.

The active copy is the one that pixel beats read. It is replaced by the shadow
copy when a pixel beat is accepted at a tile start and the shadow has been
written since the last swap. A tile start is the first pixel beat after reset
or after a pixel beat with ``tlast``. That pixel beat already reads the new
values. Configuration beats written while a tile is open therefore apply from
the next tile. Every field that a pixel beat needs later (G, N, T, F, first,
last, tolerance and threshold) is read at ingress and travels with the beat,
so a swap never changes a beat that is already inside.

After reset both copies hold zero in every table entry, a vote tolerance of 7
and a saturation threshold of 4095, and the shadow is marked unwritten.

Fusion arithmetic
-----------------

For each pixel of a pixel beat with taps a0 to a3 and table entry i, the block
computes the following. All values are integers, ``>>`` is an arithmetic shift
(rounding toward minus infinity) and no intermediate value overflows.

Phasor front end::

    I = a0 - a2                       (13-bit signed)
    Q = a1 - a3                       (13-bit signed)
    S = a0 + a1 + a2 + a3             (14-bit unsigned)
    saturated = any ak > threshold

The phase sector is the octant of (I, Q), taken from the signs and from
m = (abs(Q) > abs(I)), where a tie gives m = no:

====== ====== ====== ======
Q < 0  I < 0  m      sector
====== ====== ====== ======
no     no     no     0
no     no     yes    1
no     yes    yes    2
no     yes    no     3
yes    yes    no     4
yes    yes    yes    5
yes    no     yes    6
yes    no     no     7
====== ====== ====== ======

Variance and weight::

    V0 = ((G * S) >> 8) + N           (23-bit unsigned)
    V  = max(V0, 1)
    e  = floor(log2(V))               (0 to 22)
    x  = floor(V * 2^(8 - e)) - 256   (0 to 255; a left shift when e < 8)
    R  = floor(2^17 / (256 + x))      (256 to 512)
    w  = min(8191, (T * R) >> e)      (13-bit unsigned)
    WI = (I * w) >> 10                (16-bit signed)
    WQ = (Q * w) >> 10                (16-bit signed)

w approximates 512 T / V, so T sets the relative weight of a subframe and its
scale is the user's choice.

Circular sector distance between sectors a and b::

    d    = (a - b) mod 8
    dist = min(d, 8 - d)              (0 to 4)

Accumulator entry
-----------------

Each pixel and frequency has one 64-bit entry, in bank (F, p) at address g.

======== =========== ================================================
Bits     Field       Meaning
======== =========== ================================================
[63:45]  isum        sum of WI, 19-bit signed
[44:26]  qsum        sum of WQ, 19-bit signed
[25:10]  wsum        sum of w, 16-bit unsigned
[9:7]    reference   phase sector of the first unsaturated subframe
[6:4]    rejects     rejected subframes, saturating at 7
[3]      valid       an unsaturated subframe has been accumulated
[2]      saturated   a subframe was gated as saturated
[1]      rejected    a subframe was rejected by the vote
[0]      spare       always 0
======== =========== ================================================

Each subframe of a pixel updates its entry. The base is zero when the table
entry has ``first`` set, else the stored entry. Then:

1. A saturated subframe adds nothing and does not vote. The new entry is the
   base with ``saturated`` set.
2. Otherwise, if the base is not ``valid``, the new entry takes isum = WI,
   qsum = WQ, wsum = w, reference = sector, sets ``valid`` and keeps the base's
   rejects, ``saturated`` and ``rejected``.
3. Otherwise, if dist(sector, reference) > tolerance, the new entry is the
   base with rejects incremented (saturating at 7) and ``rejected`` set.
4. Otherwise the new entry is the base with isum += WI, qsum += WQ and
   wsum += w, each wrapping at its width.

Sums cannot wrap with eight or fewer accepted subframes per frequency. When
the table entry has ``last`` set, the new entry is finalized and sent out, and
the stored entry becomes zero. Otherwise the new entry is stored.

Updates of one entry take effect in the order of their beats, whatever their
spacing, including one pixel group's subframes on consecutive beats.

Fused output
------------

A pixel beat whose table entry has ``last`` set produces one fused beat with
the four finalized entries of its group and frequency. Finalizing an entry::

    B  = the least b in 1..19 such that isum and qsum both lie in
         [-2^(b-1), 2^(b-1) - 1]
    MI = isum << (16 - B)  if B <= 16, else isum >> (B - 16)
    MQ = qsum << (16 - B)  if B <= 16, else qsum >> (B - 16)
    E  = B
    C  = wsum[15:8] if valid, else 0

The fused value is M x 2^(E - 16). Pixel p of the fused beat sits at
``m_axis_tdata[48p+47:48p]``:

======== =============================================
Bits     Field
======== =============================================
[15:0]   MI, signed
[31:16]  MQ, signed
[39:32]  confidence C
[44:40]  exponent E
[45]     rejected
[46]     saturated
[47]     valid
======== =============================================

``m_axis_tuser`` carries:

======= ================================================
Bits    Field
======= ================================================
[1:0]   beat type: 0 fused pixels, 1 status
[2]     frequency F (0 for status)
[9:3]   pixel group g (0 for status)
[15:10] zero
======= ================================================

``m_axis_tlast`` of a fused beat is the ``tlast`` of the pixel beat that
produced it. Output beats leave in the order of the input beats that made
them. Pixel beats without ``last`` and configuration beats produce no output.

Status
------

A status request beat produces a two-beat status packet (``tuser[1:0]`` = 1,
``tlast`` on the second beat). It leaves after every output of the beats
accepted before it and before any output of the beats accepted after it. Its
counters count exactly the beats accepted before the request, from reset,
and wrap. This page describes revision 3 of the block (release 1.4); the
differences of revisions 1 and 2 are listed below the table.

======= ========= ===================================================
Beat    Bits      Field
======= ========= ===================================================
0       [31:0]    pixel beats accepted
0       [63:32]   fused beats produced
0       [79:64]   subframes rejected by the vote, low 16 bits
0       [95:80]   subframes gated as saturated, low 16 bits
0       [103:96]  configuration beats accepted
0       [167:152] subframes rejected by the vote, high 16 bits
0       [183:168] subframes gated as saturated, high 16 bits
1       [2:0]     active vote tolerance
1       [15:4]    active saturation threshold
1       [16]      shadow written since the last swap
1       [19]      a beat of type 3 was accepted since the previous request
1       [23:20]   status revision, reads 3
1       [31:24]   table swaps since reset
1       [32]      memory test busy
1       [33]      memory test done
1       [34]      memory test passed
1       [35]      ``gates_open``
1       [36]      every clock gate was open in the window below
1       [47:40]   memory test fail mask, bit 4F + p for bank (F, p)
======= ========= ===================================================

All other bits are zero. The rejected and gated counts add one for each
pixel, so one beat can add up to four. Each is a 32-bit count split over two
fields of beat 0.

Bit 19 of beat 1 reads 1 when a beat of type 3 was accepted after the
previous status request (or after reset) and before this packet's request,
and 0 otherwise. The packet clears the flag, and a beat of type 3 accepted
after the request counts toward the next packet, even one accepted on the
cycle right after it. A fetch engine that sends a reserved beat by mistake
therefore shows up in the next status packet. Beats of type 3 still take no
credit, write no table entry, open no clock gate and change no other field.

Revision 2 (releases 1.1, 1.2 and 1.3) reads 0 in bit 19 of beat 1 and 2 in
the revision field, and its IDCODE is 0x2DF00001; it drops a beat of type 3
without a trace. Revision 3 changes nothing else at the ports: pins, timing,
latency and throughput are those of revision 2.

In revision 1 the rejected and gated counts are 16 bits and saturate at
65,535, beat 0 bits [183:152] and beat 1 bits [23:20] read zero, and the
IDCODE is 0x1DF00001. A driver that reads the status stream tells the two
apart by the revision field: a low half of 65,535 with a zero high half means
65,535 or more in revision 1 and exactly 65,535 in revision 2. At a reject
rate of 0.7%, a 1.2-megapixel burst of eight subframes saturates a 16-bit
count within the burst, and only a wrapping count lets software take a
burst's rate as the difference of two status packets. A configuration beat to an ignored
address counts as accepted. Beats of type 3 are not counted. Beat 1's fields
describe the state when the request passes ingress (tolerance, threshold,
shadow, swaps) or when the packet is assembled (memory test, bits 35 and 36).

A status packet is assembled 16 cycles after its request is accepted: if the
request is transferred at edge t, the packet is assembled in the cycle after
edge t+16. Bit 35 therefore shows every configuration beat to address 17
accepted up to 15 cycles after the request. Bit 36 is 1 when the enable of
every clock gate, held open by ``gates_open`` or not, was high in every cycle
from the assembly of the previous status packet (or from the end of reset) to
the cycle before this packet's assembly. With ``gates_open`` at 1 and
``m_axis_tready`` held high from the cycle before the window to its end it
reads 1. In normal use without ``gates_open`` it reads 0, because the
configuration table's gates open only for configuration beats.

Flow control and throughput
---------------------------

``s_axis_tready`` comes from a register. At ``LANES`` = 2 the block takes at
most one beat every two cycles, so ``tready`` is low in the cycle after each
transfer. While credits remain it alternates high and low in every cycle,
whether or not a beat is offered, so a beat offered when it is low is taken
one cycle later. At ``LANES`` = 4 it can take one beat every cycle. The
pipeline never stalls. Beats that produce output are admitted against credits
for the output FIFO (12 beats at ``LANES`` = 2, 20 at ``LANES`` = 4), so with
the sink ready the block sustains its full rate, and with the sink stalled
``tready`` falls once the FIFO and the beats in flight fill it. At ``LANES`` =
4 a status request among beats that all make output can cost one input cycle,
because its packet takes two output cycles. ``tready`` is also low
during the init sweep after reset and while the memory test owns the banks.

``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``
come from registers. The output stream ends in a slice of two registers, the
output register and a skid register, behind the FIFO's head register. A beat
offered while ``m_axis_tready`` is low moves to the skid register, and the
FIFO stops one cycle later. Every beat is offered until taken and taken
exactly once. With ``m_axis_tready`` high the block sends a beat every cycle
that it has one, and it sends without a gap after backpressure ends. With the
sink stalled the block holds the FIFO's entries and three more beats.

The latency from the transfer of a last-subframe beat to the first cycle its
fused beat is valid, with the sink ready and the FIFO empty, is 19 cycles.
The limit is 22. A status packet's first beat has the same latency from its
request, and its second beat follows in the cycle after the first is taken.

Memory test and TAP
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. Update-IR and Update-DR write the instruction and the request on
the falling edge of ``tck``, so ``tck`` can stop low in either state.
Test-Logic-Reset, entered through ``trst_n`` or ``tms``, selects IDCODE and
sets the request low.

============ ====== ======== ===============================================
Instruction  Code   DR width Data register
============ ====== ======== ===============================================
IDCODE       0001   32       0x3DF00001 (version field, bits 31:28, is 3);
                             bits 11:1 are zero, since no JEDEC
                             manufacturer code is assigned
MBIST_RUN    0100   1        the test request; Capture-DR loads it and
                             Update-DR writes it
MBIST_STATUS 0101   12       see below; read only
BYPASS       1111   1        bypass; every unused code selects it too
============ ====== ======== ===============================================

The MBIST_STATUS register, captured in Capture-DR:

====== =============================================================
Bit    Field
====== =============================================================
0      busy (test requested and not finished)
1      done (the last test finished)
2      aborted (busy fell without done: a test was stopped by rst_n)
3      passed (done and no bank failed)
11:4   fail mask, bit 4F + p for bank (F, p); zero unless done
====== =============================================================

Bits shift out least significant first. The core holds busy, done, passed,
the fail mask and the aborted mark, and they cross to ``tck`` through
synchronizers, the fail mask and passed qualified by done. ``rst_n`` during a
test sets the aborted mark if the request is still high. Aborted is cleared
when the next test starts and whenever the request is low, so ``trst_n`` at
power-up leaves it clear. ``tdo`` is 0 outside Shift-IR and
Shift-DR.

A test starts on a rising edge of the request as seen by the core. A rising
edge while ``rst_n`` holds the core in reset counts too, and its test starts
after the init sweep. A rising edge of the request while busy is set is
ignored. The core lets the open tile finish: it keeps accepting beats until it
accepts a pixel beat with ``tlast``, or at once if no tile is open. It then
holds ``s_axis_tready`` low, waits until no accepted beat still has to reach
the banks, and runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) at speed on all eight banks in parallel, each read through the read
port and each write through the write port. A bank fails if any read differs
from the expected word. The test leaves every entry zero, sets done, passed
and the fail mask, and gives the banks back to the stream. Fused beats in the
output FIFO are not affected. A request that stays high, through a ``rst_n``
pulse too, does not start another test.

Resets
------

``rst_n`` is synchronized to ``clk`` on both edges by three flip-flops, so the
core needs ``clk`` running during reset. Keep ``rst_n`` low for at least 4
cycles of ``clk``. Count rising edges of ``clk`` from the first one at which
``rst_n`` is sampled low (edge 1; a fall inside that edge's setup window can
move everything one edge later). The second stage asserts after edge 2, and
``s_axis_tready`` and ``m_axis_tvalid`` are low from edge 3 on. The third
stage asserts after edge 3 and resets the rest of the core from edge 4 on. So
no port accepts or offers a transfer while the logic behind it is in reset.
Beats taken before ``s_axis_tready`` falls are lost with everything else in
flight. Reset clears the pipeline, the output FIFO, both configuration copies
and the counters, stops a running memory test and clears busy, done and the
fail mask. A test stopped while the request is high reads as aborted. After
release, the core writes zero to all 1,024 entries in 128 cycles and then
raises ``s_axis_tready``. Counting the first edge that samples ``rst_n`` high
as edge 1, the core leaves reset at edge 4, and ``s_axis_tready`` rises at
edge 132 (with ``test_mode`` high, at edges 1 and 129). With ``test_mode``
high the synchronizer is bypassed, so ``s_axis_tready`` and ``m_axis_tvalid``
are low from the first edge that samples ``rst_n`` low.

``trst_n`` clears the TAP asynchronously: Test-Logic-Reset, IDCODE selected,
request low. ``tck`` may be stopped meanwhile. Keep ``trst_n`` low for at least
5 ns. The TAP acts on the first rising edge of ``tck`` after release. A
memory test that has started finishes normally. ``trst_n`` has no other
effect on the core or the streams. Assert ``trst_n`` at power-up, since it
also clears the aborted mark of MBIST_STATUS through the request.

Both resets may be applied together, in any order.
