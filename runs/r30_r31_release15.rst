.. ============================================================================
.. r30_r31_release15.rst : run record of release 1.5
.. ============================================================================

=====================================================
Run Record R30 and R31: Three Mends in a New Layout
=====================================================

1 Faults and Mends
==================

Three faults of release 1.4 were mended in the RTL and the constraints, and both configurations
were laid out again with them, since none of them could be carried by the 1.4 spares with timing.

**Broadcast order.** ``drain_scheduler`` started a broadcast only while ``bcast_pending_q`` was
clear. The flag is set at a broadcast's start and cleared by its pop, two to three cycles after its
last word is issued, and the broadcast buffer shows only its head entry. In those cycles a ready
data frame took the frame boundary ahead of the next waiting broadcast, so of four broadcasts
accepted under ``host_stop`` only three went ahead of a frame behind them. The buffer now gives
``bcast_more`` (two entries or more), and the drain holds a frame start while a broadcast is
pending and another waits. After the last broadcast the frame starts in the pending cycles as
before, so frame changes keep their rate. The scheduler run's new case failed on the old RTL::

  BENCH FAIL 332265.480 ns: broadcast order: channel 1 frame chosen after 332062.649 ns, broadcast 3 waited from 330758.478 ns
  BENCH FAIL 332410.400 ns: broadcast order at a frame boundary: 0x20, 0x21, 0x22, channel 1, 0x23 on the host bus, expected the broadcasts first

**SPI reset release.** The SPI side of the handshake was cleared by ``rst_n`` and released
asynchronously to ``spi_sclk``, while the edge counter runs on through a reset. A release at edge
16 could load ``hold_write_q`` and leave a bit of ``hold_addr_q`` cleared. It now leaves reset
through ``u_spi_reset_sync`` on ``spi_sclk`` (test-mode bypass as in the other domains), and the
crossing waiver for it is removed. Sign-off's crossing check without the waiver, on the placed
database of the old RTL and of the new one::

  old  FAIL  crossings    14 of 15 items passed
         fail reset/rst_n: rst_n to u_core.u_spi_slave.hold_addr_q[0]_reg: stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else ... and 43 more
  new  PASS  crossings    15 of 15 items passed

The reset_steps run's new cases release ``rst_n`` at edges 15, 16 and 17 of a write and of a read.
They pass on both RTLs, because a zero-delay simulation cannot show flops leaving reset one by one.

**Duty cycle of core_clk.** The host outputs and the paths between the two edges of ``core_clk``
were timed at an exact 50% duty cycle. The constraints now add 5% of the period, 0.472 ns, at setup
and hold (``set_clock_uncertainty`` between the edges and from ``core_clk`` to ``host_clk``), and
``make duty-term`` reads the uncertainty back in modes func and bist. On the mended RTL's estimated
tree the host output hold fell to -0.404 ns at the slow corner. The ``host_clk`` divider flop
(``sdfrbpq_1`` driving the test-mode multiplexer and a side buffer, 1.23 ns) and the multiplexer
(``mux2_1`` driving the pad, 1.21 ns) are now sized to ``sdfrbpq_2`` and ``mux2_2`` after the tree
by ``flow/host_hold.tcl``, which took the hold to +0.388 ns and the setup from 2.873 to 2.179 ns
with no delay cell.

2 Layouts
=========

Both configurations were built from fresh clones with empty build folders on eight threads, side by
side, from 952989d: run R30 at eight channels and run R31 at ten. R30's sizing round stopped on one
antenna violation, ``net5524`` on Metal4 at 2.2 times the cumulative ratio, a long wire on the read
mux path that the round had rerouted after sizing its driver. Commit 790e318 lets the sizing round
repair antennas as the other rounds do; R30 kept its rounds 1 to 3 (the change touches only the
sizing round) and repeated the sizing round, which placed one diode and ended with none. R31 took
790e318 before its third round. The stage figures, on sign-off's extraction from the route stage
on, are given in the following table.

