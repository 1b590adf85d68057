.. ============================================================================
.. release.rst : release notes of Goji-SFRX 1.3
.. ============================================================================

===========================
Goji-SFRX 1.3 Release Notes
===========================

1 Release
=========

Release 1.3 of Goji-SFRX, the SpaceFibre receiver chip in IHP SG13G2, is commit b0192f0. It
rebuilds both configurations with one timing view, the views that sign-off reads, and with routing
rules of their own for the clock nets above the last buffer level, and signs both off again. It
changes both layouts. Releases 1.1 (e13b974) and 1.2 (f84c52c) stay buildable at their commits.

Each configuration was built from a fresh clone with an empty build folder on eight threads, the
two side by side: run R26 at eight channels and run R25 at ten. Both were started from 2d0fc20 and
brought forward twice during their ECO rounds, to 10567bf (a third ECO round) and to 3913da9 (a
sizing round), each time rebuilding from the first stage whose inputs had changed. Their hand-off
views were committed (db9b198 and c8f352d), and each clone, brought forward to that commit, ran
``make signoff SIGNOFF_FLAGS=--record`` and then ``signoff run ... --release`` once on the same
build. The verdicts are

::

   R26  make signoff --record          SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R26  signoff run --release          SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
   R25  make signoff --record          SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R25  signoff run --release          SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Neither configuration is signed off. In both, every check of the sign-off command passes but the
routing top-layer count, which counts the signal ports' bond pads on TopMetal2 as nets above
Metal5 (the ``tool:`` rows of ``signoff/pending``; the own check ``signal-layers`` stands in and
passes). It is open in the recording run and fails under the release bars, which allow no open
item. Every own check passes at both counts. The run record is ``runs/r25_r26_release13.rst``.

2 Changes since 1.2
===================

The changes are listed in the following table.

==================================== ===========================================================
Change                               Effect
==================================== ===========================================================
One timing view                      Every stage reads the Liberty views that sign-off reads at
                                     each corner: the installed flow scripts' cell library
                                     (revision 0.1.3, the kit holds 0.1.4) and the kit's pad and
                                     SRAM views. Each routed stage has sign-off's parasitics run
                                     on its own database, and its reports and the next ECO round
                                     read them. ``make flow-gap`` compares the last stage with
                                     sign-off in every mode at the slow and fast corners and one
                                     path point by point.
Sizing round                         A fourth repair after the three ECO rounds only sizes cells
                                     (``flow/eco_size.tcl``), because a swapped or buffered net
                                     is timed with no wire until it is routed again.
Clock rules                          The nets above the last buffer level take ``clock_wide``
                                     (pad nets, trunk, tap, arms, legs: 0.40 um, third track
                                     free) or ``clock_top`` (0.20 um, second track free), with
                                     double-cut vias from Via2 to Via4 (specification 5.5).
                                     ``make clock-rule-vias`` checks the cuts and
                                     ``make clock-rule-tracks`` reports the tracks taken.
Ten-channel clock top                A leg buffer for each column half with two pin channels, the
                                     tenth SRAM's arm fed from the nearest trunk net (the tap
                                     keeps eight loads), and the arms just outside the columns.
ECO clock balancing                  The buffers in front of early clock pins go in front of
                                     groups of nearby pins, at their centre.
Scan chain ends                      Each chain takes its first and last flop at its scan pins
                                     before the other flops are shared out.
Far end's bound                      Interface specification 4.7: at most 128 unacknowledged
                                     items. The ``queues`` run replays at distances 128 and 129.
Ten-channel faults                   Four patches in ``tests/faults/``, listed as sign-off faults
                                     of the ten-channel configuration and run by
                                     ``make fault-checks``.
Two-wire case                        Extended to both clock rules on Metal2 to Metal5.
==================================== ===========================================================

3 Eight-Channel Chip
====================

The figures of R26 against release 1.1's run R20 are given in the following table, at the slow
corner unless named. Insertion delay and skew are taken over every ``core_clk`` sink with the SRAM
clock pins, on sign-off's extraction and on the kit's magic-derived rules.

