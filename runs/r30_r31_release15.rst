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

The cause in the trunk's route was not traced.

3 Verdicts
==========

The verdicts are::

   R30  make signoff --record          SIGNOFF OPEN sfrx_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record
   R30  signoff run --release          SIGNOFF FAIL sfrx_chip (not signed off): 30 passed; failed: routing, rebuilt; not applicable: frozen, levels
   R31  make signoff --record          SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R31  signoff run --release          not run

Every sign-off check passes at both counts but the routing top-layer count (``tool:``). R30's
release run failed the hand-off check on the views' first line: its clone held the views of
a520692, which named release 1.4's run, and its build folder the same views with R30's name
(386d1bc), so ``signoff run --only rebuilt`` after pulling 386d1bc passes 13 of 13
(``runs/r30/release_lines.txt``). R30's recording run found no lock copy beside its clone; the later
runs' lock checks pass. R31's release run was not started, because its recording run ended too late
in the session. R31's own checks after sign-off had passed the clock-rule vias and the sustained
grid check when the release landed and had not reached the rest.

4 Not Covered
=============

* R31's release run (section 3).
* The late ``core_clk`` branch at eight channels, which fails ``make clock-tree`` on the
  magic-derived rules.
* The testbench cases of the SPI reset release pass on release 1.4's RTL as well; only sign-off's
  crossing check tells the two apart.
* The protocol models were not run again; the mends change no protocol rule.
