.. ============================================================================
.. release.rst : release notes of Goji-SFRX 1.5
.. ============================================================================

===========================
Goji-SFRX 1.5 Release Notes
===========================

1 Release
=========

Release 1.5 of Goji-SFRX, the SpaceFibre receiver chip in IHP SG13G2, is commit 74c610e, and the
commits after it change documents and run records only. It mends three faults of release 1.4 in
the RTL and the constraints, and both layouts are built again from the RTL with them. Release 1.4
(4fa5399) stays buildable at its commit.

Both layouts were built from fresh clones with empty build folders on eight threads, side by side:
run R30 at eight channels and run R31 at ten. Each started at 952989d and was brought forward to
790e318 before its sizing round (section 2), rebuilding only from the first stage whose inputs had
changed. Each clone then ran ``make signoff SIGNOFF_FLAGS=--record`` and, after the recording run's
rows were written, ``signoff run ... --release`` on the same build. The verdicts are

::

   R30  make signoff --record          SIGNOFF OPEN sfrx_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record
   R30  signoff run --release          SIGNOFF FAIL sfrx_chip (not signed off): 30 passed; failed: routing, rebuilt; not applicable: frozen, levels
   R31  make signoff --record          SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R31  signoff run --release          SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
   R30  signoff run --release, again   SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Neither configuration is signed off. At both counts every check of the sign-off command passes
but the routing top-layer count, which counts the signal ports' bond pads on TopMetal2 as nets
above Metal5 (the ``tool:`` rows of ``signoff/pending``; the own check ``signal-layers`` stands in).
It is open in the recording runs and fails under the release bars. R30's release run also failed
the hand-off check on a header line: its clone held the views of a520692, whose first line still
named release 1.4's run, while its build folder held them with R30's name (386d1bc changes that
line only). ``signoff run --only rebuilt`` after pulling 386d1bc passes 13 of 13, and the release
run on the same build, run again at 0e4f87e, gives the last line above. R30's recording run had no
lock copy beside its clone, so its lock check was not applicable; the later runs' lock checks pass.
R31's release run ran at db5c687 on its recording run's build. Of the own checks, ``make
clock-tree`` fails at eight channels (section 3); every other own check passes at eight channels,
and every own check at ten. The run record is ``runs/r30_r31_release15.rst``.

2 Changes since 1.4
===================

The changes are listed in the following table.

==================================== ===========================================================
Change                               Effect
==================================== ===========================================================
Broadcast order                      The drain holds a frame start while a broadcast waits
                                     behind the one whose last word is still in the pipeline,
                                     so every waiting broadcast goes ahead at a frame boundary
                                     (Goji-SFRX Interface Specification, sections 5.4 and 10).
                                     Before, a ready frame took the boundary in the two to three
                                     cycles before the previous broadcast's pop.
SPI reset release                    The SPI side of the register handshake leaves reset through
                                     a reset synchronizer on ``spi_sclk``, so that ``rst_n``
                                     released inside a frame loses the access or serves it at its
                                     own address (interface specification, section 10). The
                                     crossing waiver that assumed ``spi_sclk`` stands still while
                                     ``rst_n`` rises is gone.
``core_clk`` duty cycle              Paths between the rising and falling edges of ``core_clk``
                                     and the host outputs against ``host_clk`` carry 5% of the
                                     period (0.472 ns) on top of their uncertainty, at setup and
                                     hold, for the 45% to 55% duty that the integration notes
                                     allow.
Host output hold                     After the tree, ``flow/host_hold.tcl`` sizes the
                                     ``host_clk`` divider flop and its test-mode multiplexer up
                                     and adds delay cells in front of any host pad whose hold is
                                     still below 0.3 ns on the estimated wires.
Sizing round                         ``flow/eco.tcl`` repairs antennas in the sizing round as in
                                     the other rounds, where it stopped before.
Checks                               Testbench cases for both RTL faults, a sign-off fault that
                                     takes the broadcast mend out again, and the own check
                                     ``make duty-term`` with its self-test, in CI.
Release 1.4.1                        Its ECO stages, patches and benches leave ``make signoff``
                                     and CI (section 6).
==================================== ===========================================================

The tests and what failed before each mend are listed in the following table.

