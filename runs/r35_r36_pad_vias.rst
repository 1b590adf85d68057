.. ============================================================================
.. r35_r36_pad_vias.rst : run record of runs R35 and R36
.. ============================================================================

==============================================================
Run Record R35 and R36: Pad Strap Vias Over the Pads' Own Cuts
==============================================================

1 Purpose
=========

A VDD pad (``sg13g2_IOPadVdd``) draws its ``vdd`` pin on TopMetal1 as an 18 um rail and on
TopMetal2 as a 65 x 15 um plate over that rail, and its own layout joins the two with TopVia2 cuts
of 0.9 um. The power grid script ended each VDD pad strap on TopMetal2 on that plate and still drew
a TopVia2 array of 80 cuts in the overlap of the strap and the rail, over the pad's cuts and off
their grid. Where the two sets of cuts overlap or stand closer than 1.06 um they break the kit's
rules TV2.a (a cut is 0.9 um wide, no more and no less) and TV2.b (1.06 um between cuts), at each
of the five VDD pads of both configurations. The layouts of runs R33 and R34 carried them.

Sign-off's drc reads the kit's pads and SRAMs as black boxes, so the pads' own cuts were not in
the layout that it judged, and its drc passed R33 and R34. The pads' cuts are also outside the
database, so no flow check saw them either.

The mend (commit 93f2bd6) draws no array where a strap on TopMetal2 ends on a pad's own TopMetal2
plate: the pad's cuts join the strap to the rail. The VSS pads draw their rail on TopMetal1 alone
and keep their arrays, as do the straps' ends at the ring. The pad connection report of the power
grid stage now reads::

  u_pad_vdd_0    VDD  south  TopMetal2  849.00 281.50 869.00 375.68 cuts pad
  u_pad_vdd_2    VDD  west   TopMetal2  281.50 1279.00 375.32 1299.00 cuts pad/50
  u_pad_vss_2    VSS  west   TopMetal2  300.00 1482.00 390.32 1502.00 cuts 90/50

The mend changes the power grid stage, so both configurations were laid out again from it: run
R35 at eight channels and run R36 at ten.

2 Checks
========

Two checks now look at the layout against the inside of the kit's cells.

``scripts/check_pad_vias.tcl`` (``make check-pad-vias``) reads a database with the power grid and
fails on any TopVia2 array of VDD or VSS over an area where a pad draws one pin on TopMetal1 and
TopMetal2 one over the other. It runs in CI on the power grid stage and among the own checks on
the final database. The floorplan self-test plants a copy of a grid array on a VDD pad's plate
(``tests/cases/pad_via_over_cuts.tcl``), which it must report.

``scripts/check_macro_cuts.py`` (``make macro-cuts``) cuts a window, the cell's outline grown by
10 um, around every pad and SRAM out of the final GDS, keeps those cells and every cell that
touches a window whole, clips the top cell's wires and fill to the windows, and runs the kit's
main deck (``ihp-sg13g2.drc``) and maximal deck (``sg13g2_maximal.drc``) on the cut. Beside it runs
a cut with the kit's cells alone (pads, SRAMs, I/O fillers, bond pads and the seal ring); a marker
that this cut shows too, with the same rule at the same place, is listed and not counted, as is a
marker within 2 um of a window's edge, which the clipping makes. Its self-test (``make macro-cuts-selftest``)
plants a TopVia2 array on a VDD pad's plate in a copy of the final GDS and wants TV2.a and TV2.b.

Both were run on the power grid stage of eight channels, streamed to GDS, with the previous grid
script and with the mended one. With the previous script ``check-pad-vias`` reports one array at
each of the five VDD pads, and ``macro-cuts`` on the pads' windows::

  MISS main TV2.a: 700 at (702.910, 2723.055); (702.910, 2721.075); (702.910, 2719.095); (702.910, 2717.115) and more
  MISS main TV2.b: 1134 at (688.070, 2717.115); (690.050, 2717.115); (695.970, 2717.115); (697.950, 2717.115) and more
  maximal deck (ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc), 336 s: 0 markers

With the mended one both pass, ``macro-cuts`` on the windows of the pads and the SRAMs. The kit's
cells alone give Pad.fR on every metal (bond pad against its I/O cell), Pad.d1R and Pad.kR under
the maximal deck, and M2.c1 inside the SRAM under the maximal deck.

The first run on R35's final GDS (at 450806d) failed on 12 Pad.kR markers of the maximal deck
(TopVia2 under a pad opening), on the bond pad's own cuts at (2,299, 2,901) um: the rule reads the
seal ring, which stood in the full cut but not in the cut of the kit's cells. The seal ring, which
the kit's generator draws, joined that cut in 95fe007, and the run was repeated with ``--reuse``,
which takes a deck's report again where its cut equals the new one record for record, dates aside:
the full cut's reports were taken again and the kit's cut was judged anew.

``signoff/pending`` lists the black boxes under drc for each configuration (``tool:`` rows), with
these two checks standing in.

3 Build
=======

Both runs started from empty build folders on the design machine, side by side, every stage on
eight threads, with the flow inputs of 93f2bd6: synthesis, floorplan and scan are those of
7737b39 and gave the same netlist, and every stage from the power grid on ran anew. The commits
after 93f2bd6 change no stage's inputs. As in R33 and R34, the arm stage found no late arm at
either count and copied its input, and the slew stage buffered the ``lane_data[7]`` pad's net at
eight channels (1.224 ns against 1.2 ns) and the net of ``_40422_`` at ten (2.782 ns against 2.507
ns). The power grid stage to GDS took two hours at eight channels (23:50 to 01:51) and three at
ten (to 02:58).

4 Results
=========

