033: hold cells of release 1.5
==============================

Release 1.5 has 974 hold cells, 199 of them on scan links, where the
specification's derivative section estimated about 660 from 1.3's 967 times
the register ratio. This run traces every hold cell of the released 1.5
layout, and of 1.3's for comparison, to the start and end of its path, and
sorts them by path class. No layout, flow, constraint or RTL file changed.

What was run
------------

``scripts/hold_trace.py`` reads a final DEF and the kit's LEF, takes every
cell named ``hold<N>`` as ``hold_cells.py`` does, and follows its output
through buffers, inverters and hold cells to the end point (register D or SI,
SRAM input, output port, reset or enable pin, clock gate). Where a path meets
logic, the walk goes on to the nearest end. Backwards it follows the input
to the start point (register, SRAM output, input port), and through logic it
takes the start points with the fewest cells between, leaving out the end
register's own hold loop, which has no skew. A cell counts as a scan link when
none of its paths leave the scan links, which is ``hold_cells.py``'s rule, and
the script stops if its scan count differs from that check's. A class is the
start unit, the end unit and the kind of end pin, with the units named as in
``scripts/path_classes.tcl``. A cell that cannot be traced or given a unit
stops the script with exit 2.

The 1.5 DEF is the released one of run 030, byte for byte that of
runs/029, and the 1.3 DEF is release 1.3's from the same build folder. Run
032's DEFs of both are byte for byte the same (runs/032), and the trace on
them wrote the same class tables. Both targets ran with
``HOLD_TRACE_DEF`` set to those DEFs and ``HOLD_TRACE_BUILD`` set to a
scratch folder outside the checkout::

    make lane2_hold_trace HOLD_TRACE_DEF=... HOLD_TRACE_BUILD=...
    hold trace: 1.5: 974 hold cells, 67.6 um2, 0.113 per register (8583 registers)
    hold trace: 1.5: end kinds: data 775, scan link 199, SRAM input 0, output port 0, reset/enable 0, clock gate 0
    hold trace: 1.5: start kinds: register 567, SRAM output 0, input port 407
    hold trace: 1.5: scan links 199 (hold_cells.py 199), register to register between clock leaves 561, in one leaf 3, either 3
    hold trace: 1.5: every hold cell traced and classified, 22 classes in .../2lane/hold_trace/classes.csv

    make hold_trace_1g25r HOLD_TRACE_DEF=... HOLD_TRACE_BUILD=...
    hold trace: 1.3: 967 hold cells, 68.1 um2, 0.076 per register (12693 registers)
    hold trace: 1.3: end kinds: data 761, scan link 204, SRAM input 2, output port 0, reset/enable 0, clock gate 0
    hold trace: 1.3: start kinds: register 531, SRAM output 0, input port 436
    hold trace: 1.3: scan links 204 (hold_cells.py 204), register to register between clock leaves 516, in one leaf 4, either 9
    hold trace: 1.3: every hold cell traced and classified, 28 classes in .../1g25r/hold_trace/classes.csv

The trace was seen to stop on a bad input. ``make lane2_hold_trace_fault``
cuts the first hold cell's output pin out of its net in a copy of the DEF::

    hold trace: FAIL cannot run: hold cell hold3486 has no output net
    lane2_hold_trace_fault: cut output net shown

Where the hold cells sit
------------------------

Per register divides a class by the registers of its end unit (all
registers for the scan links between registers). The last column scales each
class of 1.3 by its own count in 1.5: registers of the end unit, or ports,
which are the same in both.

.. list-table:: Hold cells by path class, 1.3 against 1.5
   :header-rows: 1

   * - Path class (end pin)
     - 1.3 cells
     - 1.3 um2
     - 1.3 per register
     - 1.5 cells
     - 1.5 um2
     - 1.5 per register
     - 1.3 scaled
   * - Stream inputs to the input registers (data)
     - 321
     - 26.9
     -
     - 280
     - 24.0
     -
     - 321
   * - ``scan_in`` to the first flip-flop of a chain (scan link)
     - 114
     - 9.9
     -
     - 126
     - 10.2
     -
     - 114
   * - Register to register (scan link)
     - 90
     - 5.3
     - 0.007
     - 73
     - 4.3
     - 0.009
     - 61
   * - Within ingress and configuration (data)
     - 57
     - 3.3
     - 0.020
     - 178
     - 10.5
     - 0.065
     - 55
   * - Ingress and configuration to lane datapath (data)
     - 3
     - 0.2
     - 0.001
     - 78
     - 4.6
     - 0.042
     - 2
   * - Within the lanes, accumulate and vote included (data)
     - 320
     - 18.8
     - 0.071
     - 232
     - 13.6
     - 0.102
     - 163
   * - Into output FIFO and egress (data)
     - 56
     - 3.3
     - 0.011
     - 1
     - 0.1
     - 0.000
     - 37
   * - Memory test and TAP, SRAM inputs
     - 6
     - 0.4
     -
     - 6
     - 0.4
     -
     - 6
   * - Total
     - 967
     - 68.1
     - 0.076
     - 974
     - 67.6
     - 0.113
     - 759

