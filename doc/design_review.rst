Design review
=============

The plan was reviewed before any design work by three reviewers who had only
the requirements and the plan. Each hunted one kind of failure across the
whole design (ordinary operation, then limits, errors and mode changes, then
the budgets), worked concrete cases through it step by step and reported only
faults that they could show with a failing case. The plan was then fixed. Rows
S1 to S4 come from a second review of the fixed plan, rows F1 to F6 from the
review of the first full layout, whose figures are those of run 005, rows E1
to E5 from the review of revision 2, the status-count ECO, rows G1 to G5 from
the review of the 1.25 GHz speed grade, rows P1 to P5 from the review of the
recovery and spare cells (release 1.3), rows T1 to T7 from the review of
revision 3 as a metal-only ECO (release 1.4), and rows D1 to D4 from the
review of the two-lane derivative (release 1.5). A serious finding breaks a
requirement, and a minor one a budget or margin. Testbench runs are named as
test=NAME. A later change to the architecture is reviewed the same way and
added to this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 35 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - The shadow table became active at the last beat of a tile. A
       configuration packet followed by tile 0 after reset ran on the reset
       table, so tile 0's 256 fused beats never appeared, and every later
       configuration applied one tile late.
     - The swap happens when the first pixel beat of the next tile is
       accepted, if the shadow was written since the last swap. That beat
       reads the new values.
     - test=config
   * - R2
     - serious
     - Only gain, offset and integration time travelled with a beat. About
       six beats of tile N at ``LANES`` = 2 voted with the tolerance of tile
       N+1, and the last beat was gated with the new threshold.
     - Every table and global field used after ingress travels with the beat.
     - test=config
   * - R3
     - serious
     - A saturated first subframe set the reference. A bright pixel with the
       long integration first took octant 0, its three good subframes at
       octant 4 were all rejected, and its confidence was zero.
     - A saturated subframe adds nothing, does not vote and only sets the
       saturated flag. The first unsaturated subframe sets the reference and
       the valid flag.
     - test=vote
   * - R4
     - serious
     - ``m_axis_tready`` was registered before use. With tready 0 then 1, the
       output register held beat A one cycle too long, and A was transferred
       twice.
     - ``m_axis_tready`` advances the output register and the FIFO read in
       the same cycle, through its own buffer tree, with about 470 ps.
     - test=backpressure, and the placed timing of the ``m_axis_tready``
       paths
   * - R5
     - serious
     - The TAP was reset through a two-flop synchronizer on ``tck``. The first
       ``tck`` edges after release were lost, so a Shift-IR sequence loaded
       nothing, and with ``tck`` stopped ``trst_n`` had no effect.
     - ``trst_n`` clears the TAP flip-flops asynchronously and is released
       without a synchronizer.
     - test=tap
   * - R6
     - serious
     - A test request held through a ``rst_n`` pulse was seen again after
       release, so the memory test restarted while the init sweep and then
       pixel beats used the banks.
     - The test starts only on a rising edge of the synchronized request.
       In reset its previous value holds a one and takes a zero, so a held
       request starts no test and one raised in reset starts one after the
       init sweep. ``rst_n`` aborts a test and
       MBIST_STATUS reports it. ``s_axis_tready`` stays low while the test
       owns the banks.
     - test=bist
   * - R7
     - serious
     - ``s_axis_tready`` was cleared only with the rest of the core, so a beat
       offered when ``rst_n`` fell was accepted at the next edge and lost.
     - No port accepts a transfer while the logic behind it is in reset. The
       asynchronous clear first chosen for ``s_axis_tready`` and
       ``m_axis_tvalid`` was replaced by the synchronous clear of S3.
     - test=resets
   * - R8
     - serious
     - The 16-beat output FIFO (3,248 flip-flops) sat in a 15 um south band
       with the 421 port registers. The band was about 70% full and needed
       more than four clock buffers in each 10 x 10 um window.
     - The south band holds only the port registers. The FIFO moved to the
       middle band beside finalize and egress.
     - The placement run (utilization and clock-buffer density by region)
   * - R9
     - serious
     - Each VDD bump fed only its own M9 strap at one point. Scaled from the
       kit's measured case, the drop was about 10% against 2.4%. The SRAM
       view's placeholder clock energy (about 6 mW) was also added to the
       2.0 mW of each SRAM.
     - M8 and M9 are filled with interleaved VDD and VSS straps. Each bump
       joins every strap of its own net under its pad, and those joins are
       the feed points. Power analysis reads a copy of the SRAM view without
       internal power.
     - The IR run with the virus activity and the bump feed points
   * - R10
     - minor
     - An output FIFO of 16 beats gave 0.89 beats a cycle at ``LANES`` = 4,
       because fewer credits than beats in flight were available.
     - The FIFO holds 12 beats at ``LANES`` = 2 and 20 at ``LANES`` = 4.
     - The throughput figure of test=pixel_major
   * - R11
     - minor
     - The SRAM clock-to-output was planned at 240 ps. The kit's flip-flops
       are 1.4 times slower at SS than at TT, so about 305 ps is realistic.
     - The combine stage is planned with 305 ps, and the constraints time
       the SRAM's clock-to-output at 305 ps with a late derate of 1.40.
       Figures that rest on the typical-only SRAM view are marked as
       estimates.
     - Placed timing of the combine stage at SS, and sign-off's setup at SS
       of every release
   * - R12
     - minor
     - The SRAM clock, 30 ps early, is only about 17 ps early at FF, short of
       the SRAM's 50 ps hold plus 8 ps uncertainty.
     - Each channel keeps room for up to five hold buffers on each SRAM
       input.
     - Hold at FF after the clock tree
   * - R13
     - minor
     - The north band used 146.9 of 150 um, and an SRAM origin at
       y = 60.4 um put every M4 pin 16 nm off its track.
     - Channel width, halos and origins are derived from the frozen outline,
       with origins on a 0.048 um grid in y.
     - The floorplan check in CI
   * - R14
     - minor
     - ``tdo`` changes on the falling edge of ``tck``, so a 10 ns output delay
       against the rising edge left no time.
     - The chip-level TAP retimes ``tdo`` on the next falling edge, so the
       output delay is referenced to the falling edge.
     - Timing of ``tdo`` in every mode
   * - S1
     - serious
     - The power virus drives full-scale samples, which could be gated as
       saturated. The accumulate logic would then idle, and the IR run would
       see too little activity.
     - A tap is saturated only when it is above the threshold. The virus
       programs a threshold of 4095 and fails if any output pixel is flagged
       saturated.
     - test=virus
   * - S2
     - serious
     - The memory test could take the banks in the middle of a tile, because
       the plan gave no drain. Beats in flight would then write into banks
       under test, and the tile's entries would be lost.
     - A tile is one packet that holds every subframe. On a request the core
       finishes the open tile through ``tlast``, holds ``s_axis_tready`` low,
       waits until no accepted beat still has to reach a bank, and only then
       runs March C-.
     - test=bist (request in mid-tile, case bist_traffic)
   * - S3
     - serious
     - The asynchronous clear of ``s_axis_tready`` and ``m_axis_tvalid`` was
       untimed against the fabric, which could see them fall anywhere in its
       cycle.
     - ``rst_n`` is synchronized on both edges. Stage 2 clears
       ``s_axis_tready`` and ``m_axis_tvalid`` synchronously, and the rest of
       the core is reset one cycle later. This replaces the asynchronous
       clear of R7 and keeps its rule that no port accepts a transfer while
       the logic behind it is in reset.
     - test=resets, and the timing of those outputs in every mode
   * - S4
     - serious
     - The sideband group was placed at the center for the block's own
       timing, not in the order of the neighboring fabric port, which the
       requirements make binding.
     - Fixed by F2. The order is still to be confirmed against the
       neighbor's hardened abstract, which is not available to this project.
     - The floorplan check in CI; Integration notes, Pins
   * - F1
     - serious
     - The tree builder left 13 clock cells in one 10 x 10 um window and
       2,563 windows over four, after three changes of its settings. The
       registers of 26 clock gates sit mixed, so its leaf clusters stay
       small and overlap.
     - The clock tree step plans the tree itself. Each gate's registers are
       split into compact leaves, each driven by a clone of the gate, and
       every clock cell stands on a lattice point 5.4 um apart in x and y,
       which holds any window to four. The window check stops every stage
       that moves cells.
     - The clock window check after the clock tree, global and detailed
       routing, the final stage and the ECO; check_clock_window_fault
   * - F2
     - serious
     - The neighbor reads its port pixel by pixel from the west end. With
       the sideband between positions 1 and 2, all 192 data pins of
       positions 2 and 3 met the wrong neighbor pins (230 pins on another
       position in the layout of run 005).
     - Positions 0 to 3 are contiguous from the west end, each
       ``s_axis_tdata`` then ``m_axis_tdata``, and the sideband group lies
       east of position 3. The floorplan check holds the specification's
       order itself and fails the old layout.
     - The floorplan check in CI
   * - F3
     - minor
     - ``m_axis_tready`` arrives 355 ps into the cycle and fanned out to
       about 230 enables of the output register and FIFO, reached between
       200 and 430 ps, with 12.7 ps of setup left on the FIFO count. Moving
       the sideband to the east end adds about 85 um.
     - An output slice with a registered ready: output and skid registers
       on clock gates of their own, so that ``m_axis_tready`` reaches only
       ``m_axis_tvalid``, the skid flag and one gate enable. The latency
       grows by one cycle to 19, and the credits still count FIFO entries.
     - test=backpressure, test=capture, and the timing of
       ``m_axis_tready`` in every mode
   * - F4
     - serious
     - The clock gates took their test enable from ``test_mode``, so every
       capture cycle ran with all gates open and no capture could test a
       gate enable.
     - The test enable comes from ``scan_en``, and ``test_mode`` only
       bypasses the reset synchronizers. In capture the gates work as in
       functional use.
     - test=capture (test mode, ``scan_en`` low, backpressure on the
       gated output register); the own scan-shift check
   * - F5
     - minor
     - The committed layout picture showed only the routing mesh, so the
       floorplan could not be read from it.
     - A placement picture with the SRAMs, the units in their own colors,
       the clock cells and the pins is committed beside the routed one.
     - README pictures
   * - F6
     - serious
     - The power virus opened only the clock gates that its traffic
       enabled, so IR drop was signed off on less than the worst activity.
     - Configuration address 17 forces every gate whose registers keep
       their own load condition open, and status bit 36 reports whether
       every gate was open on every cycle. The virus programs it and fails
       unless the bit is set. Power and IR are read from that run.
     - test=virus; the power and IR checks of the sign-off run
   * - E1
     - serious
     - New flip-flops hung on the leaf of their neighbours could sit behind
       another count's gate. A beat of four saturated pixels would take the
       low half from 65,534 through zero while that gate is closed, lose the
       carry and read 0x0000_0000. A gate whose enable lacks the reset term
       would leave the high half unreset.
     - The ECO stage walks up from the clock pins of each count's own low
       half. It finds no gate (the low halves load every cycle on free
       leaves), so each count's high half hangs on a clone of its low half's
       leaf buffer, on a free lattice site; a gate would be cloned with its
       enable and ``scan_en`` as test enable. The enable of a free leaf covers
       every step and the reset.
     - Equivalence of the ECO netlist with the patched RTL (clones folded);
       test=carry on the ECO netlist in the sign-off's gate-level runs
   * - E2
     - serious
     - Up to 32 flip-flops added to a released leaf of about 40 sinks would
       raise its load by up to 80% and move its slew, its arrival against the
       SRAM clock pins and hold into its released flip-flops at FF.
     - No released leaf takes a load. Each clone is sized so that its
       registers see the clock within 2 ps of the low half, and the scan links
       into and out of each new register get a delay buffer each.
     - Clock slew, skew with the SRAM pins and hold in every mode, read again
       on the ECO layout (sign-off and own checks, run 013)
   * - E3
     - serious
     - A carry taken as "new low half is zero" passes a step of two from
       reset across exactly 65,534 + 2, but fails at 65,535 + 2 or
       65,534 + 4 and loses 65,536 counts.
     - The carry is the carry out of the low half's own sum, written as the
       top 13 low bits all one and the low three bits plus the step reaching
       eight.
     - The counter proof for every step of 0 to 4 from any state
       (``make formal_counter``), and test=carry, which crosses 65,536 from
       odd offsets with requests before, at and after each carry. Both fail
       on a zero-based carry (``make formal_counter_fault``; runs/012).
   * - E4
     - serious
     - An ECO netlist proved only against a fresh synthesis of the patched
       RTL would carry a fault of cells taken from that synthesis into both
       netlists.
     - The ECO netlist is proved against the patched RTL itself, and the
       bench runs on it.
     - The sign-off's rtl check on the ECO configuration, the equivalence
       step of ``make eco_check_views``, and the gate-level runs. The
       equivalence step gave no answer on the netlist of run 013, whose seven
       count bits took their reset ahead of the test-mode bypass; sign-off's
       checks, which hold ``test_mode`` low, passed it. The ECO stage was
       mended, the proof passes, and ``make eco_test_mode_reset`` checks the
       case at the ports (runs/015)
   * - E5
     - minor
     - The revision was visible only in the IDCODE, which the status driver
       on the stream cannot read, so a low half of 65,535 with a zero high
       half was ambiguous between the revisions.
     - Beat 1 bits [23:20] of the status packet read 2.
     - Every status packet of every run checks the field; test=tap checks
       IDCODE 0x2DF00001
   * - G1
     - serious
     - The plan gave the accumulate loop two cycles. At ``LANES`` = 4 the
       same entry recurs on consecutive cycles, so the combine stage (SRAM
       read, forward from the result register, sector compare, 19-bit add)
       is a one-cycle loop, and at 800 ps it keeps about 415 ps once the
       SRAM's 305 ps and setup are taken, 17% less than at 889 ps. No added
       stage fits inside it.
     - The combine stage is budgeted at about 415 ps and its repair was
       planned before the first run (SLVT on its cone, a faster adder, the
       early SRAM clock). Release 1.1 timed at 800 ps missed there by only
       13.4 ps (runs/016), and the grade's repair closed it without an RTL
       change.
     - The grade's budget table in the specification; the combine loop's
       worst path, +69.3 ps at placement with ideal clocks and +67.3 ps at
       sign-off parasitics on the grade's layout (runs/016)
   * - G2
     - serious
     - A shorter clock tree was a lever for the stream outputs, but the
       chip's tree for the slot stays balanced to 1.1's insertion delay.
       A tree 25 ps shorter at FF launches outputs before the fabric's 0 ps
       hold allows, and a longer one eats the inputs' hold margin. Sign-off
       counts port budgets from the block's own mean arrival, so neither
       shows.
     - The lever is dropped. The grade builds its tree with release 1.0's
       lattice and settings, and an own check holds the mean insertion delay
       at SS and FF within 10 ps of 1.1's.
     - ``own_clock_insertion`` against 246.9 ps (SS) and 144.2 ps (FF),
       measured on 1.1's layout of run 013 (runs/016); it fails with 100 fF
       on the clock's root net (``make own_checks_faults``)
   * - G3
     - serious
     - A pipeline stage between ingress and the output FIFO lengthens the
       20-cycle credit loop while the FIFO keeps 20 entries. The 128 output
       beats that end each frequency of a subframe-major tile then take
       about 147 cycles and ``s_axis_tready`` drops, and the bench's bar of
       2.0 cycles per beat does not catch it.
     - Each added stage inside the loop brings one more FIFO entry and
       credit, or goes after the FIFO's head register. The grade needed no
       RTL change, so the loop is unchanged.
     - Throughput 1.0 cycles per beat in the grade's bench; ``make
       grade_ready_watch`` packs the subframe-major source back to back and
       fails if ``s_axis_tready`` drops after the first beat, and it fails
       on a copy with 19 FIFO entries and credits, whose bench still passes
   * - G4
     - serious
     - 1.1's layout of run 013 fills 64.7% of the core against the 65%
       limit, about 50 um2 of headroom, and the plan counted SLVT as an area
       cost. A few hundred upsized cells or one FIFO entry (about 74 um2)
       overruns it.
     - The Vt swap comes first (same footprints), 65% is held as a hard
       limit, and area is recovered before anything is added. The first
       grade layout (runs/016, trial 1) filled 65.2%, of which 568 um2 were
       hold buffers, three quarters of them ahead of scan inputs. The kit's
       HB delay cells, freed for hold repair only, brought it to 64.2%
       (trial 3).
     - ``own_utilization`` on the grade's layout; the area ledger in
       runs/016
   * - G5
     - serious
     - The 889 ps period was written into constraints and design files that
       1.0 and 1.1 share. Editing them rebuilds 1.0 at 800 ps, copying them
       keeps the reset and TAP crossing bounds at 889 ps, and a bench left
       at 0.889 ns fails sign-off's power check against an 800 ps SDC.
     - Each of the grade's mode files sets the core period once
       (``core_clk_period``), and the shared exceptions take their crossing
       bounds from it. The grade has its own mode files, design file at
       0.8 ns and bench runs at ``+period_ns=0.8``. 1.0's and 1.1's mode,
       layout constraint and design files are unchanged, and the shared
       exceptions keep 889 ps where a mode file sets no period.
     - ``make signoff`` rebuilds 1.0 byte for byte and 1.1 beside the grade;
       sign-off's sdc and power checks read the grade at 800 ps
   * - P1
     - serious
     - Spare flip-flops with the clock pin tied low are unclocked registers,
       which sign-off's constraint check rejects, spare scan flip-flops
       outside the chains break the chain count of the floorplan and scan
       checks, and registers with no RTL partner may not pass the
       equivalence and rtl checks.
     - A trial on a copy of 1.2's routed database (runs/019) found a chained
       spare undecided in sign-off's equivalence check and an unchained one,
       clocked from the tree with D, SI and SE tied low, passing the logic
       group and the constraint check. The spares are therefore clocked from
       the tree and stay out of the chains, and the own scan check and the
       views' chain listing accept flip-flops named ``spare_*`` outside the
       chains only with SI and SE tied. No RTL patch was needed.
     - ``make spare_trial`` (runs/019); sign-off's logic group and
       constrained check on 1.3's layout (runs/021);
       ``make own_recovery_fixtures``
   * - P2
     - serious
     - A leakage goal reached only by reverting SLVT cells cannot be met,
       because 0.033 of 1.2's 0.057 mW (run 017) is in the flip-flops, all
       LVT.
     - After the tree, every LVT register whose timed pins keep 50 ps of
       setup slack at SS is swapped to RVT (12,020 of 12,693). SLVT and LVT
       logic with 60 ps moves one Vt up and logic with 250 ps drops one size,
       since the layout tool's own power recovery took itself back on this
       netlist. The estimate by Vt and cell class is in the specification.
     - Leakage by Vt and cell class from sign-off's power check, before and
       after (``make recovery_figures_1g25r``, runs/020)
   * - P3
     - serious
     - Power recovery after the last hold repair downsizes a gate on a
       flip-flop's QN net, the lighter load speeds the scan link that the
       same net drives, and a link left without a hold cell by the restitch
       fails hold at FF in shift mode.
     - The order after the tree is restitch, register Vt swap, setup repair,
       power recovery with setup and electrical repair, then hold repair
       last, with ``scan_en`` free. The repair after global routing repairs
       hold again.
     - Sign-off's hold slack in every mode at SS and FF (runs/020 and
       runs/021)
   * - P4
     - serious
     - Keeping spare islands out of the SRAM channels leaves the accumulate,
       vote and memory test compare logic more than 20 um from any spare.
     - One island at mid-height in the middle of each of the four channels,
       away from the SRAM pins and their hold buffers along the sides, and
       an 8 x 4 grid over the field below.
     - The placement picture and ``own_spare_distance``, the straight-line
       distance from every unit's cells to the nearest island (limit 20 um)
   * - P5
     - serious
     - The area and utilization goals were one figure, the area goal had no
       margin for the spares without a downsizing estimate, and links
       between clock leaves could add scan wire that the power estimate did
       not count.
     - One area goal (sign-off's ``cell_area_um2`` at most 8,750 um2) with
       utilization reported beside it, the area ledger and the island count
       and mix in the specification before the first run, and leaves taken
       in bands so that the links stay short.
     - The ledger in the specification and runs/020; scan link wire before
       and after (``scan_links.py``, runs/020)
   * - T1
     - serious
     - The ECO copy of 1.3's database carries 1.3's synthesized netlist, which
       is revision 2, so sign-off's equivalence check against ``files.synth``
       would compare revision 3's layout with revision 2, and the trial of a
       used spare register would have no revision 3 reference.
     - Revision 3's RTL is synthesized with 1.3's script and constraints into
       ``build/1g25m/flow/synth``, and that netlist is ``files.synth`` of
       ``signoff/guillemot_dfu_1g25m.toml`` and nothing else. The layout comes
       only from 1.3's routed database. The trial ran against it.
     - ``make metal_trial`` (runs/023); sign-off's equiv and rtl checks on
       1.4 (runs/024, runs/025); ``make metal_equiv_synth``
   * - T2
     - serious
     - A 1.4 configuration made like 1.3's would run revision 3's RTL and
       netlist against revision 2's expected outputs: every status packet
       differs in bit 20, the revision and IDCODE constants fail, and no
       type-3 case exists.
     - ``eco/rev3.patch`` carries the model, the bench constants and checks,
       the unit tests and the test-mode reset test; the patched model's cases
       are in ``eco/rev3_cases``; ``1g25m/design.json`` names
       ``build/1g25m/src``'s sources and cases. Sign-off allows twelve bench
       runs, so test=status also plays the three reserved-beat cases.
     - Sign-off's bench (RTL) and gatesim (synthesized and ECO netlists) on
       1.4, with test=status holding cases reserved, reserved_credit and
       reserved_reset (runs/024, runs/025)
   * - T3
     - minor
     - With ``s_axis_tready`` high every cycle, a type-3 beat right after a
       request reaches the late stage in the cycle that clears the flag, and
       a clear that wins loses it.
     - The flag's next state is ``!rst && (pair || (reserved_seen &&
       !late_status))``.
     - Case reserved (type-3 beats right after a request); the mutant whose
       clear wins fails test=status and test=reserved
   * - T4
     - minor
     - ``is_config`` and ``is_status`` also drive the table write,
       ``gates_open``, the decode load and the credit term; a type-3 beat on
       the credit term would lose a credit each, and ``s_axis_tready`` would
       stop after 20.
     - The pair is formed only on the D pins of ``dec_config`` and
       ``dec_status``, by four spare gates.
     - Case reserved_credit (48 type-3 beats, then pixel beats at full rate,
       every beat taken on the next edge); the mutants with the pair on
       ``is_config`` or ``is_status`` fail it
   * - T5
     - minor
     - A [frozen] table that keeps only ``base_layers`` checks no port, pin,
       pin order or outline, so an unchanged LEF rests on nothing.
     - ``keep = ["base_layers", "ports", "pins", "pin_order", "outline"]``
       against 1.3's routed DEF, and the LEF is compared with 1.3's.
     - Sign-off's frozen check on 1.4 (5 of 5, runs/024); ``make metal_lef``
   * - T6
     - minor
     - Entry bits 123 and 124 were constants that synthesis folded into the
       assembly register's AO32 gates, so no mux exists to take the flag.
     - An AOI22 of island ``r3c6`` selects the flag against
       ``collect_data[123]`` and a NAND2 of ``r3c5`` gives ``late_status`` or
       ``collect_data[124]``; each feeds its AO32 in place of the pixel bit,
       with the AO32's second input moved to the load enable.
     - The ECO list (``build/1g25m/flow/results/eco_list.tsv``); sign-off's
       equiv check proves both registers
   * - T7
     - minor
     - Each sign-off run draws 40 of 198 DRC windows (runs/011), and the new
       metal is all that the new masks hold.
     - The windows that hold a wire of a touched net (63 in runs/026) are
       listed by ``scripts/drc_windows.py --eco-list``, and four seeds beside
       the release run's own draw cover them.
     - ``make metal_drc_coverage`` (runs/026)
   * - D1
     - serious
     - Revision 3's testbench fails at two lanes by construction: the carry
       case's 32,843 beats need about 65,700 cycles against a 40,000-cycle
       watchdog, the status run needs about 69,800 against 60,000, and the
       T4 check expects each ``reserved_credit`` beat on the edge after the
       one before, where two lanes take one every second edge.
     - ``2lane/bench.patch`` raises the carry watchdog to 70,000 and the
       status watchdog to 75,000, and takes T4's spacing from
       ``+beat_spacing``, which the derivative's design file sets to 2. Four
       further changes that two lanes needed follow in the same patch, each
       with its failing run, and one new check in test=config kills a
       surviving mutant.
     - Every run of the derivative's design file on the RTL (sign-off's bench
       check) and on the synthesized and final netlists (gatesim); the runs
       take about 2 s of simulation against the 40 s budget (runs/028)
   * - D2
     - serious
     - The area estimate grew the first two-lane synthesis by only the
       frozen netlist's 0.35%, leaving out 181 um2 of later changes that do
       not depend on the lanes, so the die at 52% came within 20 to 130 um2
       of the first cap.
     - The outline is derived from the derivative's own synthesized netlist
       (6,911.9 um2, runs/027): a 146.556 x 90.72 um core and a
       150.876 x 95.04 um die (14,339 um2), under the locked cap of
       14,600 um2.
     - Sign-off's goal ``die_area_um2``; the own utilization check at freeze
       and in the layout
   * - D3
     - serious
     - The ready watch's planned fault, one FIFO entry fewer, is not caught
       at two lanes: at most 10 of the 12 entries are in use.
     - At two lanes the watch checks exactly one low ``s_axis_tready`` cycle
       after each transfer and no other through a subframe-major tile's
       output bursts. Its faults sit at the boundary (9 entries, or every
       credit returned 5 cycles late), and a copy with 11 entries must pass,
       as the two entries of margin say.
     - ``make lane2_ready_watch lane2_ready_watch_fault`` (runs/028)
   * - D4
     - minor
     - A core of 333 rows puts the SRAM band's bottom off the 0.048 um M4
       grid, and the floorplan script stops.
     - The core height is 42 x 2.16 um (336 rows), so the band's bottom lies
       at 59.28 um, 1,235 M4 pitches up.
     - The floorplan script's grid check on the derivative; the own
       floorplan check's grid item
