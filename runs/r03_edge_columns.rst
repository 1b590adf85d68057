.. ============================================================================
.. r03_edge_columns.rst : SRAM columns at the core edges, first routed chip
.. ============================================================================

=======================================
R06 and R07 SRAM columns at core edges
=======================================

1 Diagnosis
===========

Run R06a is the flow of commit cceaad8 with global routing as a stage of its own, the corridor
blockages in place and the router capped at five congestion rounds. It ended with 479 overflow,
398 of it on Metal4, and setup at global route was -2.725 ns on the drain's read data path
(``drain_scheduler.data_word_q[15]``). The tool's lines::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          801635        130800           16.32%             0 /  1 / 15
  Metal3          708866        157007           22.15%             1 /  0 / 20
  Metal4          969737        106892           11.02%             1 /  1 / 398
  Metal5         1274254        151241           11.87%             3 /  1 / 46
  Total          3754492        545940           14.54%             5 /  3 / 479

The congestion report put the overflow in 100 um bins along the column gap (core x 1,000 to 1,300)
and at the west mouth of channel A. The cell positions of the clock-tree database showed why. The
channel units lay far from their SRAMs' pins, in a ring around the stack: channel 0's cells had a
median y of 211 um while its pins face channel A at 635 um, channels 6 and 7, whose pins face
channel B at 1,585 um, had medians of 778 and 858 um, and the drain scheduler sat in the southwest
while the host output registers sat in the east strip. Every such net had to pass the stack through
the 40 um gap, the only vertical passage, and its detours cost the read path 2.7 ns.

2 Fix
=====

The two SRAM columns stand flush with the core's west and east edges (commit f50810e). All logic
lies between them in one region 835 um wide, where vertical routes run freely, and each channel
opens on it. The rows keep their orientations and the channels their role, narrowed from 150 to
about 130 um. The corridor blockages and the second global placement are gone, and Metal2 is held
back by 0.65 again.

3 Results
=========

The flow of commit f50810e, rebuilt from the floorplan in the project's build folder, gave the
following figures (slow corner, mode func; estimated parasitics up to global route, extracted
after detailed routing, one corner a session).

============================ ================= =================
Figure                       R06a (old columns) R06 (edge columns)
============================ ================= =================
Placement WNS, ideal clocks  +0.130 ns         +0.720 ns
Setup after the tree         +0.043 ns         +0.091 ns
core_clk insertion, skew     2.308-2.650, 0.342 2.037-2.268, 0.231
Global-route overflow        479               0
Global-route wire length     4,763,196 um      3,090,816 um
Setup at global route        -2.725 ns         +0.052 ns (after repair)
Detailed-route violations    not run           0 (24 rounds, 8 min)
============================ ================= =================

The whole flow from synthesis to the detailed route took about 15 minutes on 8 threads.

4 Timing on extracted wires
===========================

The flow's first report on the routed database of R06 extracted the wires in the timing session
and read +0.676 ns of setup and -0.653 ns of hold (slow corner), the hold misses all on SRAM input
pins. A SPEF written by that extraction and read back gave -5.209 ns of setup and +0.034 ns of
hold instead, and sign-off's own extraction agreed with the SPEF (``signoff run --only
parasitics,slack`` on the same database)::

  fail setup/func/slow_1p08V_125C: -6.5915 ns (at least 0), u_core.u_drain_scheduler.delay2_select_q[3]_reg/Q
       to u_core.u_drain_scheduler.data_word_q[17]_reg/D; 179 of 11390 endpoints miss, by 171.3 ns in all
  fail output_setup/shift/slow_1p08V_125C: -4.0693 ns, u_core.u_host_tx.host_clk_divider_q_reg/Q to host_data[5]
  fail hold/shift/slow_1p08V_125C: -0.63882 ns, lane_data[0] to u_core.gen_channel[0].u_channel_buffer.read_data_q[0]_reg/SCD
  fail slow_1p08V_125C: 28 of 31153 loaded nets have no or partial parasitics: host_clk_divider_loads4640,
       sram_clock_balance_04642, ...

The in-session annotation left some long nets with no wire load at all, so its figures were
dropped. The worst path runs through a ``nand4_1`` of the drain's read multiplexer that drives
0.204 pF, a wire of more than a millimetre. The cause of the gap lies in the flow's wire estimate.
It took the technology LEF's capacitance, 0.092 fF/um on Metal2 to Metal5, while the extraction of
R06 gives 0.161 fF/um and 2.51 ohm/um (vias included) on signal nets and 0.141 fF/um and 2.82 ohm/um
on clock nets. Placement, the tree and global routing therefore repaired against about half the
real load.

The 28 nets without parasitics are clock nets that ``insert_buffer`` named exactly like their
buffers. ``flow/cts.tcl`` now gives the nets names of their own.

5 Fix and run R07
=================

``flow/parasitics.tcl`` now sets the extracted averages as the placement estimate. The flow's
extraction reads the SPEF back (``extract_routed``), uses the kit's extraction rules, and a new
ECO stage (``flow/eco.tcl``) repairs hold and setup on the route stage's SPEF, legalizes only the
changed cells, routes their nets again and repairs antennas.

With the new estimate, placement met the period at +0.078 ns and the tree at +0.114 ns setup and
+0.028 ns hold (run R07). Global routing with the LEF's layer values scaled by the same 1.76 read
-31.9 ns of setup, and its repair ended at -3.8 ns after 24 minutes, when ``remove_buffers`` crashed
inside the global router (signal 11 in ``grt::GlobalRouter::removeNet``). That scaling is not
understood and was taken out again, and the rebuffer clean-up is no longer run after global
routing.

The rerun with the LEF's layer values at global routing (run R07, commit 1b143cb) gave the
following figures at the slow corner, extracted.

============================ ============== ==============
Figure                       R06            R07
============================ ============== ==============
Setup, flow report           +0.676 (wrong) +0.018 after ECO
Setup, sign-off, func        -6.592 ns      -0.610 ns
Endpoints missing setup      179            24
Hold, sign-off, func         met            met
Router violations            0              0
Antenna nets after repair    16             0
============================ ============== ==============

The ECO resized 10 cells and routed 21 nets again, and two antenna rounds cleared the last
violations. The remaining setup misses are the drain's read multiplexer into
``drain_scheduler.data_word_q``. In mode shift, the divider flop's scan output to ``host_data[5]``
misses its output budget by 4.71 ns and the scan input from ``lane_data[0]`` misses hold by
0.58 ns. Sign-off also finds 66 clock nets (``clknet_*``) with no or partial parasitics, and the
flow's report shows one ``lane_clk`` sink at 0.602 ns against a mean of 1.289 ns. Neither has been
looked into yet.

Not run: the DRC and LVS decks, power, IR drop and the own checks on a routed database, and a
whole sign-off run.