The figures of R35 and R36 beside those of R33 and R34, which they replace, are given in the
following table, at the slow corner unless named, from sign-off's timing reports and extraction,
the hand-off views and the own checks.

=============================================== ================ ================ ================ ================
Figure                                          R33              R35              R34              R36
=============================================== ================ ================ ================ ================
Setup, func and bist (ns)                       +0.220           +0.220           +0.252           +0.252
Hold, every mode and corner (ns)                +0.055 (fast)    +0.055 (fast)    +0.051 (fast)    +0.051 (fast)
Insertion, sign-off's extraction (ns)           2.098 to 2.396   2.098 to 2.396   2.427 to 2.751   2.427 to 2.751
Skew, magic-derived rules (ns)                  0.568            0.568            0.592            0.592
Static drop, sustained and BIST                 0.32%, 0.41%     0.31%, 0.40%     0.40%, 0.50%     0.39%, 0.48%
Supply segments judged for current density      777,635          777,447          942,569          942,378
Worst pad strap and its TopVia2, BIST           10.0%, 6.4%      10.0%, 6.4%      11.2%, 7.2%      11.2%, 7.2%
TopVia2 arrays over a pad's own cuts (1)        5                0                5                0
Cells placed, cell area (um2)                   35,139, 641,167  35,139, 641,167  40,963, 738,624  40,963, 738,624
=============================================== ================ ================ ================ ================

(1) For R33 and R34, the VDD straps of the previous grid script, which all lie on TopMetal2 and
ended on the pads' plates at both counts; ``check-pad-vias`` counted the five on that script's
power grid at eight channels.

The figures that sign-off records are R33's and R34's to the last digit (``runs/signoff.csv`` is
unchanged by the recording runs). The static drop is 0.14 mV lower at eight channels and at ten. The
own checks' summary lines are in ``runs/r35/own_checks.txt`` and ``runs/r36/own_checks.txt``, and
``macro-cuts`` gives::

  R35  main deck (full cut 1,874 s, the kit's cells with the seal ring 1,455 s): 0 markers;
       on a window's edge M2.a 141, M3.a 160, M4.a 16, M5.a 17, TM1.a 193, TM1.b 7, TM2.a 17;
       on the kit's cells alone Pad.fR 1,033
  R35  maximal deck, full cut (5,250 s): Pad.kR 576, Pad.d1R 140, M2.c1 6, and on a window's edge
       M2.d 693, M3.d 69, M4.d 151, M5.d 2; against the kit's cells without the seal ring, 12
       Pad.kR markers on the bond pad at (2,299, 2,901) um stood alone; the kit's cells with the
       seal ring had not ended at this commit
  R36  main deck: 0 markers (against the kit's cells without the seal ring); on a window's edge
       M2.a 140, M3.a 236, M3.b 1, M4.a 20, M5.a 25, TM1.a 196, TM1.b 8, TM2.a 16
  R36  maximal deck, full cut (6,399 s): against the kit's cells without the seal ring, 24 Pad.kR
       markers on bond pads' own cuts at the north edge, from (2,516.345, 3,119.640) um, stood
       alone; the kit's cells with the seal ring had not ended at this commit

So ``macro-cuts`` passes its main deck at both counts and has no verdict on its maximal deck at
this commit. The 12 Pad.kR markers lie on the TopVia2 cuts inside the bond pad cell, under its own
opening; they, and R36's 24, are read here from the cut, not from a finished run of the check.

5 Verdicts
==========

The verdicts are::

   R35  signoff run --record    SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R35  signoff run --release   SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
   R36  signoff run --record    SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

R35's recording run is ``make signoff SIGNOFF_FLAGS=--record`` at 2a3f174, the commit of its hand-
off views (``rebuilt`` 13 of 13), with ``macro-cuts`` left out of its own checks and run beside it.
Its release run ran at 785609a after the rows were written, and its record check passed (20 of 20).
R36's first recording run, ``make CHANNELS=10 signoff SIGNOFF_FLAGS=--record`` at 785609a, was
killed by the kernel for want of memory in its drc check, while R35's release run and both ``macro-
cuts`` runs shared the machine; its own checks went on and passed, but ``flow-gap``, which wants
sign-off's report, failed, and the reports after it were run apart. The recording run was made again
at 785609a as ``signoff run signoff/sfrx_chip_c10.toml --record --out
build/signoff/sfrx_chip_c10-record``, and ``flow-gap`` and ``path-groups`` were run on it. R36 has
no release run. Both recording runs left ``runs/signoff.csv`` unchanged. In all three runs every
check passed but the routing top-layer count (``tool:`` row), and the drc check noted the ``tool:``
row under drc, under which nothing fails. The bench's twelve runs took 36.6 s of simulation in R35's
recording run and 47.8 s in R36's, which sign-off noted as over 40 s, with three other runs on the
machine.

6 Not Covered
=============

* ``macro-cuts`` judges 10 um around each pad and SRAM. A shape further out meets no shape inside
  those cells closer than the kit's spacing rules, and sign-off's drc judges it.
* Markers within 2 um of a window's edge are not counted. A rule broken there by a shape of the
  layout and a shape inside a pad or SRAM is missed; the windows' edges lie 10 um outside the cells.
* A marker at the place of a marker of the kit's cells alone, with the same rule, is not counted.
* The maximal deck of ``macro-cuts`` has no verdict on R35 or R36 at this commit: the cut of the
  kit's cells with the seal ring was still being judged at both counts.
* ``check-pad-vias`` takes every overlap of a pad pin's TopMetal1 and TopMetal2 shapes as holding
  the pad's cuts; it judges the supply nets' arrays, not signal vias.
* The bench's fault of the boundary queue's read index (section 3.6 of the testbench document) was
  judged by sign-off's faults check in the recording runs and in CI, not on the layouts.
