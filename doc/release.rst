.. ============================================================================
.. release.rst : release notes of Goji-SFRX 1.2
.. ============================================================================

===========================
Goji-SFRX 1.2 Release Notes
===========================

1 Release
=========

Release 1.2 of Goji-SFRX, the SpaceFibre receiver chip in IHP SG13G2, is commit f84c52c.
It adds the ten-channel derivative as a configuration of its own, taken through the whole flow and
sign-off beside the eight-channel chip, whose layout and hand-off views stay those of release 1.1
(commit e13b974, run R20).

The derivative's release run is R23. A fresh clone of commit 864bc46 was built with an empty build
folder through the GDS (``make CHANNELS=10 gds``), and its hand-off views were committed as
43a27c8. The clone was brought forward to that commit, which adds only the views, so make's content
stamps kept every stage. ``make CHANNELS=10
signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command, the own checks, the path-group,
scan-net and SRAM surroundings reports and the SRAM enable check, and added the derivative's rows
to ``runs/signoff.csv``, committed as f84c52c. Its verdict is

::

   SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

and the sign-off command with the release bars, run once on the same build, gives

::

   SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

The derivative is not signed off. The only item that fails is the routing top-layer count, which
the sign-off command takes from the signal ports' bond pads on TopMetal2, as at eight channels. It
is open in the sign-off run and fails under the release bars, which allow no open item. Of the own
checks, the clock-tree check on the kit's magic-derived rules misses the requirements' limits at the
slow corner (section 3). The commits after f84c52c change documents, run records and reports, not
the layout, the hand-off views or the record rows.

2 Changes since 1.1
===================

The changes are listed in the following table.

==================================== ===========================================================
Change                               Effect
==================================== ===========================================================
Channel count by define              ``SFRX_CHANNELS`` (8 unless set) is read by the RTL package
                                     and the testbench package. ``design_c10.json`` sets it to
                                     10, and ``make CHANNELS=10`` builds the derivative with
                                     ``signoff/sfrx_chip_c10.toml`` in ``build/chip_c10``. The
                                     settings shared by both counts are in
                                     ``signoff/sfrx_chip.common.toml``.
Register map at ten channels         Interface specification section 7.4: ID 0x5F52010A,
                                     CHAN_ENABLE reset 0x3FF, BIST_FAIL in STATUS bits 16 to 25,
                                     per-channel registers for n = 0 to 9, ``host_chan`` codes 8
                                     and 9.
Testbench at ten channels            Every run follows the count. The ``registers``, ``bist``,
                                     ``hazards`` and ``workload`` runs check each ten-channel
                                     item of section 7.4.
Clock top by query                   ``flow/clock_top.tcl`` finds the columns, the SRAMs off them,
                                     a free corridor for the trunk and the channels of each
                                     column half from the floorplan. At eight channels it gives
                                     release 1.1's tree.
Clock fanout split                   Antenna diodes are left aside, as in sign-off's fanout
                                     check (run R21).
Reports                              ``make sram-surroundings`` and each SRAM's read paths in
                                     ``make path-groups`` for the derivative;
                                     ``make two-wire-extraction`` for the extraction rules.
CI                                   ``make ci`` adds the derivative's lock, design, bench,
                                     coverage and mutant checks and its SRAM enable check.
==================================== ===========================================================

3 Ten-Channel Derivative
========================

The derivative's figures in R23 and, where they differ, the eight-channel chip's in R20 are given
in the following table. Timing and clock figures are at the slow corner unless named.

