.. ============================================================================
.. r15_release.rst : runs R14 and R15, the release of 1.0
.. ============================================================================

======================================
R14 and R15: Second ECO Round, Release
======================================

1 Setup Miss of R12
===================

Run R12 missed setup by 0.019 ns at one endpoint, ``u_core.u_drain_scheduler.data_word_q[19]_reg/D``
from ``delay2_select_q[3]_reg``, in modes func and bist at the slow corner. The ECO had repaired it
to +0.19 ns in its own session, on sign-off's extraction of the routed database. In the same
session, ahead of that repair, the ECO had merged a copied clock-gate leaf, added four fanout
buffers and six early-pin buffers to the clock tree. Their nets had no parasitics while the repair
ran, and once they and the trunks were routed the path lost 0.28 ns.

The ECO now runs in two rounds (``flow/eco.tcl``, ``ECO_ROUND``). The first is the former ECO. The
second reads the first round's database with sign-off's extraction of it, repairs setup to a margin
of 0.10 ns and hold, and routes again only what changed, with the clock tree left as it is. Each
round gets its own ``signoff run --only parasitics`` before it.

2 Run R14
=========

R14 is the flow of commit fb4086f in a clone of 500b507 that took R12's build up to the scan stage.
Make's content stamps rebuilt the power grid, where the pad straps of commit d71cc40 keep clear of
their own net's stripes, and every later stage. The first ECO round gave the same database as
R12's ECO (34,562 cells, 649,191 um2). The second round changed 2 cells and 29 nets:

::

   2 cells added or resized
   29 nets routed again, overflow 0
   antenna violations left: 0 nets after 0 rounds

The flow's figures after each round are given in the following table (own extraction, slow corner
for setup, worse corner for hold), beside sign-off's.

======== ========= ========= ============ ============ ==========
Round    Setup ns  Hold ns   Cells        Area um2     Sign-off
======== ========= ========= ============ ============ ==========
first    -0.089    +0.004    34,562       649,191      (R12: -0.019 ns setup)
second   +0.238    +0.004    34,563       649,207      +0.310 ns setup, +0.033 ns hold
======== ========= ========= ============ ============ ==========

Sign-off of R14 (``make signoff`` without recording) failed only on its own bookkeeping and the
known tool item: the four pending rows of R12's setup miss and TopVia2 markers now passed, so the
command asked for their removal, the record check found setup 0.33 ns away from R12's recorded
figure, and the routing top-layer count still read the 68 bond pads on TopMetal2. The DRC was
clean. Every own check and the SRAM enable check passed. The rows were removed (commit 1c5ba16).

3 Run R15
=========

R15 is the release run. A fresh clone of commit fb4086f was built with an empty build folder
through the second ECO round. Its routed database, second-round database and final DEF are
byte-identical to R14's (compared with ``cmp``). The clone was then brought forward to commit
1c5ba16, which adds only the hand-off views, the IR feed points, the pending list and documents,
and ``make signoff SIGNOFF_FLAGS=--record`` built the GDS and the hand-off views and ran the
sign-off command, the own checks and the SRAM enable check. The sign-off command was then run once
more with ``--release`` on the same build.

The sign-off command's last line in ``make signoff`` was

::

   SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

and with ``--release`` on the same build

::

   SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Every own check and the SRAM enable check passed (``r15/own_checks.txt``), and the 13 committed
hand-off views equalled the ones that R15 built. Every figure in sign-off's report equals R14's
but the bench's simulation time. The main figures before and after are given in the following
table.

=================================== ================ ================
Figure                              R12              R15
=================================== ================ ================
Setup, slow corner, func and bist   -0.019 ns        +0.310 ns
Hold, slow corner                   +0.033 ns        +0.033 ns
Hold, fast corner                   +0.084 ns        +0.084 ns
DRC markers (kit decks)             30 (TV2.a/b)     0
Cells placed                        34,562           34,563
Cell area                           649,191 um2      649,207 um2
Wire length                         2,439,220 um     2,439,182 um
``core_clk`` skew (own check)       0.476 ns         0.476 ns
Verdict                             FAIL             OPEN
=================================== ================ ================

The worst setup path of R15 runs from ``lane_data[4]`` to the scan data pin of a channel 6 read
data register, inside the lane-to-core crossing's bounded delay, with +0.310 ns; the worst path
inside ``core_clk`` is the drain scheduler's ``data_word_q[3]`` at +0.324 ns (``r15/worst_paths.txt``).


4 Not Checked
=============

R15's GDS was streamed and filled again from the same DEF; its byte equality with R14's was not
relied on, since sign-off judged R15's own GDS. The ten- and six-channel outlines were not part of
this run.
