.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

==============
Goji-SFRX Runs
==============

1 Table
=======

Each run is listed in the following table. Setup slack is the slow corner's in mode func, hold the
worse of the slow and fast corners, overflow the global router's total. Placement runs have ideal
clocks. A dash means that the stage did not produce the figure.

===== ======= ================ ======= ======== ======= ======== ===== ========== =========
Run   Commit  Stage reached    WNS ns  TNS ns   Hold ns Overflow DRC   Area um2   Instances
===== ======= ================ ======= ======== ======= ======== ===== ========== =========
R01   5600d9f detailed place    -3.133  -283.90 -        -        -       530,028    28,894
R02   2d82dcc detailed place    +0.001    0.000 -        -        -       542,700    29,488
R03   2d82dcc clock tree        +0.077    0.000 +0.041   -        -       628,815    31,973
R04   2d82dcc global route      -        -      -        1,730    -       -          -
R05   4718821 clock tree        +0.043    0.000 +0.049   -        -       625,861    31,790
R06a  cceaad8 global route      -2.725   -26.60 -        479      -       -          -
R06   f50810e detailed route    -6.592  -171.30 -0.639   0        0       621,187    32,513
R07   1b143cb ECO               -0.610    -6.28 -0.582   0        0       629,187    32,910
R08   b78e2ba whole sign-off    -0.143    -0.29 +0.112   0        0       630,005    32,984
R09   6fee724 whole sign-off    -0.169    -0.32 -0.045   0        0       630,036    32,965
R10   af78605 whole sign-off    +0.252    0.000 +0.095   0        0       649,147    34,469
R10b  f76c49f whole sign-off    +0.252    0.000 +0.095   0        0       649,147    34,469
R11   41566c5 ECO (own)         +0.090    -      +0.041   0        0       -          -
R12   e8f5fd2 whole sign-off    -0.019   -0.019 +0.033   0        0       649,191    34,562
R13a  3a33bb1 detailed place    +0.112    0.000 -        0        -       621,241    33,611
R13b  3a33bb1 detailed place    +0.306    0.000 -        0        -       468,917    25,050
R14   fb4086f whole sign-off    +0.310    0.000 +0.033   0        0       649,207    34,563
R15   1c5ba16 whole sign-off    +0.310    0.000 +0.033   0        0       649,207    34,563
R16   9d51716 whole sign-off    +0.310    0.000 +0.033   0        0       649,207    34,563
R17   d70feee ECO (stopped)     -        -      -        0        -       -          -
R18   9b29f3f whole sign-off    +0.243    0.000 +0.076   0        0       616,629    -
R19   9b29f3f ECO (stopped)     -        -      -        -        -       -          -
R20   e13b974 whole sign-off    +0.284    0.000 +0.080   0        0       621,764    34,034
R21   6818ede GDS (10 ch)       +0.014    0.000 +0.053   0        0       725,054    39,995
R22   6818ede hand-off (8 ch)   +0.114    0.000 +0.055   0        0       621,764    34,034
R23   43a27c8 whole sign-off    +0.270    0.000 +0.073   0        0       723,632    39,907
R24   43a27c8 whole sign-off    +0.284    0.000 +0.080   0        0       621,764    34,034
R25   2d0fc20 whole sign-off    +0.204    0.000 +0.055   0        0       724,706    39,950
R26   2d0fc20 whole sign-off    +0.221    0.000 +0.052   0        0       623,134    34,011
R27   7987bd7 whole sign-off    +0.221    0.000 +0.079   0        0       637,266    34,933
R28   7987bd7 whole sign-off    +0.172    0.000 +0.054   0        0       742,289    41,117
R29   1e4c38c ECO trial (8 ch)  -1.017   -4.807 +0.082   0        170     637,266    34,933
R29b  e19fb4d ECO route (8 ch)  -2.857   -      +0.247   0        0       637,266    34,933
R30   790e318 whole sign-off    +0.202    0.000 +0.088   0        0       646,104    35,312
R31   790e318 whole sign-off    +0.209    0.000 +0.016   0        0       739,876    40,885
R32   18a6bc8 whole sign-off    +0.192    0.000 +0.073   0        0       646,004    35,279
R33   0c2e07f whole sign-off    +0.220    0.000 +0.055   0        0       641,167    35,139
R34   0c2e07f whole sign-off    +0.252    0.000 +0.051   0        0       738,624    40,963
R35   2a3f174 whole sign-off    +0.220    0.000 +0.055   0        0       641,167    35,139
R36   785609a whole sign-off    +0.252    0.000 +0.051   0        0       738,624    40,963
===== ======= ================ ======= ======== ======= ======== ===== ========== =========

