.. ============================================================================
.. r21_r24_derivative.rst : runs R21 to R24, the ten-channel derivative
.. ============================================================================

=============================================
R21 to R24: Ten-Channel Derivative
=============================================

1 Configuration
===============

The ten-channel derivative is its own configuration. The define ``SFRX_CHANNELS`` (8 unless set)
sets the channel count in the RTL package and in the testbench package, and ``design_c10.json``
defines it as 10. ``make CHANNELS=10`` reads that description and builds in ``build/chip_c10``,
``signoff/sfrx_chip_c10.toml`` includes the locked ``signoff/sfrx_chip_c10.limits.toml``, its own
IR feed points and the settings shared with the eight-channel chip
(``signoff/sfrx_chip.common.toml``), and the derivative has its own ``tool:`` row for the routing
top layer, its own hand-off folder (``handoff/c10``) and its own rows in ``runs/signoff.csv``.

The eight-channel configuration, read with its includes, gives the same tables as before the split.
Synthesis of the eight-channel chip with the define left at its default gives a netlist that is
byte-identical to run R20's, and the tree stage with the new ``flow/clock_top.tcl`` on R20's placed
database gives a byte-identical ``7_cts.odb``.

The floorplan check reads the SRAM places and channels of the count it is run for. On R21's placed
database at ten channels it passes, with a starting utilization of 52.0% and 5,808 scan flops on
eight chains. On a copy with channel 0's SRAM moved by 40 um and channel 1's flipped it fails with
four misses, as it must.

2 Clock Top at Ten Channels
===========================

``flow/clock_top.tcl`` finds the columns as the SRAMs flush with the core's west and east sides, and
hangs any other SRAM on an arm of its own halfway between the tap and its clock pins. Where an SRAM
stands in the tap's column, the trunk rises in the free corridor that keeps it shortest. Registers
over a column join the nearest channel of their half. The script holds no coordinate. At ten
channels it reports::

  core_clk top: pad (1022, 314), tap (1626, 1755), 3 trunk buffers over 1949 um north at x 1185,
    columns' inner edges 1086 and 2166 um, 1 SRAMs off the columns
  core_clk top: 40 SRAM pins, 234 clock gates, 3592 other sinks

The tap is the centre of the SRAM clock pins' rectangle, which now reaches from channel A (y 823
um) to channel C at the top of the west column (y 2,687 um). The trunk runs east along the core's
south edge to the west corridor beside the tenth SRAM (x 1,185 um), rises there and turns east to
the tap. The tap drives the two column arms, the tenth SRAM's arm, two gate branches and four
register quadrants. The west column's upper half holds two channels, B and C, each with a gap
branch of its own (``core_clk_west_north_gap`` and ``core_clk_west_north_gap_2``).

3 R21: First Build and the Skew Miss
====================================