=============================== ======================================= ===========================================
Fault                           Test                                    Before the mend
=============================== ======================================= ===========================================
Broadcast order                 scheduler run, four broadcasts under    fails: 0x20, 0x21, 0x22, the frame of
                                ``host_stop`` ahead of a frame of       channel 1, then 0x23; the model's order
                                channel 1; every run, the model's       check also fails the limits, queues and
                                order check; sign-off's fault           hazards runs
                                ``bcast_behind_frame``
SPI reset release               sign-off's crossing check without the   fails: ``rst_n`` reaches
                                waiver; reset_steps run, ``rst_n``      ``hold_addr_q`` and 43 more flops with no
                                released at edges 15, 16 and 17 of a    synchronizer (placed database of
                                write and a read                        release 1.4's RTL); the bench cases pass,
                                                                        since a zero-delay simulation cannot show
                                                                        flops leaving reset one by one
``core_clk`` duty cycle         ``make duty-term``: the uncertainty of  its self-test strips the term from a copy
                                the host outputs and of both            of the constraints and sees 6 of 6 checks
                                half-cycle directions, setup and hold,  fail; on the mended RTL's tree without the
                                in modes func and bist                  sizing, host output hold was -0.404 ns
=============================== ======================================= ===========================================

3 Eight-Channel Chip
====================

The figures of R30 against release 1.4's run R27 are given in the following table, at the slow
corner unless named. R27's host output figures are read without the duty-cycle term, R30's with
it.

=============================================== ================= =================
Figure                                          R27 (1.4)         R30 (1.5)
=============================================== ================= =================
Setup, func and bist (ns)                       +0.221            +0.202
Setup, shift (ns)                               +17.584           +17.312
Hold, every mode and corner (ns)                +0.079 (fast)     +0.088 (fast)
Host outputs, setup and hold, slow (ns)         +3.895, +0.189    +3.154, +0.284
Host outputs, setup and hold, fast (ns)         not read          +4.118, +1.227
Clock power, sustained window (mW)              19.58             19.67
Leakage (mW)                                    0.01371           0.01394
Insertion, sign-off's extraction (ns)           2.091 to 2.249    2.060 to 2.557
Skew, sign-off's extraction (ns)                0.159             0.497
Insertion, magic-derived rules (ns)             2.355 to 2.684    2.364 to 3.169
Skew, magic-derived rules (ns)                  0.329             0.805
Tap net, worst via (share of allowed current)   25.9%, 2 cuts     15.2%, 2 cuts
Clock-rule vias, single cuts from Via2 to Via4  0 of 178 nets     0 of 172 nets
Clock-rule tapers over 3 um, Metal3 to Metal5   0                 0
Static IR drop, sustained and BIST windows      0.31%, 0.40%      0.31%, 0.41%
Cell area (um2)                                 637,266           646,104
Cells at synthesis, placed                      27,179, 34,933    27,102, 35,312
Utilization (%)                                 56.6              56.8
Spare cells and tie cells, free                 666 and 259, all  666 and 259, all
RTL simulation of the twelve bench runs (s)     27.9              40.1
=============================================== ================= =================

Setup lost 19 ps, on the same worst path from a channel's write pointer to the frame checker. The
host outputs keep +0.284 ns of hold at the slow corner with the 0.472 ns duty-cycle term, against
+0.189 ns without it in R27, so the sized ``host_clk`` source gained them 0.567 ns. It took 0.269 ns
from their setup, which keeps +3.154 ns with the term. The tree is worse: the branch that feeds
channels 6 and 7 in the north-east arrives about 0.3 ns after the others (its SRAM clock pins at
2.557 ns on sign-off's extraction, against 2.060 ns at the earliest register), and the repair
rounds balance only early sinks. The skew of 0.497 ns on sign-off's extraction meets the
requirements' 0.6 ns and misses the specification's 0.3 ns target. On the kit's magic-derived rules
the skew is 0.805 ns at the slow corner and 0.603 ns at the typical corner, over the requirements'
0.6 ns limit, so ``make clock-tree`` fails. The flow's clock report read a latest arrival of
2.412 ns after the tree stage and 2.716 ns after detailed routing, so the late branch comes from
routing: the east arm's wire to the column's north half runs round the column's outer edge, 2,880
um for pins whose box has a half-perimeter of 1,417 um, and reaches the branch heads there with a
1.04 ns slew on the magic-derived rules. Of six repairs tried on the routed database, five routed
the arm the same way again; the sixth, leg buffers at the arm's place with the arm moved into the
logic, routed it directly and gave 0.351 ns, and is not in R30's layout (run record, section 5). The bench's RTL simulation
time was measured with R31's sign-off run beside it.

4 Ten-Channel Derivative
========================

The figures of R31 against release 1.4's run R28 are given in the following table, at the slow
corner unless named. R31's own checks after sign-off all pass.

============================================== ================ ================
Figure                                         R28 (1.4)        R31 (1.5)
============================================== ================ ================
Setup, func and bist (ns)                      +0.172           +0.209
Setup, shift (ns)                              +16.620          +16.202
Hold, every mode and corner (ns)               +0.054 (fast)    +0.016 (slow)
Host outputs, setup and hold, slow (ns)        not read         +3.081, +0.016
Host outputs, setup and hold, fast (ns)        not read         +4.220, +1.140
Slews over the limit                           1 (SRAM pin)     0
Insertion, sign-off's extraction (ns)          2.467 to 2.718   2.381 to 2.669
Skew, sign-off's extraction (ns)               0.251            0.288
Insertion, magic-derived rules (ns)            2.820 to 3.333   2.816 to 3.333
Skew, magic-derived rules (ns)                 0.513            0.516
Clock-rule vias, single cuts from Via2 to Via4 0 of 196 nets    0 of 181 nets
Static IR drop, sustained window               0.36%            0.34%
Static IR drop, BIST window                    not read         0.46%
Cell area (um2)                                742,289          739,876
Cells at synthesis, placed                     30,856, 41,117   30,819, 40,885
Spare cells and tie cells                      774 and 301      810 and 315
RTL simulation of the twelve bench runs (s)    48               41.2
============================================== ================ ================

The slew at channel 3's SRAM pin of R28 does not recur. The worst hold path is now a host output at
the slow corner, ``host_data[22]`` with 16 ps, which the duty-cycle term takes 0.472 ns from; the
host-hold step aims at 0.3 ns on the estimated tree and placed no delay cell, because the estimate
read more than that. The tree's insertion delay misses the 2.5 ns target by 0.169 ns, against
0.218 ns in R28, and its skew meets the 0.3 ns target on sign-off's extraction. Global placement
filled 45 tiles to 25% instead of 43, so the spares are 810, 3.1% of the 25,905 logic cells, 0.1
point over the upper end of section 3.7's range; all of them are free.

5 Release 1.4.1
===============

Release 1.4.1 would make the error counters stop at 0xFFFF (Goji-SFRX Interface Specification,
section 7.3) as a metal-only ECO on the spares of release 1.4 (specification section 3.8). It is not
released. Its ECO was built on release 1.4's layouts, which this release replaces, and none of it
is in release 1.5's RTL. Its patches, unit bench, ECO stages (``make ECO=eco1``), layer comparison
and ECO configurations stay in the tree, outside ``make signoff`` and CI, and run at commit 49c47e2
on release 1.4's bases, whose release notes give the state of its two trials (run R29): the second
routed clean and missed setup to the counters by 2.857 ns.

6 Open and Not Covered
======================

* The eight-channel ``core_clk`` tree: skew 0.805 ns on the magic-derived rules, over the
  requirements' 0.6 ns, and 0.497 ns on sign-off's extraction, over the 0.3 ns target (section 3);
  a repair on the routed database that meets the limit was tried and is not in the layout.
* The routing top-layer count (``tool:`` rows) at both counts.
* The ten-channel tree's insertion delay against the 2.5 ns target (2.669 ns at the slow corner).
* The ten-channel host output hold at the slow corner, 16 ps with the duty-cycle term.
* The testbench cases of the SPI reset release pass on release 1.4's RTL as well.
* The scan chain ends of chains 5, 6 and 7.
* The ID register reads the same in releases 1.4 and 1.5.
* The six-channel outline is placed only (R13) and has no design description.
