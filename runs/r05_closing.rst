.. ============================================================================
.. r05_closing.rst : the closing runs, R11 and R12
.. ============================================================================

=========================
R11 and R12 Closing Runs
=========================

R11 is the flow of the fixes below (commits 2091812 to 89a5b84, RTL of 41566c5) run in the
project's build folder from the floorplan to detailed route, and its ECO again with the ECO of
commit 4bcdc16 (saved apart). R12 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 4bcdc16 with an empty build folder, to the routed database; its ECO and later stages were
built again in a second clone of commit e8f5fd2 from that routed database (section 6).

1 Core supply pads
==================

The ring's own pad connections (``add_pdn_ring -connect_to_pads``) drew TopMetal2 stubs from the
pad ring's rails that stopped 5 um short of the ring's TopMetal2 segments on the north and south
edges. Only the west and east stubs reached the ring, so the south and north pads fed the core along
the pad ring's rails, which neither the IR run nor the current-density check sees. The IR run was
fed at typed points on those stubs, which fit only the 3,006 um die.

``flow/pdn.tcl`` now draws a 20 um strap of its own from each supply pad's rail (the pin shape
nearest the core) to its net's ring segment, on the top layer that crosses no shape of the other
net, with TopVia2 arrays where it changes layer. ``scripts/power_sources.tcl`` writes sign-off's
feed points from the database where each strap meets its rail. The pad connections of R11::

  pad            net  edge   layer      strap (um) and TopVia2 cuts
  u_pad_vdd_0    VDD  south  TopMetal2  849.00 281.50 869.00 375.68 cuts 80
  u_pad_vdd_2    VDD  west   TopMetal2  281.50 1279.00 375.32 1299.00 cuts 80/50
  u_pad_vss_0    VSS  south  TopMetal1  1034.00 300.00 1054.00 390.68 cuts 50
  u_pad_vss_2    VSS  west   TopMetal2  300.00 1483.00 390.32 1503.00 cuts 90/50

The straps are sized for 32.4 mA, twice the even share of the BIST window's 81 mA at 1.32 V (design
review R17): 4.9 um of TopMetal2 or 5.2 um of TopMetal1 and 8 TopVia2 cuts at 42% of the LEF DC
limit. ``scripts/em_grid.tcl`` judges the straps and their via arrays as a group of their own.

2 Keep-out
==========

In R10 the keep-out took the kit's TopMetal1 fill, and the own fill stayed out of it only because
it has no rows. The GDS stage now reads the keep-out from the DEF's blockages and every fill step
leaves it empty below TopMetal2 (884 kit TopMetal1 squares removed). The first GDS check of the
keep-out found the NWell and pSD of the row-end fillers reaching 0.24 um into it from the west,
so cells keep a 1 um halo from its west and south edges. The kit's density deck stayed clean, and
the 800 um windows that overlap the keep-out keep 29.5% (Metal2) or more.

3 Clock tree
============

The own clock-tree check reads ``core_clk`` over every register and SRAM clock pin at the slow
corner with maximum RC. The spread was the tree's, not the ECO's:

============================== ================ ================ ==========
Database                       earliest (ns)    latest (ns)      skew (ns)
============================== ================ ================ ==========
R10 routed, before the ECO     2.447            3.016            0.569
R10 final, after the ECO       2.453            3.010            0.557
R11 routed, before the ECO     2.396            2.965            0.569
R11 with the ECO of 4bcdc16    2.564            2.968            0.403
R12 final                      2.563          3.039          0.476
============================== ================ ================ ==========

