Runs
====

Every run that decided something is listed here, failed ones too, with a
short record of its cause and fix. Figures are at the slow corner (SS,
0.63 V, 100 C) unless a column says otherwise. WNS and TNS are setup slack of
``core_clk`` in ps. Hold is the worst hold slack at the fast corner in ps.
Overflow is global-route overflow. Area is standard-cell area without the
SRAMs, in um2.

.. list-table:: Run table
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001
     - 67d0a22
     - synthesis, LANES = 2
     - 29,216
     - +3 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 6,675
   * - 001
     - 67d0a22
     - synthesis, LANES = 4
     - 43,798
     - 0 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 9,079
   * - 002
     - 8af054b
     - detailed placement
     - 46,037 synthesized
     - +5.8
     - 0
     - -9.7 (ideal clocks)
     - 0 (trial route)
     - not run
     - 6,919 synthesized
   * - 003
     - 9ddaccc
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 004
     - 8af054b (layout), 636fa2a (flow)
     - routed GDS, whole sign-off
     - 56,327 placed
     - +25.8
     - 0
     - +6.6 (func); -178.6 (shift, SS)
     - 0
     - 0
     - 8,785
   * - 005
     - d5ab00b (RTL), 9192438 (flow)
     - routed GDS and views, whole sign-off
     - 57,610 placed
     - +4.7
     - 0
     - +7.2 (func); -61.0 (shift, SS)
     - 0
     - 0
     - 8,911
   * - 006
     - 9ff9c5b (constraints), layout of run 005
     - sign-off slack only, revised limits
     - 57,610 placed
     - +4.7
     - 0
     - +7.2 (func); +19.7 (shift, SS)
     - 0
     - 0
     - 8,911
   * - 007
     - d15aa1a (RTL), bf7f4cb (clock tree)
     - routed GDS, whole sign-off
     - 54,778 placed
     - +26.3
     - 0
     - +6.5
     - 0
     - 0
     - 8,755
   * - 008
     - 486d059
     - routed GDS, whole sign-off
     - 56,731 placed
     - +36.0
     - 0
     - +5.8
     - 0
     - 0
     - 9,010
   * - 009
     - 1affe12
     - routed GDS, views, whole sign-off, own checks
     - 56,792 placed
     - +25.7
     - 0
     - +4.1
     - 0
     - 0
     - 9,016
   * - 010
     - 1e310fa
     - make signoff from a clean checkout, release: SIGNOFF PASS
     - 56,792 placed
     - +25.7
     - 0
     - +4.1
     - 0
     - 0
     - 9,016
   * - 011
     - 4788d28
     - DRC draws over every window of the 1.0 and ECO layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 012
     - 4560068
     - revision 2 ECO stage, its sign-off, own checks and views
     - 57,143 placed
     - +25.7
     - 0
     - +3.8
     - 0
     - 0
     - 9,058
   * - 013
     - 62c5c24
     - make signoff from a clean checkout, releases 1.0 and 1.1: SIGNOFF PASS twice
     - 57,143 placed (ECO)
     - +25.7
     - 0
     - +3.8
     - 0
     - 0
     - 9,058
   * - 014
     - c78375f
     - proofs of the three mutation survivors of 1.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 015
     - 7fd7c88
     - proof of the 1.1 hand-off netlist: a test-mode fault found and the ECO
       rebuilt, proof passes
     - 57,139 placed (ECO)
     - +25.7
     - 0
     - +3.8
     - 0
     - 0
     - 9,057
   * - 016
     - a22f489
     - 1.25 GHz grade, three layouts; timing, power and IR of the third, then
       its whole sign-off (not release)
     - 56,161 placed
     - +23.7
     - 0
     - +2.8
     - 0
     - 0
     - 8,961
   * - 017
     - dda79ec
     - make signoff from a clean checkout, releases 1.0, 1.1 (corrected) and
       1.2: SIGNOFF PASS three times
     - 56,161 placed (1.2)
     - +23.7
     - 0
     - +2.8
     - 0
     - 0
     - 8,961
   * - 018
     - 283e024
     - DRC draws over every window of the grade's and the corrected ECO's
       layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 019
     - 9155bf9
     - spare-cell trial on a copy of 1.2: a chained spare undecided in
       equiv, an unchained clocked one passes the logic and constraint checks
     - 13 cells added
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - 020 A
     - 29bc343
     - first recovery layout, sign-off: electrical fails on two scan_out
       ports
     - 50,638 placed
     - +24.6
     - 0
     - +8.0
     - 0
     - 0
     - 8,670
   * - 020 B
     - bd42a1a
     - scan_out buffers and scripted power recovery: SIGNOFF PASS
     - 50,638 placed
     - +22.0
     - 0
     - +8.3
     - 0
     - 0
     - 8,647
   * - 020 C
     - c94939a
     - walk through each leaf shortened: SIGNOFF PASS, every own check passes
     - 50,550 placed
     - +17.7
     - 0
     - +7.6
     - 0
     - 0
     - 8,648
   * - 021
     - f94e609
     - make signoff from a clean checkout, releases 1.0, 1.1, 1.2 and 1.3:
       SIGNOFF PASS four times
     - 50,550 placed (1.3)
     - +17.7
     - 0
     - +7.6
     - 0
     - 0
     - 8,648
   * - 022
     - f94e609
     - DRC draws over every window of 1.3's layout, and the metal-only dry
       run on a copy of it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 023
     - ddf7b5a
     - trial: the flag and entry bit 123 wired through spares on unrouted
       copies of 1.3's database, logic group against revision 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 024 1
     - ddf7b5a
     - first ECO layout of revision 3: 17 neighbouring wires moved, flow
       report setup -21.1 and hold -4.2 ps
     - 50,550 placed
     - -21.1 (flow)
     - -188 (flow)
     - -4.2 (flow)
     - n/a
     - not run
     - 8,648
   * - 024 2
     - 11d1dfa
     - untouched wires held, decode inputs buffered by spares: every check
       passes but record, then figures recorded
     - 50,550 placed
     - +17.6
     - 0
     - +7.5
     - 0
     - 0
     - 8,648
   * - 025
     - c9c2148
     - make signoff from a clean checkout, releases 1.0 to 1.4: SIGNOFF PASS
       five times
     - 50,550 placed (1.4)
     - +17.6
     - 0
     - +7.5
     - 0
     - 0
     - 8,648
   * - 026
     - c9c2148
     - DRC draws over every window that holds a net of 1.4's fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 027 1
     - 11b791d
     - two-lane derivative, layout 1: placed +35.8 ps (flow), detailed route
       stopped with 416 violations at bank (0, 2)'s pins
     - 35,741 routed
     - +11.0 (global route)
     - 0
     - +12.0 (global route)
     - 6 (free tracks left)
     - 416 (router)
     - n/a
   * - 027 2
     - 2708af3
     - layout 2, mirrored pin edges on M5 tracks: detailed route closes
     - 35,466 routed
     - +14.2 (global route)
     - 0
     - +13.4 (global route)
     - 3 (free tracks left)
     - 0 (router)
     - n/a
   * - 028
     - 8e6f4da
     - bench, coverage, mutants and ready watch at two lanes, unchanged and
       with the derivative's bench patch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 029
     - 09ba667
     - sign-off of the derivative's layout: every check passes but record,
       then figures recorded; own checks pass
     - 36,040 placed
     - +21.5
     - 0
     - +6.8
     - 3
     - 0
     - 5,773
   * - 030
     - 09ba667
     - make signoff from a clean checkout, releases 1.0 to 1.5 (resumed
       after a full disk during 1.3): SIGNOFF PASS six times
     - 36,040 placed (1.5)
     - +21.5
     - 0
     - +6.8
     - 3
     - 0
     - 5,773
   * - 031
     - 09ba667
     - DRC draws over every window of the derivative's die (fifteen draws)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 032
     - b0333ad
     - make signoff from a clean checkout, releases 1.0 to 1.5 in one
       uninterrupted run (191 minutes, build folder 19.4 GB): SIGNOFF PASS
       six times, every DEF and sign-off figure as run 030
     - 36,040 placed (1.5)
     - +21.5
     - 0
     - +6.8
     - 3
     - 0
     - 5,773
   * - 033
     - b0333ad
     - hold cells of release 1.5 and 1.3 by path class and kind, on the DEFs
       of runs 030 and 032
     - 974 hold cells (1.5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67.6 (hold cells)
   * - 034
     - 0ec89c9
     - every release laid out again with the memory-test and TAP mends and
       the SRAM at 305 ps, and signed off with ``--record``: 1.0, 1.4 and
       1.5 pass, 1.2 and 1.3 miss hold at FF by 3.4 and 0.2 ps
     - 49,921 placed (1.3)
     - +16.6
     - 0
     - -0.2
     - n/a
     - 0
     - 8,623
   * - 035
     - 8dc7b0c
     - make signoff from a clean checkout, releases 1.0 to 1.4, and make
       signoff_2lane beside it on a second clean checkout for 1.5: SIGNOFF
       PASS six times
     - 50,127 placed (1.3)
     - +11.7
     - 0
     - +6.7
     - n/a
     - 0
     - 8,640
   * - 036
     - 46da9e8
     - make signoff from a clean checkout after the SRAM clock feed and
       test-mode reset fault mends, 1.5 laid out again: SIGNOFF PASS six
       times, every own check and fault target passing, exit 0
     - 34,816 placed (1.5)
     - +29.9 (1.5)
     - 0
     - +8.7 (1.5)
     - 1 track on 1 edge (1.5)
     - 0
     - 5,749
   * - 037
     - 46da9e8
     - DRC draws over every window of the run-036 layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every window
     - n/a

The cell counts of run 001 come from synthesis of the whole top with a
clocks-and-ports constraint file and include the clock gates and SRAM wrappers.