R02 to R04 ran on the RTL of commit 6d7c3b8 with the placement, tree and routing scripts of
commit 2d82dcc. R03's setup and hold come from estimated parasitics, one corner a session. R05 is
``make cts`` rebuilt in the project's build folder from commit 4718821, which reproduces R02 and R03
with the committed scripts: placement WNS +0.130 ns with ideal clocks, and after the tree +0.043 ns
setup (slow), +0.079 ns hold (slow) and +0.049 ns hold (fast), core_clk insertion 2.308 to 2.650 ns
with 0.342 ns of skew, lane_clk 0.972 to 1.104 ns with 0.132 ns.

R06a is the committed flow of cceaad8 with global routing as its own stage, before repair. R06's
setup and hold are sign-off's (``signoff run --only parasitics,slack`` on its routed database):
setup in mode func and hold in mode shift, both at the slow corner. The flow's own estimate for
the same database had been +0.052 ns of setup and hold at global route. R07 is R06 with the
calibrated wire estimate and the ECO stage, judged the same way. Its own extracted report reads
+0.018 ns of setup and +0.068 ns of hold, 0.63 ns better than sign-off's setup.

From R08 on, every figure is sign-off's (``make signoff``, every check, modes func, shift and
bist at the slow, typical and fast corners): setup is the func mode's at the slow corner (R08's
shift mode also missed the ``host_clk`` output by 3.21 ns), hold the worst of every mode and corner,
and the DRC column is the router's count. The kit's decks, run by sign-off, found 1.5 million
markers in R07's layout (its front-end fill), 19 in R08's (fill density and the seal ring's
corners), 94 in R10's (spacing between metal fill squares) and none in R10b's. R08 was rebuilt in the project's
build folder from the floorplan; R09 and R10 are ``make signoff`` in a fresh clone with an empty
build folder. R10b is R10's build with the GDS of commit f76c49f.

R11 is the flow of the closing fixes on the RTL of 41566c5, built in the project's build folder to
the routed database and taken through the ECO of commit 4bcdc16 apart; its figures are the flow's
own extraction (setup slow, hold fast). R12 is the closing run (r05_closing.rst): a fresh clone of
4bcdc16 built to the routed database, the ECO and later stages built again at e8f5fd2, judged with
``signoff run --record``.

R13a and R13b place ten and six channels with the flow of commit 3a33bb1 (built before that commit
from the same files), with a global route of the placed database for the overflow figure
(r13_channel_counts.rst). R14 rebuilt R12's build from the power grid with the flow of commit
fb4086f, whose ECO runs in two rounds. R15 is the release run: a fresh clone with an empty build
folder, built through the ECO at fb4086f and signed off at 1c5ba16, whose changes from fb4086f are
the hand-off views, the IR feed points, the pending list and documents (r15_release.rst). Its final
database equals R14's byte for byte, and so do all its sign-off figures. R16, the release run of
1.0.1, is a fresh clone of commit 4369792 built through the ECO and brought forward to 9d51716
before ``make signoff``; its final DEF and database equal R15's byte for byte. R17 and R18 ran the
working tree of the commits listed (the tree from the floorplan), R18 with a preview sign-off that
failed on the clock gates' fanout and slew; R19 was stopped in its first ECO round. R20, the release
run of 1.1, is a fresh clone of ab96497 built through the ECO and brought forward to e13b974 before
``make signoff`` (r17_r20_clock_tree.rst).

