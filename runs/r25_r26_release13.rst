.. ============================================================================
.. r25_r26_release13.rst : trials and runs R25 and R26 of release 1.3
.. ============================================================================

==================================================
R25 and R26: Sign-off Libraries and Clock Rules
==================================================

1 Trials on the Ten-Channel Tree
================================

The clock rules and the ten-channel top were judged at the tree stage and in global routing on
the ten-channel chip before the release builds, in a build folder of their own
(``make CHANNELS=10 BUILD=build/pre_c10``), from the working tree of the day. Five trials decided
the rules. None reached detailed routing except where stated, and none is kept.

============ ============================================= =======================================
Trial        Change                                        Result
============ ============================================= =======================================
T1           sign-off's libraries, one rule on the old     tree stage: 2.551 to 3.037 ns,
             nets (0.40 um, one-track spacing 0.52 to      skew 0.486 ns on estimated wires;
             0.74 um, Metal2 too)                          stopped to widen the spacing
T2           the same with two-track spacing (0.94 to      global routing: GRT-0273 disabled the
             1.12 um) on every rule net, ECO balancing     rule on a delay net, then GRT-0183
             by groups, scan ends                          (heap underflow in 3D maze routing) on
                                                           ``core_clk_east_arm_out``
T3           two rules (wide on the long nets, top on      global routing stopped at once:
             the rest), the rule also on nets that drive   GRT-0229, vertical edge usage 65441
             sinks, the leg and the trunk-fed arm          against 2800 at gcell (350, 122)
T4           the rule only on nets whose loads are all     GRT-0229 again at the same gcell, inside
             tree buffers                                  the east column's first SRAM
T5           arm and leg buffers placed just outside the   global routing ended with 738 of
             columns                                       overflow in eight gcells; stopped in
                                                           repair
============ ============================================= =======================================

T3 and T4 pointed at the east arm. Placed at the east column's inner edge itself, its buffer was
legalized into the gap between the column's third and fourth SRAMs, and its route down the column
to channel A met SRAM-blocked edges, where the wide rule's demand wrapped the router's usage
count. A session that read T3's tree database with the rule taken off the nets that also drive
sinks routed without the error, but T4 showed that the arm's place mattered more. With the arms
placed just outside the columns (T5) the router came through, with 738 of overflow in eight
gcells, each reading a usage of 99 against a capacity of 4 to 11. The guides
through them belonged to the chains of delay buffers in front of the SRAM leaves, which stand side
by side. Two sessions on that tree database took the rule off nets shorter than 20 um (overflow 95
in one gcell) and than 60 um (no overflow), and the release builds keep nets under 60 um, a leaf
cluster's diameter, on the default rule.

The following lines are from those trials' logs::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_delay_12_net5738
  [ERROR GRT-0183] Net core_clk_east_arm_out: heap underflow during 3D maze routing.
  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (350, 122) usage=65441 limit=2800
  comment: capacity:7 usage:99 overflow:92
  bbox = (756.0000, 936.0000) - (763.2000, 943.2000) on Layer -

2 Release Builds
================

R25 (ten channels) and R26 (eight channels) are fresh clones of commit 2d0fc20, each built with an
empty build folder (``make CHANNELS=10 gds`` and ``make gds``, eight threads, side by side). Both
tree stages and global routes passed their judgement before detailed routing (no overflow, the
ten-channel tree 2.611 to 2.951 ns and 0.340 ns on estimated wires, the eight-channel one 2.185 to
2.399 ns and 0.214 ns). The eight-channel detailed route ended with no violation, and on its
database every via from Via2 to Via4 on the 178 rule nets had two cuts (``clock_rule_vias.py`` on a
DEF written from ``8_route.odb``).

The eight-channel chip's second ECO round ended at +0.318 ns in its own session and read -0.099
ns on sign-off's extraction of its result, at a path through an a221oi_1 whose rerouted output net
carried 63 fF (1.18 ns). Both clones were stopped, brought forward to 10567bf, which adds a third
round, and built again from the first ECO round (the rounds repeat exactly). The third round swapped
the pins of two gates, read +0.317 ns in its session and -0.186 ns on sign-off's extraction of its
result, with the same net now at 67 fF. A swapped or buffered net has no parasitics in the round's
session until it is routed again, so the round times it with no wire. Commit 3913da9 adds a sizing
round (``flow/eco_size.tcl``), which sizes cells up only, so that every net keeps its extracted
wire. Both clones were brought forward to it and their builds went on from the third round's
database. The stage figures on sign-off's extraction (slow setup, the worse hold of the two corners)
are given in the following tables, eight channels first.

