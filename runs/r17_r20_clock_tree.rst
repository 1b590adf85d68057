.. ============================================================================
.. r17_r20_clock_tree.rst : runs R17 to R20, the core_clk tree from the floorplan
.. ============================================================================

===============================================
R17 to R20: core_clk Tree from the Floorplan
===============================================

1 Tree of Release 1.0
=====================

Release 1.0's tree was the stock builder over all 3,444 loads of the ``core_clk`` pad, with a buffer
every 200 um, and repairs after it: gate leaves split after the build, SRAM clock pins padded to the
mean flop arrival on estimated wires, early registers buffered, and in the first ECO round clock
nets over the fanout limit split and early pins buffered again on sign-off's extraction. Run R16
(the same layout as R15) has 12 buffer levels from the pad to a plain register and 1,510 clock-tree
cells.

Three causes were found in R15's and R16's databases.

* The clock wire estimate was 2.82 ohm and 0.141 fF per um, the average over all clock nets of an
  early layout. Sign-off's slow extraction of R15 gives 1.29 ohm and 0.136 fF per um over the clock
  nets of 200 um and longer, and 3.9 to 6.4 ohm per um on the short leaf nets, whose resistance is
  mostly vias. Long branches therefore looked up to 0.4 ns late on the estimate, the SRAM pins were
  padded to match, and routed they came early, which the ECO then buffered.
* Where a branch is shorter than the buffer distance, the builder drives a whole level from one
  buffer: 16 to 32 loads on ``clknet_0`` of small branches and 32 below ``spi_sclk``. The ECO split
  them after routing.
* Global routing adds an antenna diode at each SRAM clock pin, so a leaf for the eight pins of two
  SRAMs drives 16 loads, which the ECO split after the tree had been balanced (seen in R17).

2 Design
========

The tree stage now draws the top of ``core_clk`` from the floorplan (``flow/clock_top.tcl``, the
specification, section 5.2) and balances it itself (section 5.3): the pad at (957, 314) um, a root
buffer on the core's south edge, a trunk of 1,490 um with one more buffer to the tap at (1,503,
1,355) um, the centre of the SRAM clock pins, and from the tap eight branches: two column arms with
a leaf per SRAM and a branch for each gap's registers, two gate branches and four register
quadrants. The builder fills in each branch with a buffer at least every 300 um. The tree stage
moves late sinks up a level, splits nets over the fanout limit, balances the branch means and puts
early sinks behind a delay buffer, all on the recalibrated wire estimate.

The scan chains are stitched from their pins (the specification, section 6.1).

The first ECO round of R18 found no clock net over the fanout limit and no early clock pin, so the
tree stage's balance held through routing. On sign-off's extraction, R18's tree reads the following
at the slow corner, beside R16's (release 1.0.1, the layout of 1.0).

======================================== ================ ================
Measurement, slow corner                 R16              R18
======================================== ================ ================
Insertion, sign-off's extraction         2.169 to 2.449   1.980 to 2.201
Skew, sign-off's extraction              0.280            0.220
Insertion, own check (kit magic rules)   2.563 to 3.039   2.364 to 2.912
Skew, own check (kit magic rules)        0.476            0.548
Clock-tree cells (by name)               1,510            999
Hold buffers                             389              223
Setup, sign-off, func and bist           +0.310           +0.243
Hold, sign-off, every mode and corner    +0.033           +0.076
Clock power, sustained window (mW)       20.89            19.20
Cell area (um2)                          649,207          616,629
======================================== ================ ================

On the kit's magic rules R18's skew is worse than R16's. The latest sinks there are the registers
behind the clock gates, which then drove their registers themselves (section 3).

3 Runs
======

R17 (``make eco`` from the working tree on commit d70feee, on the design machine's folder
``sfrx-d11``) was the first tree from the floorplan, with a trunk of one segment, one leaf for the
two SRAMs of each gap and the ECO keeping the tree stage's trunk wires. The first ECO round kept
all 219 trunk nets and routed cleanly, but found 8 clock nets over the fanout limit, the SRAM leaves
with their 8 diodes, and split them. The second round stopped in the detailed router:

::

   Error: clknet_5_0__leaf_core_clk_registers_north_west_out 2 pin not visited #guides = 25
   ...                                       (28 trunk nets)
   [ERROR DRT-0206] checkConnectivity error.

The SRAMs now get a leaf each, the trunk a second buffer, and the ECO routes the trunks afresh as
before, since they cannot be kept.

R18 is the same flow in a fresh clone of the working tree (folder ``sfrx-d12``), the preview of the
release. Its first ECO round stopped in setup repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout3495/X' and net
   'net3495' at grid (1717200, 1609200): found route to 1 pins, expected 3

The driver and first load of ``net3495`` stand in one routing cell. Marking the net and its cells
as fixed did not help, since the repair rebuilt the net's route anyway. The ECO now repeats setup
repair with sizing and pin swaps alone when this happens, and the first round reached -0.165 ns on
the flow's extraction, the second +0.173 ns. R18 was then judged by ``make signoff`` as a preview.

R18's sign-off (``make signoff`` without recording) passed DRC and LVS, but failed two items that
R15 had passed, besides the known routing item, the hand-off views, which it was not yet meant to
match, and the record of R16's figures:

::

   FAIL  electrical   19 of 28 items passed
           fail fanout/func/slow_1p08V_125C: 8 pins over; worst u_core.u_reg_file.gen_channel[0].u_schedule_gate.u_cell/GCLK 12 (at most 8), ...
   FAIL  clocks       30 of 33 items passed
           fail slew/func/typ_1p20V_25C: 339.37 ps (at most 150), u_core.u_reg_file.gen_channel[3].reserve_q[4]_reg/CLK; 1230 of 5148 pins over