In R10 the late end was the channel buffers' gated entry registers. A few leaves of the tree that
feeds the 200 clock gates drove four gates over up to 0.5 pF of wire and clocked them 0.3 ns after
the others (1.95 to 2.26 ns at the gate's clock pin). The early end was two registers hung on a
buffer above the leaves (2.45 ns) and the SRAM clock pins. The tree stage now splits a gate leaf
whose gates spread over more than 150 um, the far half on a copy of the leaf buffer (the latest
gate of R11 at 2.19 ns), and buffers a register more than 0.10 ns ahead of the median.

R11 then showed the SRAM clock pins of channels 0 and 1 0.25 ns ahead of the registers' median
after routing, although the tree stage had balanced them on estimated wires. The ECO now reads
the arrivals on sign-off's own extraction and puts one buffer for each 0.12 ns of lead in front of
every SRAM clock pin more than 0.06 ns and every register more than 0.10 ns ahead (R11: 12 nets,
15 buffers). The ECO still routes the 273 trunk nets afresh, since the router left some of them
open on a routed database (run R07); the table shows that this moves the extremes by less than
0.02 ns.

4 Extraction correlation
========================

Sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one
(``C_UNIT`` of its SPEFs), and the flow's own SPEF did not. On R10's final database the flow's
extraction read +0.639 ns of setup where sign-off read +0.252 ns. With the same scaling it reads
+0.182 ns, and hold +0.068 ns at the fast corner against sign-off's +0.095 ns. R12's figures are in
section 6.

5 SRAM enables around BIST_EN
=============================

The bound assertions of design review R4 failed on the RTL of 41566c5::

  [26241000] %Error: sram_enable_checks.sv:34: Assertion failed in
    sfrx_tb.dut.u_core.gen_channel[0].u_channel_buffer.u_sram.u_enable_checks.quiet_after_change:
    SRAM enable active in the cycle after a BIST_EN change

The march's first write reached ``A_BIST_MEN`` in the cycle right after ``BIST_EN`` rose. The BIST
controller now raises ``BIST_EN`` as it enters ENTER (commit 6dae9ba), and both runs pass.

6 Closing run R12
=================

The first sign-off of the layout (ECO of 4bcdc16) failed on two clock pins over the fanout limit of
8 and DRC, and the ECO had left one clock-balancing net without a wire (found by a separate LVS run
of R11's layout). The ECO now inserts its buffers inside the incremental global route, stops on an
unrouted net, and holds clock nets to the fanout limit (commits 712b78f, dde8021, e8f5fd2). The
stages from the ECO on were built again in a clone of e8f5fd2 from the same routed database. The
verdict, with the pending list of d71cc40::

  SIGNOFF FAIL sfrx_chip (not signed off): 27 passed; failed: slack; open: routing, drc;
    not applicable: frozen, rebuilt, levels, record
  fail setup/func/slow_1p08V_125C: -0.01936 ns (at least 0), u_core.u_drain_scheduler.delay2_select_q[3]_reg/Q
    to u_core.u_drain_scheduler.data_word_q[19]_reg/D; 1 of 11390 endpoints miss, by 0.01936 ns in all
  fail rule/TV2.a: 15 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um' at (910.69, 2615.50)
  fail rule/TV2.b: 15 of '5.24. TV2.b : Min. TopVia2 space: 1.06 um' at (911.67, 2619.42)

The setup endpoint had +0.19 ns in the flow's extraction before the second ECO, and the merged
clock-gate leaf, the clock balancing and the rerouting after the repair took 0.28 ns from it; a
repair pass on the final extraction is the next fix. The DRC markers lie where the strap of
``u_pad_vss_4`` covers a VSS stripe and its via array at the ring overlaps the stripe's own;
``flow/pdn.tcl`` now keeps the straps clear of their net's stripes and stops on overlapping arrays
(commit d71cc40), which the layout has not been rebuilt with. Both misses stand in
``signoff/pending``.

================================= ============ ============
Figure                            R10          R12
================================= ============ ============
Setup, slow (ns)                  +0.252       -0.019
Hold, worst (ns)                  +0.095       +0.033
Flow's setup, slow (ns)           +0.639       -0.089
IR drop, sustained                0.61%        0.32%
IR drop, BIST window              0.86%        0.41%
Grid, worst share of allowed      42.1%        38.6%
Pad straps, BIST window           not judged   10.0%
core_clk skew, slow (own check)   0.557        0.476
core_clk insertion, slow (ns)     3.010        3.039
Keep-out shapes below TopMetal2   kit fill     0
Cell area (um2)                   649,147      649,191
================================= ============ ============

The IR runs are fed at the pads in R12 and at typed points in R10. Every other check passed: LVS,
antennas, electrical, gate simulation, power, crossings, equivalence, coverage and mutants, and
the own checks (current density in both windows, clock trunks, clock tree in every mode and
corner, scan shift, four-state reset, floorplan, signal layers, keep-out). The lines are in
``runs/r12/``.