=============================================== ================= =================
Figure                                          R20 (1.1)         R26 (1.3)
=============================================== ================= =================
Setup, func and bist (ns)                       +0.284            +0.221
Setup, shift (ns)                               +17.544           +17.591
Hold, every mode and corner (ns)                +0.080            +0.052 (fast)
Hold buffers                                    239               198
Clock power, sustained window (mW)              19.18             19.56
Insertion, sign-off's extraction, slow (ns)     2.144 to 2.373    2.090 to 2.295
Skew, sign-off's extraction, slow (ns)          0.229             0.205
Insertion, sign-off's extraction, typical       1.366 to 1.514    1.328 to 1.499
Skew, sign-off's extraction, typical            0.148             0.171
Insertion, sign-off's extraction, fast          0.922 to 1.030    0.892 to 1.044
Skew, sign-off's extraction, fast               0.108             0.152
Insertion, magic-derived rules, slow (ns)       2.496 to 2.901    2.353 to 2.841
Skew, magic-derived rules, slow (ns)            0.405             0.488
Insertion, magic-derived rules, typical         1.580 to 1.849    1.486 to 1.859
Skew, magic-derived rules, typical              0.269             0.373
Insertion, magic-derived rules, fast            1.034 to 1.222    0.973 to 1.259
Skew, magic-derived rules, fast                 0.188             0.286
Sign-off's worst clock slew (ps)                87.9              64.1
Tap net, worst via (share of allowed current)   62.6%, Via2 1 cut 13.5%, Via2 2 cuts
Tap net, worst wire segment                     -                 13.5%, Metal3 0.40 um
Trunk nets, worst via and segment               13.4%, Via2 1 cut 6.0%, Via2 2 cuts and Metal4 0.40 um
Rule's extra tracks around the tap, Metal3/4    -                 2.0% / 2.9%
Rule's extra tracks, worst pin channel, Metal3  -                 2.5%
Cell area (um2)                                 621,764           623,134
Cells at synthesis, placed                      27,185, 34,034    27,179, 34,011
Flow's gap to sign-off, setup and hold (ns)     0.170, 0.027      0.000, 0.000
Scan-in wire, all chains, routed (um)           6,283             4,776
Longest scan-in wire, routed (um)               3,298 (chain 6)   1,836 (chain 6)
Scan-out wire, all chains, routed (um)          10,774            10,182
Longest scan-out wire, routed (um)              2,917 (chain 5)   2,776
=============================================== ================= =================