====== ====================== ======================
Stage  R30 setup, hold (ns)   R31 setup, hold (ns)
====== ====================== ======================
place  +0.069, -              +0.093, -
cts    +0.103, +0.050         +0.121, +0.051
route  -4.111, -0.086         -0.104, +0.022
eco    +0.042, +0.089         +0.209, +0.015
eco2   -0.175, +0.088         +0.209, +0.016
eco3   -0.181, +0.088         +0.209, +0.016
eco4   +0.202, +0.088         +0.209, +0.016
====== ====================== ======================

``flow/host_hold.tcl`` sized the ``host_clk`` source at both counts and placed no delay cell. The
host outputs at sign-off, with the duty-cycle term, are given in the following table (ns, worst
pin, modes func and bist alike).

=================== =================== ===================
Corner, check       R30                 R31
=================== =================== ===================
slow, setup         +3.154              +3.081
slow, hold          +0.284              +0.016
fast, setup         +4.118              +4.220
fast, hold          +1.227              +1.140
=================== =================== ===================

At eight channels the ``core_clk`` branch of channels 6 and 7 arrives about 0.3 ns late after
routing (clock report of the route stage: latest arrival 2.716 ns against 2.412 ns after the tree).
The repair rounds add delay only to early sinks, so the late branch stays::

  clock_tree func  slow core_clk insertion 2.364 to 3.169 ns (limit 3.5), skew 0.805 ns (limit 0.6) (extracted, max RC)
  MISS bist slow core_clk: skew 0.805 ns from u_core.gen_channel\[0\].u_channel_buffer.read_data_q\[31\]_reg/CLK to u_core.gen_channel\[7\].u_channel_buffer.u_sram.u_macro/B_CLK, limit 0.6
  clock_tree func  slow core_clk insertion 2.060 to 2.557 ns (limit 3.5), skew 0.497 ns (limit 0.6) (given extraction slow_1p08V_125C.spef)

The cause is traced in section 5.

3 Verdicts
==========

The verdicts are::

   R30  make signoff --record          SIGNOFF OPEN sfrx_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record
   R30  signoff run --release          SIGNOFF FAIL sfrx_chip (not signed off): 30 passed; failed: routing, rebuilt; not applicable: frozen, levels
   R31  make signoff --record          SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R31  signoff run --release          SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
   R30  signoff run --release, again   SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Every sign-off check passes at both counts but the routing top-layer count (``tool:``). R30's
release run failed the hand-off check on the views' first line: its clone held the views of
a520692, which named release 1.4's run, and its build folder the same views with R30's name
(386d1bc), so ``signoff run --only rebuilt`` after pulling 386d1bc passes 13 of 13
(``runs/r30/release_lines.txt``). The release run was then run again, with ``-j 8``, on the same
build in the same clone at 0e4f87e, whose committed views equal the build's
(``runs/r30/release_lines_2.txt``). R30's recording run found no lock copy beside its clone; the
later runs' lock checks pass. R31's release run ran at db5c687 with ``-j 8`` on its recording run's
build, after the rows were written (``runs/r31/release_lines.txt``), and R31's own checks after
sign-off, run with ``make -k`` on the same build, all pass (``runs/r31/own_checks.txt``, with
``path_groups.txt``, ``flow_gap.txt``, ``scan_nets.txt``, ``spare_cells.txt`` and the clock files
beside it). The 810 spare cells at ten channels are all free.

4 Not Covered
=============

* The late ``core_clk`` branch at eight channels, which fails ``make clock-tree`` on the
  magic-derived rules (section 5).
* The testbench cases of the SPI reset release pass on release 1.4's RTL as well; only sign-off's
  crossing check tells the two apart.
* The protocol models were not run again; the mends change no protocol rule.

5 Eight-Channel Clock Tree
==========================

The late sinks of R30 are all below the east arm of the ``core_clk`` tree: on sign-off's extraction
at the slow corner, against a register median of 2.143 ns, SRAM 7 comes at 2.557 ns, SRAM 6 at
2.536, SRAMs 5 and 4 at 2.392 and 2.377, the registers of the northern pin channel at up to 2.464
and those of the southern one at up to 2.287 ns. The west arm's SRAMs come at 2.116 to 2.198 ns.
Each SRAM hangs on a chain of five delay buffers and each channel's registers on one, which the
tree stage set on estimated wires.