The kinds are nearly all HB delay cells: 679 HB1xp67, 40 HB2xp67, 61
HB3xp67, 193 HB4xp67 and one BUFx2 in 1.5, against 672, 29, 24 and 242 HB
cells in 1.3. Of the cells between registers, 561 of 567 in 1.5 and 516 of
531 in 1.3 join registers of different clock leaves.

Cause
-----

The estimate applied the register ratio to every hold cell, but 407 of 1.5's
974 cells (436 of 1.3's) start at an input port. The 211 stream inputs have
a minimum input delay of 0 ps at the mean clock arrival, and the 16
``scan_in`` ports have 0 ps in shift mode against a capture clock of 120 to
160 ps at FF. Two lanes keep every one of these ports, so their cells stay at
about 400. Ingress and configuration also keeps its size at two lanes (2,720
registers against 2,814), with the same 816 two-cell paths from the
subframe table's shadow copy to its active copy. Scaling each class by its
own count instead gives 759, not about 660.

The remaining 215 cells are a net figure. Ingress and its paths into the
lanes have 199 more than their scaled counts, the lanes 69 and the scan links
24, while the stream inputs and the output FIFO have 77 fewer. The ingress
cells sit on short paths between clock leaves whose arrival differs more in
1.5 than in 1.3. The clock arrivals at FF in mode func,
read in a static timing session on the final DEF with sign-off's FF
parasitics (``scripts/signoff/read_layout.tcl``), show the offsets:

.. list-table:: Clock arrival at FF, mode func
   :header-rows: 1

   * - Registers
     - 1.3
     - 1.5
   * - Subframe table, shadow and active copies (range)
     - 136 to 153 ps
     - 116 to 145 ps
   * - Ingress registers whose nearest start register arrives more than 10 ps earlier
     - 24 of 2,606
     - 144 of 2,513
   * - Ingress lane registers, mean
     - 143.7 ps
     - 123.1 ps
   * - Lane input registers (``weight_1``, ``offset_1`` and the like), mean by lane
     - 143.2 to 150.8 ps
     - 141.5 ps (lane 0), 136.4 ps (lane 1)
   * - Lane registers fed from ingress with more than 10 ps of skew
     - 39 of 412
     - 129 of 208

The ingress lane registers lie in the south band and their leaves arrive
13 to 18 ps ahead of the lane input registers in the middle band, where 1.3
had -1 to +7 ps. Most of those paths are a register, an inverter and a
register, so 78 cells were needed where 1.3 needed 3, 62 of them into lane 0.
The table's leaves spread over 29 ps against 18 ps, and the swap paths from
the shadow copy into the active copy took 106 cells against 15. The rest of
the class is the sideband's stage registers (50 against 37) and the decoded
taps (22 against 3). The tree went the other way in the output FIFO, which
needed 1 cell against 56 (92 of 3,287 FIFO registers with more than 10 ps of
skew from their nearest start, against 379 of 5,075).

The period is not the cause. The constraints of 1.3 and 1.5 differ only in
the period, with 8 ps of hold uncertainty and the same minimum port delays,
and a hold check compares launch and capture at the same edge. The period
acts mainly through the repairs' Vt and sizing, and at 889 ps more lane
registers stayed RVT (59 of 1,020 variance registers LVT, against 468 of
2,040), which slows the launch and helps hold.

Within the lanes 1.5 still
needed 0.10 cells a register against 0.07, though its share of lane
registers with more than 10 ps of skew from their nearest start is no
higher (4.2% against 5.3%). That rise was not traced further.

What to try next
----------------

The extra cells follow the clock arrival offsets between leaves that feed
each other over one or two cells, not the register count. A later layout can
act on two of them: hang the gates of the ingress lane registers from the
branch that feeds the lanes' front gates, or otherwise hold their arrival to
within a few ps of the lane input registers, and give each bit's shadow and
active table registers leaves of equal arrival. Those two classes hold 256
cells in 1.5 against 60 in 1.3. An estimate for a later derivative should
scale the port classes by ports and each unit's class by that unit's own
registers.

Not checked
-----------

The start of a path through logic is the nearest start point by cell count,
not a timed path. The same timing session gave, for 763 of the 775 cells on
data paths, a worst hold path through the cell that starts and ends at the
traced registers. Seven start at another register of the same unit, or
in one case at the TAP's ``tdi``, and five end at another register of the same
unit, so only that one cell would change class. The scan links were not held
against timing. The session and the arrival figures are not a make
target of the project.
