.. ============================================================================
.. design_review.rst : findings of the plan review and their fixes
.. ============================================================================

=======================
Goji-SFRX Design Review
=======================

1 Review
========

The plan was reviewed against the requirements before design work. Concrete cases were worked
through it step by step, its budgets were recomputed and only faults that could be shown with a
failing case were reported. R1 to R9 came from the first pass and R10 to R15 from a second pass over
the revised plan. R16 was found by global routing of the placed chip. R17 to R19 came from a reading
of the floorplan, power grid, clock tree and BIST sections as they stand after the first sign-off,
against their budgets. D1 to D4 cover the ten-channel derivative, D4 found by its first routed
build. C1 to C10 came from a review of the clock rules and the ten-channel clock top of release 1.3
(specification sections 4.5 and 5.2 to 5.5) against the requirements, before that release's
builds, and L1 to L6 cover the release's other findings. H15 to H18 came from a review of release
1.3 against the requirements, before the builds of release 1.4. M1 to M8 are the counterexamples
that the protocol models found in the receive rules and the commit pipeline (Goji-SFRX protocol
models, section 5). Every fix below is part of the Goji-SFRX Specification and the Goji-SFRX
Interface Specification.

2 Findings
==========

The findings are listed in the following table. A finding passes when the test or run that covers
it exists and passes on the current RTL, protocol models or placed database. Otherwise it stays
open, and the state says what is missing. Testbench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With channel 3 holding 16 committed 64-word frames under ``host_stop``, a resent frame or a
       frame whose EOF lost its K flag kept writing and overwrote the oldest undrained frame, which
       was later delivered as good.
     - high
     - A word is written only while its frame holds fewer than 64 words, the write pointer is less
       than 1024 ahead of the read pointer and the channel is in range and enabled. A refused
       write marks the frame refused. A slot's token is requested only after its last word is
       read.
     - testbench run ``limits``: channel 2 filled with 16 frames of 64 words under ``host_stop``, a
       duplicate into it, a lost EOF, channels out of range, every word checked at the host
     - passes
   * - R2
     - Frame 7 had a CRC error, but E had already moved to 8 in the CRC stage, so the NACK named
       the wrong frame or the replayed frame 7 was refused for ever.
     - high
     - The CRC stage only compares. E, the ACK number and the commit pointer change together in
       the commit stage, with a bypass for sequenced items less than three cycles apart.
     - protocol models (pipeline model, self-test mutant ``commit_pipeline_no_bypass``). Testbench
       run ``retry``: a bad frame followed by FCTs one lane word apart.
     - passes
   * - R3
     - With only a two-cycle setup multicycle on the host outputs, setup was checked over 23.6 ns
       and hold demanded 6.77 ns of delay, so hold repair would miss the board's setup by about
       1.1 ns while sign-off passed.
     - high
     - ``set_multicycle_path 2 -setup -start`` and ``set_multicycle_path 1 -hold -start`` from the
       host output registers to ``host_clk``. Setup is checked over 14.15 ns and hold against the
       next launch.
     - the pair in the ``func`` constraints, which the early sign-off run finds matching paths
       and carrying reasons on the placed database. The launch-phase assertion of every testbench
       run. A ``func`` timing report of the host ports.
     - passes: sign-off of run R10 times the host outputs against the propagated ``host_clk``,
       setup +0.448 ns and hold +1.13 ns at the slow corner
   * - R4
     - A BIST started while channel 5 held three committed frames left pointers that described
       frames of zeros, which were sent when ``host_stop`` fell, and a running drain broke the
       SRAM rule around ``BIST_EN``.
     - high
     - A start is accepted only with the lane in reset, the drain idle and every channel empty,
       and is otherwise refused with a status bit. Memory enables are low from one cycle before
       to one cycle after each ``BIST_EN`` change. The end of the test clears the channels.
     - testbench run ``bist``: starts refused with data buffered and with a frame open, a full
       march followed by traffic. Testbench run ``hazards``: starts refused without
       ``LANE_RESET`` and with a word in the output FIFO, a start with sideband words pending. The
       SRAM enable check bound into every SRAM (Goji-SFRX Testbench, section 4.4), run with
       ``bist`` and ``hazards``.
     - passes since the BIST controller raises ``BIST_EN`` one cycle earlier. On the RTL of
       commit 41566c5 the SRAM enable check failed at every ``BIST_EN`` rise, because the
       march's first write enable came in the cycle after the change.
   * - R5
     - ``rst_n`` asserted just after an SPI write cleared the core side of the handshake but not
       the SPI side, so the core repeated the old write into the freshly reset registers.
     - medium
     - ``rst_n`` clears the SPI request toggle and holding register asynchronously, and the core's
       copy of the toggle follows its synchronizer during reset.
     - testbench runs ``resets`` and ``reset_steps``: ``rst_n`` stepped across the handshake of an
       SPI write and of a read, register read 200 ns after the release
     - passes
   * - R6
     - A drain that lost 5 host cycles per frame change still showed 50.0 words per microsecond,
       because 8 x 1024 words of buffering took about 10 ms to fill.
     - medium
     - The sustained run sets every credit limit to 2 slots and asserts that buffer occupancy
       stops growing over its measurement window. With a drain that loses 5 host cycles per frame
       change, occupancy still grew too slowly to show within the run, so the run also asserts
       that the host bus never idles while a frame acknowledged more than 400 ns earlier waits.
     - testbench run ``workload``; the fault ``tests/faults/slow_drain.patch`` fails it
     - passes: ``workload`` passes on the RTL and fails with the slowed drain
   * - R7
     - A 300 um margin left no room for the core ring behind pad rows at 140 um and 180 um deep
       I/O cells, so the core would shrink to 2,170 um at 62% utilization.
     - medium
     - A margin of 400 um per side. With the area of the first synthesis the die is 3,006 um at 8
       channels.
     - outline derivation of the floorplan stage, floorplan check of utilization and outline on
       the placed database
     - passes
   * - R8
     - The march on all eight SRAMs draws about 45 to 58 mW, about 4.7 mA per SRAM, against a grid
       planned for 25 to 40 mW, and the sign-off power checks see only the sustained run.
     - medium
     - The Metal5 straps and the Via4 and TopVia1 arrays over the SRAM columns are sized for the
       BIST current, and the IR and current-density scripts also run on a BIST window.
     - current-density report of the BIST window beside that of the sustained run
     - passes on run R10's routed grid: 40.0% of the derated limit at worst in the BIST window,
       42.1% in the sustained run (own current-density check on sign-off's currents, run R10b)
   * - R9
     - At 10 channels five rows with 150 um channels and 30 um gaps need 2,687 um, against a 52%
       core of about 2,590 um.
     - medium
     - At 10 channels the rows abut back to back, the channels narrow to 120 um and the south
       strip to 100 um, for a stack of 2,387 um.
     - floorplan run at 10 channels, needed only if the count is set to 10
     - replaced by R19: this stack reaches into the keep-out in the east column. The
       arrangement of R19 was placed in run R13 (``CHANNELS=10``), with no global-route
       overflow and +0.112 ns of placed setup slack; not routed or signed off.
   * - R10
     - A CRC-good, in-sequence frame for a disabled channel was refused, NACKed and replayed for
       ever, and since E never advanced every other channel stalled too. A channel at or above
       ``CHANNELS`` or a 65-word frame did the same.
     - high
     - Such a frame is discarded, E advances, an ACK is requested, its token returns and
       ``REFUSED`` counts it. NACK is kept for faults that a replay can cure.
     - testbench run ``limits``: disabled channel, out-of-range channel, 65-word frame. Protocol
       models (message model, with ``CHAN_ENABLE`` changed by software).
     - passes
   * - R11
     - A bit error turned the number of frame 5 into 4 and failed its CRC, but the frame was taken
       for a duplicate and ACKed, so no retry was requested and the frame was lost if it was the
       last one sent.
     - high
     - The sequence number of a bad item is never used. Every CRC failure requests a NACK, and
       only a CRC-good duplicate requests an ACK.
     - testbench run ``retry`` with a CRC error that turns a frame's number into a duplicate's.
       Protocol models (message model, corrupted EOFs with any number).
     - passes
   * - R12
     - The end of the BIST cleared the credit counters, so the chip granted 16 more tokens for the
       same 16 slots, and the 17th good frame overflowed the boundary queue after it was
       acknowledged.
     - high
     - The end of the BIST clears only the pointers and boundary queues and keeps the credit
       counters, which stay valid because the channels were empty.
     - testbench run ``bist``: no new FCT_REQ over the march, channels empty and credits kept at
       its end, traffic afterwards
     - passes
   * - R13
     - Broadcast frames had no storage, credit or host marking, so a broadcast either blocked all
       channels through NACK replays or became a 17th entry of a full boundary queue.
     - high
     - A 4-entry broadcast buffer with its own commit, sent between data frames on channel 15 of
       the host bus. A good broadcast that finds it full is acknowledged, dropped and counted.
     - testbench runs ``workload`` (a broadcast every 8 frames) and ``limits`` (a broadcast into
       the full buffer)
     - passes
   * - R14
     - Clearing ``LANE_RESET`` during a BIST let a frame be committed and acknowledged while the
       SRAMs were on their BIST ports, and the final clear then lost it without an error.
     - high
     - The hardware holds the lane capture and FIFO in reset from the accepted start until the
       final clear, and ignores ``LANE_RESET`` writes while the BIST runs.
     - testbench run ``bist``: ``LANE_RESET`` written to 0 during the march and an FCT sent on the
       lane meanwhile
     - passes
   * - R15
     - The plan left open whether a word launched after ``host_stop`` rose was transferred and
       whether stop held back sideband words, so an FPGA could lose or duplicate words.
     - high
     - Every rising ``host_clk`` edge with ``host_valid`` 1 transfers a word. At most 3 words
       follow the first edge with ``host_stop`` 1, sideband words included, and transfers resume
       within 4 host cycles.
     - testbench run ``host_stop``: 32 stops raised at eight phases of the host cycle, no word lost
       or repeated
     - passes
   * - R16
     - With the SRAM columns in the middle of the core, the logic lay in a ring around them and a
       vertical route could pass the stack only in the 40 um gap between the columns. Global
       routing overflowed by 1,730 and, with the gaps kept free of cells, still by 479, and the
       drain's read path missed setup by 2.7 ns on the detours.
     - high
     - The columns stand flush with the core's west and east edges, and all logic lies between
       them, where vertical routes run freely.
     - global route of run R06: no overflow, setup +0.052 ns after repair
     - passes
   * - R17
     - Section 4.3 divided the logic's 40 mW, a figure at 1.2 V, by 1.32 V and gave 74 mA for the
       BIST window. At 1.32 V the logic draws about 36.7 mA and the SRAMs 58 / 1.32 = 43.9 mA, 77
       to 81 mA in all, so twice the even share of one of the five VDD pads is 31 to 32 mA,
       against a pad connection sized for 30.2 mA (4.5 um of TopMetal2).
     - low
     - Currents from 1.2 V figures are scaled by 1.1 to 1.32 V. The pad connections are sized for
       twice the even share of 81 mA, the larger of the planned window and run R10's 58.1 mA.
       That is 32.4 mA per pad, which needs at least 4.9 um of TopMetal2 or 5.2 um of TopMetal1,
       8 TopVia2 cuts and 56 TopVia1 cuts. Every VDD and VSS pad has its own 20 um strap to the
       core ring, with a TopVia2 array wherever it changes layer; on a VDD pad a strap on
       TopMetal2 ends on the pad's own plate over its rail, which the pad's cuts join.
     - current-density report of the sustained and BIST windows, with the pad-to-ring straps and
       their via arrays
     - passes: in run R15 the worst pad strap carries 13.7 mA in the BIST window, 10.2% of the
       allowed current, and its TopVia2 array 6.5%
   * - R18
     - Section 3.2 said that the pads of each edge are spread evenly over its row. Read that way,
       the 14 north pads stand 169 um apart, and ``host_data[31]``, ``host_chan[0]`` and
       ``host_chan[1]`` fall in the west half (x 1,081, 1,250 and 1,419 um), although the host
       pads of the north edge belong in its east half.
     - low
     - The floorplan script divides each edge's row among all positions of its pad list, the
       empty ones included (22 on the north edge, 107 um apart), which puts the north host pads
       at x 1,550 to 2,299 um. Section 3.2 now says so, and the pinout gives every host pad's
       edge, half and center.
     - floorplan check of the placed database (host pads of the north and south edges east of
       the die's middle)
     - passes: the floorplan check passes on run R10's database (own checks of run R10b), whose
       pad lists and placement script are the current ones
   * - R19
     - At 10 channels the stack of R9 puts five rows, 2,387 um high, into a core of 2,427 um. In
       the east column the fifth row (y 1,881 to 2,267) and its channel (y 2,267 to 2,387) reach
       into the keep-out, which spans x and y from 2,127 um in core coordinates. The east column
       holds only four rows below the keep-out, and six rows in the west column need 2,672 um.
     - medium
     - Five rows in the west column, four in the east column at the 8-channel rows and the tenth
       SRAM at the south edge of the logic region, centered between the columns, with its pins
       up. Two corridors of about 187 um remain beside it. The floorplan stage derives a core of
       2,452 um (52.0%) and a die of 3,254 um from the ten-channel netlist.
     - floorplan run at 10 channels through placement and a global route
     - passes through placement: run R13 placed it with 54.2% placed utilization, no
       global-route overflow and +0.112 ns of setup slack (slow corner, ideal clocks). Not
       routed or signed off; the released design stays at 8 channels
   * - D1
     - At ten channels the count-dependent parts of the register map (ID, the CHAN_ENABLE reset
       value, BIST_FAIL of channels 8 and 9, the per-channel registers of n = 8 and 9, the
       unmapped n = 10 to 15) and the host codes 8 and 9 had never been simulated, so a width
       left at eight channels anywhere in the RTL would go unseen.
     - medium
     - The interface specification gives the ten-channel values (section 7.4), and the testbench
       follows ``CHANNELS`` in every check.
     - testbench runs ``registers``, ``bist``, ``hazards`` and ``workload`` at ten channels
       (``signoff/sfrx_chip_c10.toml``, bench, coverage and mutants; in CI as ``ci-derivative``)
     - passes: every run at ten channels, 50.0 Mwords/s, retry latency 13.53 cycles, all ten
       BIST_FAIL bits set by BIST_CHECK, coverage 100% and 99.3%, mutants 27/30 and 19/20
   * - D2
     - The derivative changes files that act beside or after the eight-channel chip's final DEF
       (the define, the testbench, the hand-off and IR feed steps, the sign-off configuration and
       the record file). An unintended change there would alter release 1.1.
     - high
     - The eight-channel configuration keeps its tables (the shared part moves to
       ``signoff/sfrx_chip.common.toml``), the define defaults to 8, and the derivative gets its
       own folders, configuration and record rows.
     - run R24: a fresh clone built and signed off at eight channels after the derivative's
       changes, compared with R20
     - passes: R24's final DEF, GDS, netlist and SPEF equal R20's, its views equal the committed
       ones, and its verdict is R20's with the record check passing on R20's rows
   * - D3
     - One record file holds every configuration's main figures. A derivative's ``--record`` that
       rewrote the file could replace or move the eight-channel chip's rows.
     - medium
     - The derivative records under its own name, ``sfrx_chip_c10``, and the sign-off command
       keeps the rows of other names.
     - run R23's ``--record`` and a comparison of the ``sfrx_chip`` rows before and after it
     - passes: R23 added 18 ``sfrx_chip_c10`` rows and left the 18 ``sfrx_chip`` rows as they
       were, and R24's record check passes on them
   * - D4
     - At ten channels global routing put four antenna diodes on the west column arm, whose
       eight branch loads then counted twelve, and the first ECO round split the arm by x alone.
       Channel A's gap registers were fed from near channel C and came 0.5 ns late: 0.693 ns of
       skew on sign-off's extraction, over the 0.6 ns limit (run R21).
     - high
     - The clock fanout split leaves antenna diodes aside, as sign-off's fanout check does.
     - run R23's clock-tree checks on both extractions; R24 shows the eight-channel chip
       unchanged
     - passes on sign-off's extraction: R23's skew is 0.327 ns. Open on the magic-derived rules,
       where R23 reads 0.700 ns and 3.688 ns at the slow corner (own pending item
       ``clock_tree_c10``)
   * - C1
     - The rule asks for double-cut vias from Via2 to Via4, but nothing checked that the router
       draws them, and OpenROAD's router and checker are partly written for single cuts.
     - high
     - An own check counts the cuts of every via on the rule nets of the final DEF and fails on a
       single cut from Via2 to Via4 (``make clock-rule-vias``, seen to fail on a case and on run
       R23's layout). Sign-off's DRC judges the cut spacing.
     - ``make clock-rule-vias`` on runs R25 and R26
     - passes: no single cut from Via2 to Via4 on 178 rule nets (R26) and 196 (R25); DRC clean
   * - C2
     - At ten channels the tree is not the eight-channel structure: the trunk of 1,949 um needs two
       buffers, the tap would drive nine loads and the west arm ten, so the fanout split adds
       levels that the plan does not state.
     - medium
     - Section 5.2 states the ten-channel top. The tenth SRAM's arm is fed from the nearest trunk
       net, so the tap keeps eight loads, and a column half with two pin channels gets a leg.
     - run R25's tree stage log (``core_clk top``, no split at the tap)
     - passes: the tap drives eight loads at ten channels, and the tree stage split no tap net
   * - C3
     - The column arms are the longest unbuffered clock nets. At ten channels the west arm runs
       about 3,300 um to channel C, its wire delay on the magic-derived rules puts the row-5 pins
       0.3 to 0.5 ns late, and the slew at its loads reaches 0.6 ns (run R23).
     - medium
     - A leg buffer for each column half that holds more than one pin channel, the wide rule on
       arms and legs, and the arms placed outside the columns.
     - clock-tree checks of run R25 on both extractions
     - passes: R25 reads 2.830 to 3.256 ns and 0.426 ns on the magic-derived rules, 2.400 to 2.656 ns and 0.256 ns on sign-off's extraction (slow)
   * - C4
     - Section 4.5 gave double-cut and 0.40 um segments 2.40 pF, but every net leaves its driver
       through a single Via1 and a 0.20 um Metal2 hop, and the claim that no net drives more
       than 0.4 pF did not hold for the tap and west arm nets at ten channels.
     - medium
     - Section 4.5 holds every rule net's whole load to the Via1 and Metal2 limit (1.20 pF for
       ``core_clk``) and names the magic-derived maximum extraction. The trunk check follows the
       tree through its buffers and reports each net.
     - ``make clock-trunk-tree`` on runs R25 and R26
     - passes at eight channels: tap net 13.5%, through double cuts. At ten channels the check stops at the first trunk net (7.8%), which feeds two buffers, and does not reach the tap net: open
   * - C5
     - The rule query left out branch nets to which balancing had moved a sink and would have
       put the rule on nets too short to gain from it, at dense pins.
     - low
     - Nets whose loads are all tree buffers take a rule, which the router can carry (with the
       rule on mixed nets global routing stopped, GRT-0229). Nets spanning less than 60 um keep
       the default rule. The rules are assigned once at the tree stage and kept by all three ECO
       rounds.
     - run R25's global route: no overflow
     - passes: global-route overflow 0 in R25 and R26
   * - C6
     - At a double-cut via the pad reaches 0.32 um beyond the wire, so a rule net takes one more
       track there, which global routing does not count.
     - low
     - Stated in section 5.5. The detailed router keeps the rule's spacing from the pad.
     - detailed routing and DRC of runs R25 and R26
     - passes: detailed routing and DRC clean in R25 and R26
   * - C7
     - A 0.20 um Metal2 wire at 0.74 um spacing blocks the same three tracks as a 0.40 um wire,
       so the reason given for keeping Metal2 narrow did not hold, and two rule pins on one
       buffer needed access points two tracks apart.
     - low
     - Metal2 keeps the default width and spacing in both rules.
     - runs R25 and R26
     - passes
   * - C8
     - Both OpenRCX rule sets charge a 0.40 um wire the resistance of a 0.20 um wire and add its
       ground capacitance, so on both extractions used for the limits a wider wire reads slower.
     - low
     - Only the long nets, whose resistance calls for it, are 0.40 um wide (``clock_wide``); the
       other rule nets are 0.20 um (``clock_top``).
     - clock-tree checks of runs R25 and R26
     - passes: the limits hold on both extractions at both counts
   * - C9
     - A spacing that leaves the second track free keeps the same neighbours as the previous
       rule, and section 5.4 had no coupling figures at the rule's spacing.
     - low
     - The long nets leave the third track free. Section 5.5 gives the two-wire figures on every
       clock layer.
     - ``make two-wire-extraction``
     - passes
   * - C10
     - Arithmetic: a gated register lies behind four buffers, the extra reach to channel C is
       about 980 um, and the deck gives 0.44 ohm per um at 0.20 um.
     - low
     - Corrected in sections 3.6, 5.2 and 5.5.
     - reading of the specification
     - passes
   * - L1
     - The flow timed with the kit's cell library (revision 0.1.4) and its own extraction, while
       sign-off reads the flow scripts' copy (0.1.3): run R23's flow read +0.045 ns of setup where
       sign-off read +0.270 ns, so the ECO repaired paths that sign-off passes.
     - medium
     - Every stage reads sign-off's libraries, and each routed stage reads sign-off's own
       extraction of its database. ``make flow-gap`` compares the last stage with sign-off in every
       mode and corner and one path point by point.
     - ``make flow-gap`` on runs R25 and R26; on R23's database the flow's session now agrees to
       the picosecond
     - passes: every mode and corner equal to the picosecond in R25 and R26
   * - L2
     - Sign-off's rules read a minimum-spaced clock wire at 0.67 times magic's capacitance and
       the magic-derived rules at 1.92 times, so neither extraction gives the deck's figure where
       a clock wire has a neighbour at 0.21 um.
     - medium
     - Every clock net above the last buffer level is routed at a spacing where sign-off's rules
       couple nothing and the magic-derived rules couple a fifth to a third of their minimum-
       spacing figure (section 5.5).
     - ``make two-wire-extraction``
     - passes
   * - L3
     - The ten-channel tree missed the requirements' limits on the magic-derived rules: 3.688 ns
       and 0.700 ns at the slow corner (run R23, own pending item ``clock_tree_c10``).
     - high
     - C2, C3 and the wide rule, and the ECO's balancing buffers grouped by place (R23's latest
       sinks hung on one buffer 420 um from one of its flops).
     - ``make CHANNELS=10 clock-tree clock-tree-signoff`` on run R25
     - passes: both limits on both extractions at every corner in R25; row ``clock_tree_c10`` closed
   * - L4
     - The ``core_clk`` tap net ran through a single-cut Via2 at 62.6% of the allowed current
       (run R20).
     - medium
     - Double-cut vias from Via2 to Via4 on every rule net.
     - ``make clock-trunk-tree`` on runs R25 and R26
     - passes: 13.5% at eight channels (R26); not reached at ten, see C4
   * - L5
     - At ten channels the credits allow 160 frames outstanding while rule 3 takes an item as a
       duplicate only at a distance of 1 to 128, and broadcasts and FCTs take numbers outside
       the credits: with ``host_stop`` held a replay of the oldest of 129 items drew NACK(E) where
       ACK(E - 1) belonged.
     - medium
     - The interface specification (section 4.7) bounds the far end to 128 unacknowledged items
       at every channel count.
     - testbench run ``queues`` (replays at distances 128 and 129 with ``host_stop`` held) at
       eight and ten channels
     - passes
   * - L6
     - The ten-channel register and output checks (BIST_FAIL bits 8 and 9, the CHAN_ENABLE reset,
       the ID count, ``host_chan`` codes 8 and 9) had never been seen failing.
     - medium
     - Four faults in ``tests/faults/``, each breaking one of them, listed as sign-off faults of
       the ten-channel configuration.
     - ``make fault-checks`` and sign-off's faults check at ten channels
     - passes: each fault killed by its named check
   * - H15
     - Neither base held a spare gate or flip-flop, so a functional fix after the masks, however
       small, needed a new set of base masks.
     - medium
     - Clusters of 18 spare cells on a 150 um grid over the logic region of both bases, about 3%
       of the logic cells, with their inputs tied (specification section 3.7).
     - ``make spare-cells`` on the final databases of runs R27 and R28. The metal-only ECO of
       release 1.4.1 (specification section 3.8), which takes all its gates from the spares.
     - passes for the bases: 666 spares free after R27's repair rounds and 774 after R28's;
       the ECO on them is open (release notes 1.4, section 6)
   * - H16
     - The counter section of the interface specification made the counters 16 bits wide,
       wrapping from 0xFFFF to 0. An operator who polls them reads a lane that fails hard between
       two readings as a lane with few errors: 70,000 CRC-16 errors read as about 4,500 more, and
       65,536 errors read as none.
     - medium
     - From release 1.4.1 the error counters stay at 0xFFFF, while the traffic counters keep
       wrapping (interface specification section 7.3). The change is a metal-only ECO on the
       spares of release 1.4 (specification section 3.8).
     - The register file unit bench at 8 and 10 channels (``make eco-unit-bench``), which must
       fail on the base RTL (``make eco-unit-bench-base``). The ``registers`` run of the patched
       testbench, which takes PROTOCOL_ERRORS past 0xFFFF through the lane. Sign-off's gate
       simulation of the ECO's netlist and its equivalence check against the patched RTL.
     - open: the unit bench passes on the patched RTL and fails on the base's, and R29's first
       trial passed sign-off's bench, gate simulation and equivalence checks, but no ECO layout
       meets setup yet (R29: -1.017 and -2.857 ns to the counters)
   * - H17
     - The README and the specification put the clock pads' nets on ``clock_wide`` at 0.40 um,
       but the trunk report of run R26 (``runs/r26/clock_trunk_tree.txt``) read
       ``lane_clk_core`` at 0.20 um on Metal3 and ``clknet_0_lane_clk_core`` at 0.20 um on
       Metal2.
     - low
     - R26's DEF shows both nets on their rules, and the check reads the widths right.
       ``lane_clk_core`` is on ``clock_wide`` and 0.40 um wide on Metal3, except a 2.2 um taper
       at the pad pin, where the router narrows the wire to the default 0.20 um. The taper
       carries the whole net's current, so the trunk check's worst segment lies there (16.1% of
       the allowed current). ``clock_wide`` is 0.20 um on Metal2 by the rule itself
       (specification section 5.5). ``clknet_0_lane_clk_core`` is not a pad net but the net
       behind the root buffer, on ``clock_top``, which is 0.20 um on every layer. The wording of
       the README and the specification is corrected. ``scripts/clock_rule_vias.py`` now tables
       each rule's wire length per layer at the rule's width and in pin tapers, and fails on a
       taper over 3 um on Metal3 to Metal5.
     - ``make clock-rule-vias``. On R26 ``clock_wide`` holds 1,062.5 um at 0.20 um and 36.6 um
       tapered on Metal2, 5,392.3 um at 0.40 um and 2.2 um tapered on Metal3, 3,956.2 um on
       Metal4 and 407.0 um on Metal5, and ``clock_top`` is 0.20 um on every layer. The self-test
       case ``tests/cases/clock_rule_vias_faults.def`` holds a planted 40 um taper on Metal3,
       which must fail.
     - passes: R27 and R28 have no single cut from Via2 to Via4 and no taper over 3 um (longest
       2.2 um, at the ``lane_clk`` pad pin)
   * - H18
     - ``flow/eco_size.tcl`` repeated part of ``flow/eco.tcl``, so a change to the repair had to
       be made in both scripts, and could reach the repair rounds and miss the sizing round.
     - low
     - One script, ``flow/eco.tcl``, runs the three repair rounds and the sizing round
       (``ECO_ROUND=4``).
     - Rounds 1 and 4 run again on run R26's saved databases with the old and the new script
       gave byte-identical databases and DEF (md5 of ``9_eco.odb`` beginning 5925e03d, of
       ``12_eco.odb`` b11f9f31 and of ``final.def`` 82a7b950). Rounds 2 and 3 were not compared.
       The new bases R27 and R28 ran all four rounds with the one script.
     - passes: R27 and R28 ran all four rounds with the one script
   * - M1
     - A frame with a bad CRC drew NACK(E) while ``host_stop`` held it back. The far end timed out
       and resent the frame, which was accepted, so the far end received the NACK after the ACK,
       for an item that it had released.
     - high
     - A NACK_REQ not yet launched is withdrawn when E advances.
     - protocol models (message model, self-test mutant ``link_messages_nack_kept``). Testbench
       run ``hazards``: a bad frame and its good copy under ``host_stop``, no NACK_REQ after the
       release.
     - passes
   * - M2
     - With the broadcast buffer full, a broadcast whose EOF was lost drew NACK(E) when the next
       broadcast ended it. Rule 2c then dropped that broadcast in sequence and advanced E with
       the flag still set, so the next error drew no NACK.
     - medium
     - Every advance of E clears the NACK-outstanding flag, under rule 2c as well.
     - protocol models (message model, mixed run). Testbench run ``hazards``: a lost EOF and a
       dropped broadcast with the buffer full under ``host_stop``, then a bad frame that must
       draw a NACK_REQ.
     - passes
   * - M3
     - A lost ACK of the far end's last item left its retry buffer full for ever, because the chip
       does not repeat an ACK.
     - medium
     - The chip never repeats an ACK_REQ or NACK_REQ. The far end resends after a time-out, and an
       item already accepted then draws ACK(E - 1) as a duplicate.
     - protocol models (liveness, self-test mutant ``link_messages_no_timeout``). Testbench run
       ``retry``: an ACK discarded by the far end, a time-out and the duplicate.
     - passes
   * - M4
     - Without a bypass of E, an FCT that closely followed an accepted FCT with the same number
       was accepted twice.
     - high
     - The sequence compare uses E as advanced by the items in the verdict and commit stages.
     - protocol models (pipeline model). Testbench run ``retry``: bad and good frames followed by
       FCTs one lane word apart, duplicates one lane word behind their item.
     - passes
   * - M5
     - An in-sequence frame for channel 12 (rule 2b) was followed one cycle later by an FCT
       repeating its number. A bypass from the commit stage alone accepted the FCT, because the
       frame was still in the verdict stage.
     - high
     - The bypass from the verdict stage counts every good item in sequence that will advance E,
       rule 2b refusals included.
     - protocol models (pipeline model, self-test mutant ``commit_pipeline_no_bypass``).
       Testbench run ``hazards``: frames for channel 12 and for a disabled channel, each followed
       by an FCT of its number in the next core cycle.
     - passes
   * - M6
     - With the boundary queue full, an in-sequence frame was refused by rule 2a and an FCT with
       the same number followed within two cycles. A bypass that counted the frame as advancing
       E called the FCT a duplicate.
     - high
     - The bypass from the verdict stage leaves E unchanged for a frame that the commit stage will
       refuse for space, judged with the refusal of its last word and the queue count that the
       commit stage will see.
     - protocol models (pipeline model, self-test mutant ``commit_pipeline_refusal``).
       Testbench run ``hazards``: frames refused for a full boundary queue, each followed by an
       FCT of its number in the next core cycle, E read while ``host_stop`` holds the requests.
     - passes
   * - M7
     - A drain pop in the same cycle freed the boundary entry for the frame in the commit stage,
       which then committed a frame that the bypass had counted as refused.
     - high
     - The commit stage judges buffer space and queue room with the values at the start of its
       cycle, and a read or pop in that cycle counts from the next.
     - protocol models (pipeline model). Testbench run ``hazards``: the case of M6 with the
       drain's pop swept from 4 core cycles before to 4 after the commit, both verdicts judged
       against the outcome read back.
     - passes: the frame is refused at the first four offsets and accepted at the last five,
       and the FCT gets the other verdict at every offset
   * - M8
     - A rule 2b token return and the drain's read of the last word of an earlier frame fell in
       one cycle, and a counter that applied one change per cycle lost a return.
     - high
     - The outstanding count changes by the sum of all its events in a cycle.
     - protocol models (pipeline model). Testbench run ``hazards``: a rule 2b return swept from 4
       core cycles before to 4 after the drain's read of a frame's last word, the outstanding
       count read back and the tokens granted again.
     - passes

The first pass also corrected one figure. The SRAM data inputs need 1.03 ns of hold at the slow
corner and 0.40 ns at the fast one, while the earlier 0.85 and 0.34 ns belong to the address pins.