The east arm's driver stands at the column's inner edge (1902.7, 1357.0 um) and drives the six
chain heads in the two pin channels (x = 2,269 to 2,284 um, y = 835 to 941 and 1,765 to 1,871 um).
The arm's routed wire (``final.def``) runs 2,880 um on Metal2 to Metal5, for pins whose box has a
half-perimeter of 1,417 um. The route to the northern heads runs south down the inner edge,
east along the southern pin channel to x = 2,660 um, up the column's outer edge and back west
along the northern channel. The first ECO round's antenna passes hung 36 diodes on the arm, six at
each head, and the detailed router joined the heads through the diodes' pins. On the kit's
magic-derived rules (``make clock-tree``'s extraction) the arm's resistance to the northern heads is
1,943 to 2,235 ohm, against 1,145 ohm to the west arm's farthest head; the slew there is 1.04 ns,
the wire delay 0.50 ns, and the first delay buffer of SRAM 7's chain takes 0.41 ns where the next
one, with a sharp edge, takes 0.15 ns. On sign-off's extraction the wire delay (Elmore) to the
northern heads is 0.26 ns and to the southern ones 0.17 ns, against 0.04 and 0.08 ns to the west
arm's northern and southern heads. The arm was already routed
this way by the route stage (3,512 um, no diodes), whose clock report read a latest arrival of
2.716 ns against 2.412 ns after the tree.

The corridor between the logic and the column beside SRAM 6 (x = 1,800 to 1,920 um) carries the
signal nets of SRAMs 6 and 7 on their way to the northern pin channel: 86 Metal4 wires cross it at a
height of 1,550 um. That the global router takes the long way because of them is read from the
routed wires and not shown from the router's costs. At ten channels (R31) the tree meets the
limits.

Six repairs were tried on R30's sizing-round database (``12_eco.odb``) with short scripts in the
manner of the ECO rounds (fillers out, incremental global route, every clock-rule net routed afresh
but in the fourth trial, detailed route, the rounds' antenna passes, fill), on eight threads, and
judged by ``make clock-tree``'s script on the magic-derived rules, mode func, slow corner. The sixth
ran its detailed routes on four threads. The scripts of the first five were not kept.

============================================================ ========== =========
Trial                                                        Arm wire   Skew (ns)
============================================================ ========== =========
R30's final database, for reference                          2,880 um   0.805
Leg buffer at the centre of each half's heads, diodes out    3,055 um   0.950
7 delay buffers out of 5 late chains                         3,119 um   0.853
The same, the other clock-rule nets' wires kept              3,121 um   0.902
The arm on the narrower clock rule (clock_top), diodes out   2,876 um   1.019
The arm buffer moved 146 um west into the logic, diodes out  3,041 um   1.091
Legs at the channels' mouths, the arm moved 146 um west      1,307 um   0.351
============================================================ ========== =========

The late chains were those of SRAMs 4 to 7 and of the northern channel's registers, on sign-off's
extraction of the sizing round.

In the first five trials the arm was routed round the column's outer edge again. The delay-buffer
trials took out one buffer a 0.12 ns step while a chain stayed more than its tolerance (0.10 ns,
SRAM leaves 0.06 ns) after the median, sized on R30's own wire; the new route of the arm took the
gain back. The sixth put a leg buffer for each column half at the arm's place, at the height of
that half's three heads, and moved the arm 146.4 um (305 sites) towards the tap, past the corridor:
the arm's wire then ran up and down in the logic to the two legs (1,307 um, 54 and 60 ps of Elmore
delay on the magic-derived rules), and each leg's wire along its pin channel. ``core_clk``'s
insertion came to 2.411 to 2.762 ns on the magic-derived rules. On sign-off's extraction of the
trial's database, read by the flow's corner reports, setup was +0.192 ns (func and bist, slow), hold
+0.073 ns (fast) and the host outputs' hold +0.121 ns (slow, ``host_data[22]``, one of the bits
clocked from the northern channel, which now come earlier). The trial is not in R30's layout.

