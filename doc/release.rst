.. ============================================================================
.. release.rst : release notes of Goji-SFRX 1.3
.. ============================================================================

===========================
Goji-SFRX 1.3 Release Notes
===========================

1 Release
=========

Release 1.3 of Goji-SFRX, the SpaceFibre receiver chip in IHP SG13G2, is commit @RELEASE@. It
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
   R26  signoff run --release          @R26_RELEASE@
   R25  make signoff --record          @R25_RECORD@
   R25  signoff run --release          @R25_RELEASE@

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

@C10_SECTION@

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
``runs/r26/handoff_sums.txt`` and ``runs/r25/handoff_sums.txt``. @REPRO@ The worst setup and hold
path of each path group is in ``runs/r26/path_groups.txt`` and ``runs/r25/path_groups.txt``.

8 Open and Not Covered
======================

@OPEN@