The stock builder, run on the whole clock from its pad, had made a level of its own below each clock
gate. Run on the branch nets, it makes none, so each gate drove its 8 to 12 registers itself. The
tree stage now puts a buffer beside each gate, at most 8 registers to a buffer, and balances the
branches once more after the early sinks (commit ab96497). R19, a fresh clone of 9b29f3f, was
stopped in its first ECO round when R18's failures were found.

R20 is a fresh clone of commit ab96497 with an empty build folder, built through the second ECO
round. Its tree stage put 208 buffers below the 200 clock gates, moved 8 late sinks, split 14 nets
and balanced the branches to 2.318 ns with 58 delay buffers. The first ECO round split no clock net
and buffered 4 early clock pins; the second left the tree alone. The flow's extraction after the
second round reads +0.114 ns of setup at the slow corner and +0.055 ns of hold at the fast corner.
Its hand-off views were built with ``make handoff-commit`` and committed as e13b974, and the clone
was brought forward to that commit for ``make signoff SIGNOFF_FLAGS=--record``.

The figures of the three runs are given in the following table. Insertion and skew are those of
``scripts/clock_tree.tcl`` over all 4,683 sinks with the 32 SRAM clock pins, on sign-off's
extraction (``make clock-tree-signoff``) and with the kit's magic rules (``make clock-tree``).

============================================ ================ ================ ================
Measurement                                  R16 (1.0.1)      R18              R20
============================================ ================ ================ ================
Insertion, slow, sign-off's extraction       2.169 to 2.449   1.980 to 2.201   2.144 to 2.373
Skew, slow, sign-off's extraction            0.280            0.220            0.229
Insertion, typical, sign-off's extraction    1.398 to 1.585   1.269 to 1.420   1.366 to 1.514
Skew, typical, sign-off's extraction         0.187            0.151            0.148
Insertion, fast, sign-off's extraction       0.959 to 1.086   0.847 to 0.974   0.922 to 1.030
Skew, fast, sign-off's extraction            0.127            0.127            0.108
Insertion, slow, kit magic rules             2.563 to 3.039   2.364 to 2.912   2.496 to 2.901
Skew, slow, kit magic rules                  0.476            0.548            0.405
Insertion, typical, kit magic rules          1.621 to 1.940   1.486 to 1.815   1.580 to 1.849
Skew, typical, kit magic rules               0.320            0.329            0.269
Insertion, fast, kit magic rules             1.078 to 1.293   0.976 to 1.167   1.034 to 1.222
Skew, fast, kit magic rules                  0.215            0.191            0.188
Hold buffers                                 389              223              239
Scan-in wire, all chains, routed (um)        14,478           6,230            6,283
Longest scan-in wire, routed (um)            3,530 (chain 4)  3,280 (chain 6)  3,298 (chain 6)
Scan-out wire, all chains, routed (um)       15,790           10,673           10,774
Longest scan-out wire, routed (um)           2,844 (chain 5)  2,823 (chain 5)  2,917 (chain 5)
============================================ ================ ================ ================

On sign-off's extraction R20 meets the specification's targets of 2.5 and 0.3 ns at every corner.
With the kit's magic rules it misses them at the slow corner, at 2.901 ns and 0.405 ns, and this
stands in ``signoff/pending`` as ``clock_tree_targets``. The latest sinks there are the registers
behind the clock gates and the gap registers, whose nets carry the most wire. Chain 6's scan input
is longer routed than pin to pin (3,298 against 1,479 um) because the ``lane_data[6]`` pad net also
reaches the lane capture flops.

An attempt that buffered each clock gate's output without splitting it and balanced the branches
only once (tree stage only, folder ``sfrx-d13``) read 0.297 ns of skew on the estimate against
0.183 ns without; balancing again after the early sinks brought it to 0.273 ns, which R20 uses.

4 Release Run R20
=================

``make signoff SIGNOFF_FLAGS=--record`` on R20 at e13b974 was stopped once by the end of a working
session, after the DRC item but before the verdict, and was run again on the same build folder, in
which make's content stamps kept every stage and hand-off view. The sign-off command's summary lines
are in ``r20/signoff_lines.txt`` and its verdict was

::

   SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

Every own check, the path-group and scan-net reports and the SRAM enable check passed
(``r20/own_checks.txt``). ``--record`` wrote the new figures into ``runs/signoff.csv``: setup
+0.284 ns, hold +0.080 ns, cell area 621,764 um2, wire 2,376,836 um, power 112.9 mW. The sign-off
command with the release bars, run once on the same build with its own output folder while the own
checks ran, gave (``r20/release_lines.txt``)

::

   SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Sign-off's own clock figures moved as follows from R16 to R20: mean ``core_clk`` arrival at the slow
corner 2.118 to 2.042 ns, its clock skew figure 0.238 to 0.218 ns, the worst clock slew 122.8 to
87.9 ps, and the clock power of the sustained window 20.89 to 19.18 mW (BIST window 20.90 to
19.19 mW).

The trunk currents were measured after the release commit with ``scripts/clock_trunk.tcl``
followed through the single buffers from each pad (``make clock-trunk-tree``, commit 7eb488d), on
R16's and R20's final databases (``r20/clock_trunk_tree.txt``). R20's ``core_clk`` tap net charges
0.752 pF of branches through a single-cut Via2, 62.6% of the allowed current; R16's first tree net
read 17.9%.