============================================== ================= =================
Figure                                         R20 (8 channels)  R23 (10 channels)
============================================== ================= =================
Die side, um                                   3,006             3,254
Starting utilization                           52.3%             52.0%
Cells at synthesis (sign-off's count)          27,185            30,863
Placed instances                               34,034            39,907
Cell area, um2                                 621,764           723,632
Setup, func and bist (ns)                      +0.284            +0.270
Hold, every mode and corner (ns)               +0.080            +0.073
Insertion, sign-off's extraction (ns)          2.144 to 2.373    2.457 to 2.784
Skew, sign-off's extraction (ns)               0.229             0.327
Insertion, typical, sign-off's extraction      1.366 to 1.514    1.574 to 1.793
Skew, typical, sign-off's extraction           0.148             0.220
Insertion, fast, sign-off's extraction         0.922 to 1.030    1.064 to 1.228
Skew, fast, sign-off's extraction              0.108             0.164
Insertion, magic-derived rules (ns)            2.496 to 2.901    2.987 to 3.688
Skew, magic-derived rules (ns)                 0.405             0.700
Insertion, typical, magic-derived rules        1.580 to 1.849    1.902 to 2.353
Skew, typical, magic-derived rules             0.269             0.451
Insertion, fast, magic-derived rules           1.034 to 1.222    1.253 to 1.562
Skew, fast, magic-derived rules                0.188             0.309
Sign-off's mean arrival (ns)                   2.042             2.423
Sign-off's clock skew figure (ns)              0.218             0.315
Sign-off's worst clock slew (ps)               87.9              128.3
Power, sustained window (mW)                   112.9             118.5
Clock power, sustained window (mW)             19.18             23.02
Static IR drop, sustained and BIST window      0.31%, 0.40%      0.36%, 0.47%
Worst supply segment, BIST window              33.6%             37.0%
Worst pad strap, BIST window                   9.9%              11.4%
core_clk tap net, followed trunk               62.6%             20.4%
Scan-in wire, all chains, routed (um)          6,283             5,160
Scan-out wire, all chains, routed (um)         10,774            11,856
Link throughput, bench (Mwords/s)              50.0              50.0
Retry latency, bench (core cycles)             13.6              13.53
Mutants, all and control                       27/30, 19/20      27/30, 19/20
Coverage, lines and branches                   100%, 99.3%       100%, 99.3%
============================================== ================= =================

The current shares are those of the allowed current (42% of the LEF's DC value). The trunk figure
follows the ``core_clk`` trunk through its single buffers on the magic-derived maximum RC: in R23
the root, the two trunk buffers' nets and the tap net read 9.2%, 14.2%, 18.5% and 20.4%. In the
BIST window the ten SRAMs run in parallel on the five pairs of core supply pads, and no limit binds.

The tree misses the specification's targets at the slow corner on sign-off's extraction, and on
the magic-derived rules it misses the requirements' limits at the slow corner, which the
specification's section 5.4 holds those figures to. This is the own pending item
``clock_tree_c10``. The far end of the tree is channel C at the top of the west column, about
900 um further from the clock pad on the south edge than any sink at eight channels. The first
build, R21, read 0.693 ns of skew on sign-off's extraction, because the first ECO round had split
the west column arm by x alone once global routing had put four antenna diodes on it. With the
split leaving the diodes aside, R23 reads 0.327 ns. The worst path of each group, the read paths of
each SRAM, the scan nets and the routed wire around the tenth SRAM are in ``runs/r23/``.

4 Eight-Channel Chip
====================

Run R24 is a fresh clone of commit 864bc46, the last change to a file that acts beside or after
the final DEF, built at eight channels with an empty build folder through the GDS and the hand-off
views, and brought forward to 43a27c8 for ``make signoff``. Its synthesized netlist, tree,
detailed-route and final databases, final DEF and GDS equal R20's byte for byte, its GDS, netlist and
SPEF sums are R20's (the SPEF written with the date of e13b974 in its header), its 13 text views
equal the committed ones, the own checks and the SRAM enable check pass, and the sign-off command
gives

::

   SIGNOFF OPEN sfrx_chip (not signed off): 31 passed; open: routing; not applicable: frozen, levels

The record check, which R20 wrote, passes on all 20 figures. The sign-off command run again on the same build at f84c52c, after the derivative's record rows, gave the same verdict, with the record check again passing on all 20 figures (``runs/r24/signoff_after_record.txt``). The comparison is in
``runs/r24/comparison.txt``.

5 Extraction Basis of the Clock Targets
=======================================

The specification's section 5.4 judges the clock targets on sign-off's extraction, because the
kit's magic-derived OpenRCX rules count each neighbour's coupling about twice. That reason was read
from the rule tables, so an extracted case was added. Two 100 um minimum-width Metal3 wires at
0.21 um and at 0.84 um were extracted with OpenRCX on both rule sets and with magic on the kit's
deck (``make two-wire-extraction``, ``runs/two_wires.txt``). The magic-derived rules give 44.78 and
9.52 fF of coupling, magic 22.16 and 4.71 fF and the deck's formula 22.84 and 4.74 fF, a ratio of
2.02 at both spacings. The case bears the reason out, and the basis stays. It also shows sign-off's
rules coupling about half of magic's figure at 0.21 um and none at 0.84 um, so sign-off's
extraction reads tightly spaced clock nets low, and magic's figure lies between the two.

6 Hand-off Views
================

The derivative's 13 text views are committed in ``handoff/c10`` from R23 and compared by
``signoff/sfrx_chip_c10.toml`` (rebuilt 13 of 13). The LEF check passes with 72 pins and 131
obstruction rectangles. The Liberty area is the die area, 10,588,516 um2. The GDS, netlist and SPEF
files are built by ``make CHANNELS=10 handoff`` in ``build/handoff_c10`` and their sums are in
``runs/r23/handoff_sums.txt`` (GDS 68ac8565..., 335,294,858 bytes). The GDS was streamed a second time
from R23's final DEF and the SPEF views extracted a second time, with equal sums. The eight-channel
views stay those of release 1.1.

7 Open and Not Covered
======================

* The routing top-layer count of both configurations (``tool:`` rows; the own check
  ``signal-layers`` stands in).
* The derivative's clock tree at the slow corner (own pending item ``clock_tree_c10``), over the
  specification's targets on sign-off's extraction and over the requirements' limits on the
  magic-derived rules. Neither a wider spacing on the arms and trunk nor a separate arm for channel
  C was tried.
* Carried over from release 1.1: the scan chain ends of chains 5, 6 and 7, and the flow's setup
  0.17 ns below sign-off's at eight channels (at ten the flow reads +0.045 ns against +0.270 ns).
* At ten channels the receive credits allow 160 frames while an ACK covers 128 sequence numbers;
  the interface specification gives no bound for a far end held back that long.
* The bench's scheduler run names no slot-table entry for channels 8 and 9, and the new register
  checks were not run against a broken copy of the RTL (only the scheduler check was seen to fail,
  on a mutant).
* The six-channel outline is placed only (R13) and has no design description.

The derivative is not signed off, and neither is the eight-channel chip.