R21 to R24 are fresh clones with empty build folders (r21_r24_derivative.rst). R21 built the
ten-channel derivative through the GDS, with the flow's own figures in the table; its clock tree
missed the skew limit on sign-off's extraction. R22 rebuilt the eight-channel chip through the
hand-off views beside it (flow's figures). R23 is the derivative's release run: a clone of 864bc46
built through the GDS and brought forward to 43a27c8 before ``make CHANNELS=10 signoff``. R24
rebuilt the eight-channel chip from 864bc46 and ran ``make signoff`` at 43a27c8; its final DEF
equals R20's byte for byte.

2 Records
==========

* r01_first_placement.rst: first synthesis and placement, the RTL long paths and their fixes.
* r02_routing_corridors.rst: the first global routes, the SRAM corridors and the clock tree.
* r03_edge_columns.rst: SRAM columns at the core edges, the first routed chip and its wire estimate.
* r04_first_signoff.rst: the first whole sign-off runs, R07 to R10b, and what each fixed.
* r10b/signoff_lines.txt and r10b/own_checks.txt: the summary lines of sign-off and of the own
  checks in run R10b, taken unchanged from its log with grep.
* r05_closing.rst: the closing runs R11 and R12, supply pads, keep-out, clock tree, extraction
  correlation and the BIST enable fix.
* r13_channel_counts.rst: the ten- and six-channel outlines through placement, R13a and R13b.
* r15_release.rst: the second ECO round, the preview run R14 and the release run R15.
* r15/signoff_lines.txt, r15/own_checks.txt and r15/worst_paths.txt: the summary lines of sign-off
  and of the own checks in run R15 and its worst paths, taken from its logs and reports;
  r15/handoff_sums.txt: sizes and SHA-256 sums of the hand-off views; r15/bist_final_netlist.txt:
  the summary lines of the BIST bench run on the final netlist; r15/release_lines.txt: the
  summary lines of the sign-off command with ``--release`` on R15's build.
* r16_release.rst: the release run R16 of 1.0.1, its verdicts, the GDS and SPEF sums and the LEF
  check. r16/ holds its summary lines of sign-off, ``--release`` and the own checks, the worst path
  of each path group, the scan-in and scan-out wire of each chain and the hand-off view sums.
* r17_r20_clock_tree.rst: the ``core_clk`` tree from the floorplan and the scan chains from their
  pins, runs R17 to R20, with the figures before and after, and the verdicts of R20, the release
  run of 1.1; r20/layout.png: R20's layout picture. r20/ also holds the summary lines of sign-off,
  ``--release`` and the own checks, the worst path of each path group, the scan-in and scan-out
  wire of each chain, the hand-off view sums and the trunk currents of R16 and R20 followed through
  their buffers (clock_trunk_tree.txt).
* r21_r24_derivative.rst: the ten-channel derivative, runs R21 to R24, with the skew miss of R21,
  the release run R23 and the eight-channel rebuild R24. r21/clock_skew.txt: R21's clock-tree
  figures, the clock path of its latest sink and the loads of the west column arm. r23/ holds
  R23's layout and density pictures, the summary lines of sign-off, ``--release`` and the own
  checks, the worst path of each path group and SRAM, the scan nets, the routed wire around the
  tenth SRAM and the hand-off view sums. r24/ holds R24's comparison with R20 and its sign-off
  summary lines.
* two_wires.txt: two Metal3 wire pairs extracted with both rule sets and with magic, by
  ``make two-wire-extraction``.
* rcx_rules.txt: same-layer coupling of sign-off's extraction rules and of the kit's
  magic-derived rules beside the kit's magic deck, by ``scripts/compare_rcx_rules.py``.

R25 (ten channels) and R26 (eight) are the release runs of release 1.3 (r25_r26_release13.rst).
R27 (eight channels) and R28 (ten) are those of release 1.4, fresh clones of 7987bd7 brought
forward to their hand-off commits (r27_r28_release14.rst), ten channels in ``build/chip_c10``.
R28's setup and hold are the flow's last reports on sign-off's extraction, which equalled
sign-off's in R25; its sign-off run failed the electrical check on one slew. R29
is the first ECO trial of release 1.4.1 on R27's base in R27's clone (``make ECO=eco1 signoff``);
its setup and hold are sign-off's, and its DRC column the kit deck's markers (the router's
check counted 179). R29b is the second mapping on the same base, built to the final database and
the GDS in ``build/chip_eco1b`` and judged by the flow's own reports only: setup and hold are the
worst slack to the counter registers on sign-off's extraction (``eco/touched_paths.tcl``), the DRC
column the ECO router's count after its last pass.

R30 (eight channels) and R31 (ten) are the runs of release 1.5, fresh clones with empty build
folders that started at 952989d and were brought forward to 790e318, whose sizing round repairs
antennas, R30 before its sizing round and R31 before its third repair round. R30's first sizing
round had stopped on one antenna violation; its rounds 1 to 3 were kept, since 790e318 changes only
the sizing round. Their figures are the
flow's last reports on sign-off's extraction (r30_r31_release15.rst).

R32 is R30's build taken through the flow stage ``13_arm`` of 18a6bc8 (the ``core_clk`` east arm
given two legs and moved into the logic) in a fresh clone whose build folder was a copy of R30's;
the stages before the new one matched their content stamps and did not run again. Its figures are
the new stage's reports on sign-off's extraction (r32_clock_arm.rst).

R33 (eight channels) and R34 (ten) lay both configurations out again after the mend of the stop
synchronizer, in fresh clones with empty build folders that started at 4c8ff7c. Both were taken
through the flow stage ``14_slew`` of 0c2e07f after their first sign-off runs failed the slew of one
net each, R34 in a copy of its build. Their figures are the new stage's reports on sign-off's
extraction (r33_r34_stop_mend.rst).

R35 (eight channels) and R36 (ten) lay both configurations out again after the mend of the pad
straps at the VDD pads, from empty build folders on the design machine with the flow inputs of
93f2bd6, and were judged with ``make signoff`` at the commits of their hand-off views. Their
figures are the flow's last reports on sign-off's extraction, which equal sign-off's
(r35_r36_pad_vias.rst).