The current shares are those of the allowed current (42% of the LEF's DC value), on the
magic-derived maximum RC, with the trunk followed through its buffers. R20's tap net carried
0.752 pF through a single-cut Via2; R26's carries 0.323 pF through double cuts, because the tap's
branches now sit on rule wires whose extraction reads less coupling. The extra tracks are those
that the rule wires take beyond default wires, as a share of each region's tracks
(``runs/r26/clock_rule_tracks.txt``). On the magic-derived rules the insertion delay fell and the
skew rose by 0.083 ns, within the 0.6 ns limit. On sign-off's extraction the tree meets the
specification's targets at every corner.

4 Ten-Channel Derivative
========================

The figures of R25 against release 1.2's run R23 are given in the following table, at the slow
corner unless named.

=============================================== ================= =================
Figure                                          R23 (1.2)         R25 (1.3)
=============================================== ================= =================
Setup, func and bist (ns)                       +0.270            +0.204
Setup, shift (ns)                               +17.313           +16.721
Hold, every mode and corner (ns)                +0.073            +0.055 (shift, fast)
Hold buffers                                    212               170
Clock power, sustained window (mW)              23.02             23.00
Insertion, sign-off's extraction, slow (ns)     2.457 to 2.784    2.400 to 2.656
Skew, sign-off's extraction, slow (ns)          0.327             0.256
Insertion, sign-off's extraction, typical       1.574 to 1.793    1.537 to 1.737
Skew, sign-off's extraction, typical            0.220             0.200
Insertion, sign-off's extraction, fast          1.064 to 1.228    1.036 to 1.212
Skew, sign-off's extraction, fast               0.164             0.176
Insertion, magic-derived rules, slow (ns)       2.987 to 3.688    2.830 to 3.256
Skew, magic-derived rules, slow (ns)            0.700             0.426
Insertion, magic-derived rules, typical         1.902 to 2.353    1.756 to 2.109
Skew, magic-derived rules, typical              0.451             0.353
Insertion, magic-derived rules, fast            1.253 to 1.562    1.164 to 1.431
Skew, magic-derived rules, fast                 0.309             0.267
Sign-off's worst clock slew (ps)                128.3             92.1
Tap net, worst via (share of allowed current)   20.4%, Via2 1 cut not reached (see below)
Trunk nets, worst via and segment               18.5%, Via2 1 cut 7.8%, Via2 2 cuts; 5.2%, Metal4 0.40 um
Rule's extra tracks around the tap, Metal3/4    -                 2.8% / 2.2%
Rule's extra tracks, worst pin channel, Metal3  -                 2.6%
Cell area (um2)                                 723,632           724,706
Cells at synthesis, placed                      30,863, 39,907    30,856, 39,950
Flow's gap to sign-off, setup and hold (ns)     0.225, -          0.000, 0.000
Scan-in wire, all chains, routed (um)           5,160             4,763
Longest scan-in wire, routed (um)               1,318             1,589
Scan-out wire, all chains, routed (um)          11,856            11,898
Longest scan-out wire, routed (um)              3,050             2,985
=============================================== ================= =================

The tree now meets the requirements' limits on both extractions at every corner, so the own
pending row ``clock_tree_c10`` is closed. The late and early sinks of R23 on the magic-derived
rules were read on both extractions before the fix was chosen: the latest sinks hung on an ECO
balancing buffer 420 um from one of its flops, the west column's arm ran 3,312 um from the tap to
channel C and was the tree's largest single increase on those rules, and the early sink was the
``host_clk`` divider, 19 ps ahead of the next. A separate arm for channel C alone was estimated to
gain 0.09 ns and moving the tap little, because the west arm's length lies in the column's height.
The fix taken was the leg for the half with channels B and C, the wide rule on the long nets, the
tenth SRAM's arm on the trunk (so the tap keeps eight loads and the tree one level less) and the
ECO's balancing buffers grouped by place. On sign-off's extraction the insertion delay still misses
the 2.5 ns target by 0.156 ns.

The trunk check follows the ``core_clk`` trunk through single buffers. At ten channels the first
trunk net feeds the second trunk buffer and the tenth SRAM's arm, so the check stops there and does
not reach the tap net, whose figure this release does not give. The hand-off's trunk report covers
the pads' nets to the first buffer level. The scan-in wire grew on its longest chain (chain 7) while
its total fell; the ends of chains 5, 6 and 7 stay long because no flop of their clocks lies nearer
their pins.

5 Flow Against Sign-off
=======================

The flow now reads the views and the extraction that sign-off reads, and its last reports, one
session a mode and corner, give sign-off's figures exactly. ``make flow-gap`` compares them in
every mode at the slow and fast corners and reads the flow's worst setup path in sign-off's report
point by point. On R26 and R25 every gap is below 1 ps and every point of the path agrees
(``runs/r26/flow_gap.txt``, ``runs/r25/flow_gap.txt``). Read on run R23's final database with the
old flow's settings, the flow gave +0.045 ns where sign-off gave +0.270 ns. With sign-off's
libraries and extraction the same session gave +0.270 ns, so the gap of releases 1.1 and 1.2 lay in
the library and the extraction, not in derates or uncertainty, which both read from the same SDC.

6 Clock Rules and Two-Wire Figures
==================================

The two-wire case now covers each clock layer at the minimum spacing and at each rule's spacing
(``make two-wire-extraction``, ``runs/two_wires.txt``). Sign-off's rules couple nothing beyond
0.21 um. The magic-derived rules give 2.01 to 2.03 times magic's coupling at every spacing. The
coupling to one neighbour over 100 um, in fF on the magic-derived rules, magic and sign-off's rules,
is given in the following table.

======== ============== ======================== ======================== ====================
Layer    Minimum, 0.21  ``clock_top``            ``clock_wide``           Sign-off's rules
======== ============== ======================== ======================== ====================
Metal3   44.8 / 22.2    13.1 / 6.5 at 0.62 um    8.5 / 4.2 at 0.94 um     11.8 at 0.21, else 0
Metal4   47.6 / 23.6    13.5 / 6.7 at 0.74 um    9.0 / 4.4 at 1.12 um     11.7 at 0.21, else 0
Metal5   46.7 / 23.1    16.8 / 8.3 at 0.62 um    11.2 / 5.5 at 0.94 um    11.8 at 0.21, else 0
======== ============== ======================== ======================== ====================

Both OpenRCX rule sets charge a 0.40 um wire the resistance of a 0.20 um wire (44 ohm per 100 um;
magic gives 22), so both extractions read the wide nets' wire delay high. Every via from Via2 to
Via4 on the rule nets has two cuts in both layouts (``make clock-rule-vias``).

7 Hand-off Views
================

The 13 text views of each configuration are committed in ``handoff/`` and ``handoff/c10/`` from R26
and R25, and sign-off's rebuilt check compares them (13 of 13 at both counts). The LEF checks pass.
The sizes and SHA-256 sums of all views, the GDS, netlist and SPEF files included, are in
``runs/r26/handoff_sums.txt`` and ``runs/r25/handoff_sums.txt``. R26's GDS was streamed a second
time from its final DEF and its SPEF views extracted a second time (with the committer date of
db9b198 in the header), with equal sums. The same was not repeated for R25. The worst setup and hold
path of each path group is in ``runs/r26/path_groups.txt`` and ``runs/r25/path_groups.txt``.

8 Open and Not Covered
======================

* The routing top-layer count of both configurations (``tool:`` rows; the own check
  ``signal-layers`` stands in). Neither configuration is signed off.
* The ten-channel tree's insertion delay on sign-off's extraction, 0.156 ns over the 2.5 ns target
  at the slow corner; the limits hold.
* The scan chain ends of chains 5, 6 and 7, which no flop of their clocks can bring nearer.
* The tap net's current at ten channels, which the trunk check does not reach.
* The R25 sign-off runs ran side by side with R26's: the first ``--record`` run was killed by the
  out-of-memory killer and run again, and the ``--release`` run started before the second
  ``--record`` run had ended (both on the same build; the release run's record check passed).
* R25's GDS and SPEF were not streamed and extracted a second time.
* The six-channel outline is placed only (R13) and has no design description.