R21 is a fresh clone of commit 6818ede with an empty build folder, built through the GDS with
``make CHANNELS=10 gds`` on eight threads. Its stage figures are given in the following table
(flow's figures, slow corner setup, the worse hold of the slow and fast corners).

====== ======== ======== ======== ======== ===== ========= =========
Stage  WNS ns   TNS ns   Hold ns  Overflow DRC   Area um2  Instances
====== ======== ======== ======== ======== ===== ========= =========
place  +0.083   0        +0.048   -        -     621,398   33,614
cts    +0.053   0        +0.043   -        -     677,109   35,228
route  -0.644   -6.046   +0.046   0        0     722,209   39,798
eco    -0.343   -1.379   -0.157   0        0     723,788   39,913
eco2   +0.014   0        +0.053   0        0     725,054   39,995
====== ======== ======== ======== ======== ===== ========= =========

The clock-tree check on sign-off's slow extraction of R21's final database
(``runs/r21/clock_skew.txt``) gives ``core_clk`` an insertion delay of 2.457 to 3.150 ns and a skew
of 0.693 ns, over the requirements' limit of 0.6 ns. The bulk of the 5,352 sinks arrive between
2.45 and 2.75 ns. The 110 late ones, at 2.9 to 3.15 ns, are the read data registers of channels 0
and 1 on the gap branch of the west column's south half.

Global routing had put four antenna diodes on the west column arm, whose net runs 1,754 um from
channel A to channel C. With its eight branch delay buffers the net then had twelve loads, and the
first ECO round split it into two groups of six, sorted by x alone. The group buffer stood at
y 2,283 um, near channel C, and fed the south half's gap branch 1,338 um back down. Sign-off's
fanout check leaves antenna diodes aside, and the clock fanout split now does the same (commit
864bc46). The eight-channel ECO split no net in R20 with or without the diodes, so its result is
unchanged. R21 was not signed off, and its sign-off check was run only on some groups for an early
view of DRC and LVS.

R22 was a fresh clone of the same commit 6818ede with an empty build folder, built through the
GDS and the hand-off views at eight channels beside R21. Its synthesized netlist, tree database,
detailed-route database, final DEF and GDS are byte-identical to R20's, and its 13 text views equal
the committed ones. Its SPEF views differ from R20's in the ``*DATE`` line alone, which carries the
date of the checked-out commit. The change of commit 864bc46 came after R22, so R24 repeats it.

4 R23: Release Run of the Derivative
====================================

R23 is a fresh clone of commit 864bc46 with an empty build folder, built through the GDS with
``make CHANNELS=10 gds``. Its hand-off views were committed as 43a27c8, the clone was brought
forward to it, and ``make CHANNELS=10 signoff SIGNOFF_FLAGS=--record`` ran the sign-off command, the
own checks and the reports. The first ECO round split no clock net this time and put 63 early
clock pins behind a delay buffer. The stage figures are given in the following table (flow's
figures as in section 3).

====== ======== ======== ======== ======== ===== ========= =========
Stage  WNS ns   TNS ns   Hold ns  Overflow DRC   Area um2  Instances
====== ======== ======== ======== ======== ===== ========= =========
cts    +0.053   0        +0.043   -        -     677,109   35,228
route  -0.644   -6.046   +0.046   0        0     722,209   39,798
eco    -0.339   -1.251   +0.042   0        0     -         -
eco2   +0.045   0        +0.050   0        0     723,632   39,907
====== ======== ======== ======== ======== ===== ========= =========

The sign-off command's verdict with ``--record``, and with ``--release`` on the same build, are::

  SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
  SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Setup is +0.270 ns (func and bist, slow) and hold +0.073 ns (shift, fast). DRC, LVS and the
antenna check are clean, and the record check wrote 18 figures under ``sfrx_chip_c10``; the
``sfrx_chip`` rows of ``runs/signoff.csv`` are unchanged. Every own check passes but the clock-tree
check on the magic-derived rules at the slow corner. ``core_clk`` reads as follows over all 5,352
sinks with the 40 SRAM clock pins.

============ ======================= =======================
Corner       Sign-off's extraction   Magic-derived rules
============ ======================= =======================
slow         2.457 to 2.784, 0.327   2.987 to 3.688, 0.700
typical      1.574 to 1.793, 0.220   1.902 to 2.353, 0.451
fast         1.064 to 1.228, 0.164   1.253 to 1.562, 0.309
============ ======================= =======================

The late sink on the magic-derived rules is ``u_drain_scheduler.delay2_select_q[0]`` and the early
one the ``host_clk`` divider. The item stays open in ``signoff/pending`` as ``clock_tree_c10``,
with its figure and cause.

The routed wire around the tenth SRAM (``runs/r23/sram_surroundings.txt``) shows nothing crossing
it and corridors at 0.7% and 4.3% of their Metal2 tracks. Its pin channel is the busiest region,
at 18.5% of Metal3. The SRAM's read paths lie within the spread of the others, with +0.815 ns from
the macro to its read data register and +4.947 ns from that register on.

The GDS was streamed a second time from R23's final DEF in a folder of its own, and the three SPEF
views were extracted a second time with the same commit date. Both give the sums of
``runs/r23/handoff_sums.txt``.

5 R24: Eight-Channel Rebuild
============================

R24 is a fresh clone of commit 864bc46, built at eight channels with an empty build folder through
the GDS and the hand-off views (the SPEF views with ``SOURCE_DATE_EPOCH`` set to the date of
e13b974, which R20's SPEF header carries), then brought forward to 43a27c8 for ``make signoff``.
Its netlist, databases, final DEF and GDS equal R20's byte for byte, its GDS, netlist and SPEF sums
are R20's, and its 13 text views equal the committed ones (``runs/r24/comparison.txt``). The
sign-off command gives::

  SIGNOFF OPEN sfrx_chip (not signed off): 31 passed; open: routing; not applicable: frozen, levels

which is R20's verdict with the record check judged instead of written: it passes on all 20
figures. Every own check, the path-group and scan-net reports and the SRAM enable check pass.
The sign-off command run again on the same build at f84c52c, after the derivative's record rows, gave the same verdict, with the record check again passing on all 20 figures (``runs/r24/signoff_after_record.txt``).

6 Not Run or Open
=================

The derivative's GDS reproducibility rests on a second stream of one final DEF, not on a second
whole build. The new register checks of the testbench were not run against a broken copy of the
RTL. The clock tree at ten channels was built twice (R21, R23); wider spacing on the arms and trunk
and a separate arm for channel C were not tried.