====== ======== ======== ======== ======== ===== ========= =========
Stage  WNS ns   TNS ns   Hold ns  Overflow DRC   Area um2  Instances
====== ======== ======== ======== ======== ===== ========= =========
place  +0.057   0        -0.227   -        -     544,086   29,449
cts    +0.071   0        +0.038   -        -     591,554   30,816
route  -0.671   -8.341   +0.043   0        0     622,633   33,969
eco    -0.289   -2.142   +0.024   0        0     623,007   34,006
eco2   -0.099   -0.413   +0.053   0        0     623,090   34,011
eco3   -0.186   -1.034   +0.053   0        0     623,090   34,011
eco4   +0.221   0        +0.052   0        0     623,134   34,011
====== ======== ======== ======== ======== ===== ========= =========

====== ======== ======== ======== ======== ===== ========= =========
Stage  WNS ns   TNS ns   Hold ns  Overflow DRC   Area um2  Instances
====== ======== ======== ======== ======== ===== ========= =========
place  +0.080   0        +0.107   -        -     621,080   33,607
cts    +0.152   0        +0.049   -        -     675,793   35,170
route  -0.254   -1.247   +0.045   0        0     722,233   39,749
eco    +0.063   0        -0.012   0        0     724,189   39,915
eco2   +0.127   0        +0.047   0        0     724,659   39,947
eco3   +0.127   0        +0.055   0        0     724,699   39,950
eco4   +0.204   0        +0.055   0        0     724,706   39,950
====== ======== ======== ======== ======== ===== ========= =========

The sizing round resized 13 cells at eight channels and 3 at ten, and its session read +0.228 and
+0.204 ns, which sign-off's extraction of its result confirmed (+0.221 and +0.204 ns). Placement
and the tree stage are timed on estimated wires.

3 Sign-off Runs
===============

Each clone was brought forward to the commit with its hand-off views (db9b198 for R26, c8f352d for
R25), which changes no stage's inputs, and ran ``make signoff SIGNOFF_FLAGS=--record``. The release
run, ``signoff run ... --release --out build/signoff-release``, was started on the same build once
the recording run was under way, so that both shared the machine, and its record check ran after
the recording run had written its rows. R25's first recording run was stopped by the kernel's
out-of-memory killer while four sign-off runs ran at once, R25's early release run was stopped by
hand to free memory, and both were run again, the recording run first. The verdicts are::

  R26 --record   SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
  R26 --release  SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
  R25 --record   SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
  R25 --release  SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

The only failing item is the routing top-layer count, the ``tool:`` rows of both configurations,
tried again here. The release runs' record checks passed on 20 of 20 figures, and the ten-channel
faults check on 5 of 5 (the four new faults and the slow drain). The command's lines and the own
checks' summaries are in ``runs/r26/`` and ``runs/r25/``.

The record rows that these runs wrote replace R20's and R23's. The rows that changed are given in
the following table; the others are unchanged.

======================== ============ ============ ============ ============
Figure                   R20          R26          R23          R25
======================== ============ ============ ============ ============
cell_area_um2            621,764      623,134      723,632      724,706
excepted_endpoints       12,632       12,626       13,964       13,974
hold_slack_ns            0.079619     0.052071     0.073185     0.054934
power_mw                 112.878      113.284      118.507      118.501
setup_slack_ns           0.284245     0.22104      0.270163     0.203792
synth_cells              27,185       27,179       30,863       30,856
timed_endpoints          49,734       49,731       56,456       56,461
wire_length_um           2.37684e+06  2.38798e+06  3.01504e+06  3.0183e+06
======================== ============ ============ ============ ============

4 Reproducibility
=================

R26's GDS was streamed a second time from its final DEF with the flow's own steps (seal ring, top
metal fill, metal and FEOL fill): SHA-256 8ce41001..., equal to the committed sum. Its SPEF views
were extracted a second time by sign-off's parasitics run into another folder; with the committer
date of db9b198 in the header they equal the hand-off's files. This was not repeated for R25.

5 Not Checked
=============

* The trunk check follows single buffers; at ten channels it stops at the first trunk net, which
  feeds the second trunk buffer and the tenth SRAM's arm, so the tap net's current is not given.
* R25's GDS and SPEF were not built a second time.
* The typical corner was judged by sign-off and the clock checks only; the flow repairs at the slow
  and fast corners.
