.. ============================================================================
.. release.rst : release notes of Goji-SFRX 1.1
.. ============================================================================

===========================
Goji-SFRX 1.1 Release Notes
===========================

1 Release
=========

Release 1.1 of Goji-SFRX, the SpaceFibre receiver chip in IHP SG13G2, is commit e13b974. It changes
the eight-channel layout: the ``core_clk`` tree's trunk and branches are drawn from the floorplan
and balanced in the tree stage, and the scan chains are stitched from their pins. The RTL, the
testbench and the constraints are those of release 1.0.1.

The release run is R20. A fresh clone of commit ab96497 was built with an empty build folder through
the second ECO round (``make eco``), and its hand-off views were committed as e13b974. The clone was
brought forward to e13b974, whose other changes are the specification, the list of pending items
and the hand-off run's name, so make's content stamps kept every stage. ``make signoff
SIGNOFF_FLAGS=--record`` then built the GDS and the hand-off views, ran the sign-off command, the
own checks, the path-group and scan-net reports and the SRAM enable check, and renewed
``runs/signoff.csv``. Its verdict is

::

   SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

and the sign-off command with the release bars, run once on the same build, gives

::

   SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

The chip is not signed off. The only item that fails is the routing top-layer count, which the
sign-off command takes from the signal ports' bond pads on TopMetal2 (section 6). It is open in the
sign-off run and fails under the release bars, which allow no open item. The commits after e13b974
change documents, run records and reports, not the layout (section 8).

2 Changes since 1.0.1
=====================

The changes are listed in the following table.

==================================== ===========================================================
Change                               Effect
==================================== ===========================================================
``core_clk`` top levels from the     ``flow/clock_top.tcl`` finds the clock pad, the SRAM clock
floorplan                            pins, the clock gates and the registers by query and draws
                                     a root buffer at the pad, a trunk of 1,490 um with one more
                                     buffer to a tap at the centre of the SRAM clock pins, and
                                     eight branches from the tap: two column arms with a leaf per
                                     SRAM and a branch per gap, two gate branches and four
                                     register quadrants (the specification, section 5.2).
Balance in the tree stage            ``flow/cts.tcl`` moves late sinks up, splits nets over the
                                     fanout limit, balances the branch means with delay buffers
                                     and puts early sinks behind a delay buffer, on a wire
                                     estimate of 1.29 ohm and 0.136 fF per um taken from
                                     sign-off's extraction of the long clock nets (the
                                     specification, section 5.3). Each clock gate drives its
                                     registers through buffers of at most 8 registers.
ECO                                  The clock fanout split is shared with the tree stage. When
                                     rebuffering stops on a net whose global route it cannot
                                     rebuild (RSZ-0074), setup repair runs again with sizing and
                                     pin swaps only.
Scan chains from their pins          ``flow/scan_stitch.tcl`` starts each chain at the flop
                                     nearest its scan-input pad and ends it at the flop nearest
                                     its scan-output pad (the specification, section 6.1).
Clock-tree check on sign-off's RC    ``make clock-tree-signoff`` runs ``scripts/clock_tree.tcl``
                                     on sign-off's own extraction, and both clock-tree checks
                                     print their figures against the specification's targets.
Hand-off views                       Rebuilt from R20's final database (section 5).
==================================== ===========================================================

3 Clock Tree and Scan Chains, Before and After
==============================================

The figures of release 1.0.1 (run R16, the layout of release 1.0) and of release 1.1 (run R20) are
given in the following table. Insertion delay and skew are those of ``scripts/clock_tree.tcl`` over
all 4,683 ``core_clk`` sinks with the 32 SRAM clock pins, on sign-off's extraction and with the
kit's magic-derived extraction rules. The mean arrival, skew and clock slew in sign-off's report are
its own figures. Slack, power and the hold-buffer count are sign-off's or the flow's figures of the
final database.

============================================== ================= =================
Measurement                                    R16 (1.0.1)       R20 (1.1)
============================================== ================= =================
Insertion, slow, sign-off's extraction (ns)    2.169 to 2.449    2.144 to 2.373
Skew, slow, sign-off's extraction (ns)         0.280             0.229
Insertion, typical, sign-off's extraction      1.398 to 1.585    1.366 to 1.514
Skew, typical, sign-off's extraction           0.187             0.148
Insertion, fast, sign-off's extraction         0.959 to 1.086    0.922 to 1.030
Skew, fast, sign-off's extraction              0.127             0.108
Insertion, slow, magic-derived rules           2.563 to 3.039    2.496 to 2.901
Skew, slow, magic-derived rules                0.476             0.405
Insertion, typical, magic-derived rules        1.621 to 1.940    1.580 to 1.849
Skew, typical, magic-derived rules             0.320             0.269
Insertion, fast, magic-derived rules           1.078 to 1.293    1.034 to 1.222
Skew, fast, magic-derived rules                0.215             0.188
Sign-off's mean arrival, slow (ns)             2.118             2.042
Sign-off's clock skew figure, slow (ns)        0.238             0.218
Sign-off's worst clock slew (ps)               122.8             87.9
Setup, slow, func and bist (ns)                +0.310            +0.284
Hold, every mode and corner (ns)               +0.033            +0.080
Hold buffers                                   389               239
Clock power, sustained window (mW)             20.89             19.18
Clock power, BIST window (mW)                  20.90             19.19
Trunk current, worst ``core_clk`` trunk net    17.9% (net4893)   62.6% (tap net)
Scan-in wire, all chains, routed (um)          14,478            6,283
Longest scan-in wire, routed (um)              3,530 (chain 4)   3,298 (chain 6)
Scan-out wire, all chains, routed (um)         15,790            10,774
Longest scan-out wire, routed (um)             2,844 (chain 5)   2,917 (chain 5)
Cell area (um2)                                649,207           621,764
Placed instances                               34,563            34,034
============================================== ================= =================

The trunk currents are shares of the allowed current (42% of the LEF's DC value) at 1.32 V and the
clock's frequency, on the kit's magic-derived maximum RC, from ``scripts/clock_trunk.tcl`` followed
through the single buffers from each pad (``make clock-trunk-tree``, added after the release
commit and run on both final databases, ``runs/r20/clock_trunk_tree.txt``). In R20 the
``core_clk`` trunk is the pad's net (2.6%), the root buffer's net (8.3%), the trunk buffer's net
(13.4%) and the tap's net, which charges 0.752 pF of branches through a single-cut Via2 (62.6%).
In R16 it was the pad's net (10.7%) and the first tree net (17.9%). ``lane_clk``'s worst trunk
segment reads 25.1% in R20 and 24.8% in R16.

On sign-off's extraction the R20 tree meets the specification's targets of 2.5 ns insertion and
0.3 ns skew at every corner. With the kit's magic-derived rules it misses them at the slow corner,
at 2.901 ns and 0.405 ns; release 1.1 lists this as the own pending item ``clock_tree_targets``.
The latest sinks on those rules are the registers behind the clock gates and the gap registers,
whose nets carry the most coupled wire. Both are within the requirements' limits of 3.5 and 0.6 ns.
Section 8 gives the comparison of the two rule sets that followed the release.

The first ECO round, which works on sign-off's extraction, split no clock net and put 4 early clock
pins behind a delay buffer; the second left the tree alone. The trunk nets are still routed afresh
in each ECO round: keeping them was tried in run R17, and the second round's detailed router then
stopped with DRT-0206 on 28 trunk nets (``runs/r17_r20_clock_tree.rst``).

The scan-shift simulation of all eight chains on the final netlist passes (own check
``scan-shift``), and the shift mode's setup slack is +17.544 ns.

4 Results
=========

The targets of the requirements and of the specification are compared with run R20 in the
following table.

=========================================== ============================ =================================
Target                                      Limit                        R20
=========================================== ============================ =================================
Setup, slow corner, modes func and bist     slack >= 0 at 9.434 ns       +0.284 ns
Setup, mode shift                           slack >= 0                   +17.544 ns
Hold, every mode and corner                 slack >= 0                   +0.080 ns (shift, slow), +0.082 ns (fast)
Slew, capacitance, fanout                   Liberty and SDC              none over
``core_clk`` insertion, sign-off's RC       2.5 ns target, 3.5 ns limit  2.144 to 2.373 ns
``core_clk`` skew, sign-off's RC            0.3 ns target, 0.6 ns limit  0.229 ns
``core_clk`` insertion, magic-derived rules 2.5 ns target, 3.5 ns limit  2.496 to 2.901 ns
``core_clk`` skew, magic-derived rules      0.3 ns target, 0.6 ns limit  0.405 ns
Global-route overflow, router markers       0                            0, 0
DRC, LVS, antennas                          clean                        clean
Signal routing layers                       Metal1 to Metal5             Metal5 (own check)
Keep-out below TopMetal2                    empty                        0 shapes
Link throughput, sustained run              49.5 Mwords/s                50.0 Mwords/s
Retry latency                               20 core cycles               13.6 cycles
Memory BIST on the final netlist            passes                       passes
Static IR drop, sustained and BIST          1.6%                         0.31% and 0.40%
Supply current density                      100% of the allowed current  34.4% (Metal1 rail)
Pad straps and their vias                   100% of the allowed current  9.9% (TopMetal2, BIST window)
Clock trunk charging current                100% of the allowed current  62.6% (``core_clk`` tap net, Via2)
Die area                                    9,060,100 um2                9,036,036 um2
Starting utilization                        52%                          52.3%
Instances                                   about 31,000                 27,185 synthesized, 34,034 placed
Power, sustained window (typical)           none                         112.9 mW, 73.3 mW of it in pads
Power, BIST window (typical)                none                         84.9 mW, 23.1 mW of it in pads
Mutants killed                              26/30 and 14/20              27/30 and 19/20
Coverage, lines and branches                90%                          100% and 99.3%
=========================================== ============================ =================================

The worst setup path of each path group at the slow corner is given in the following table, from
``scripts/path_groups.tcl`` on sign-off's timing inputs (``runs/r20/path_groups.txt``). Modes func
and bist give the same figures.

=========================================== ========== ==================================================
Group                                       Slack (ns) Start and end
=========================================== ========== ==================================================
``core_clk`` to ``core_clk``                +0.284     ``u_drain_scheduler.delay2_select_q[3]_reg`` to
                                                       ``data_word_q[23]_reg/D``
``lane_clk`` to ``core_clk`` bound, SCD     +1.818     ``lane_data[1]`` to ``gen_channel[0]``
                                                       ``.u_channel_buffer.read_data_q[1]_reg/SCD``
``lane_clk`` to ``core_clk`` bound, D       +7.357     ``u_lane_fifo.storage_q[117]_reg`` to
                                                       ``u_lane_fifo.read_data[9]_reg/D``
``spi_sclk`` to ``core_clk`` bound          +8.168     ``u_spi_slave.hold_addr_q[5]_reg`` to
                                                       ``u_spi_slave.reg_addr_q[5]_reg/D``
``core_clk`` to ``lane_clk`` bound          +7.193     ``rst_n`` to ``u_lane_reset_sync.stage1_q_reg``
``core_clk`` to ``spi_sclk`` bound,         +5.574     ``rst_n`` to ``u_spi_slave.hold_data_q[11]_reg``
``host_stop`` and ``rst_n`` bound
Host outputs                                +3.850     ``u_host_tx.host_data_q[7]_reg`` to ``host_data[7]``
SPI, ``spi_sclk`` to ``spi_sclk``           +17.545    ``u_spi_slave.miso_q[31]_reg`` to ``spi_miso``
Lane inputs                                 +2.695     ``lane_data[2]`` to
                                                       ``u_lane_capture.sample_data_q[2]_reg/D``
=========================================== ========== ==================================================

5 Hand-off Views
================

The views are listed in the following table with their sizes and SHA-256 sums from run R20. The
small text views are committed in ``handoff/`` and equal the ones that R20 built, which sign-off
checked (``rebuilt``, 13 of 13). The GDS, the netlist and the SPEF files are built by ``make
handoff`` and not committed.

============================== ============ ================================================================
View                                  Bytes SHA-256
============================== ============ ================================================================
``sfrx_chip.gds``               290,022,830 72e4963a494f21504a8566809cfba52cf860b716e4f1b7422dd50002f84ce502
``sfrx_chip.v``                   4,857,257 e4e3c29fd8f440f5d3abac9d0032e74a30af64808d352f8cdd77de5b1eeb1a54
``sfrx_chip.max.spef``           38,693,719 c57e684510cf7db67eb7e25d94656b87348b9e5977a30465bf52b17f80987c24
``sfrx_chip.nom.spef``           38,693,716 a624d6f96d6ba00138382075d9a45cb508047a246cc2f241cf97acd94c645284
``sfrx_chip.min.spef``           38,693,719 c9917326074dad56192934a147696f47ed067459246a9c77837ac7ae6db3f16d
``sfrx_chip.lef``                    16,369 94322732eae0fb65d21d1554def99eafc5c1d39405dda1afd710aadfbcf63924
``sfrx_chip.slow.lib``               56,726 a61cb7e4992d3afba4d5569a3c93c155121c7bdb86d6e72e80539709565d5a47
``sfrx_chip.typ.lib``                56,708 8d3aa5aa94a980473199ef1bb073ca7946d9c54e68d83ee54007caa1b650bd43
``sfrx_chip.fast.lib``               56,721 80a5e31265e41c59a7b7930eabca941c88c3d2478458e1e911f6872a1aae4d9e
``sfrx_chip.func.sdc``               26,076 db12b05a2617adf5d624140ab068b245202e52fc7875e4e06ab1095070215e18
``sfrx_chip.shift.sdc``              20,775 cfc167caaf19006eb64c9300601dac889ab4a5337d2eb455d45718cd17ff56f5
``sfrx_chip.bist.sdc``               26,076 38e9e8a340d6a8c7fdcdfd3975e1d759164218994cbbf436f7775519faa7fcb1
``sfrx_chip.pinout.csv``             10,787 04e11d5798d720c2ddfc89cd5d2ced5702cbd70c31b342be5e882d054b97c870
``sfrx_chip.pinout.rst``             13,323 712067286cf7fdc20d683aa5363ba4eece18e0df31559da4c96e08286bef80ef
``sfrx_chip.em_sustained.rpt``        2,045 7b1e5e15cda9c7bd2035f31e43ac93285dddab09a524617153b9fa8bf0ea10d1
``sfrx_chip.em_bist.rpt``             2,036 cd1e8c7ce317450eb8bcc060caa5ab5bdad35b60c1709074ac40709871e18371
``sfrx_chip.clock_trunk.rpt``         9,701 84455b09f98f217a0100d60be3ca728c3df48206132450ba74cd24b7b873973d
``sfrx_chip.ir.rpt``                    775 4b1f2c78537993138c41e270e9c0191505bf56d108cdbea1eae68e89b421052a
============================== ============ ================================================================

6 Pending Items
===============

The pending list of release 1.1 holds the following items.

======================================== ==========================================================
Item                                     Reason
======================================== ==========================================================
``sfrx_chip:routing:top_layer``          A fault of the sign-off command. It counts 68 nets above
                                         Metal5, each a signal port whose pin it reads on the
                                         port's bond pad, which the kit draws on TopMetal2. No
                                         routed signal wire or via is above Metal5. The own check
                                         ``signal-layers`` stands in and passes in R20.
``clock_tree_targets`` (own)             The own clock-tree check with the kit's magic-derived
                                         rules reads 2.901 ns and 0.405 ns at the slow corner,
                                         over the specification's targets; on sign-off's
                                         extraction the same script reads 2.373 ns and 0.229 ns.
======================================== ==========================================================

7 Open and Not Covered
======================

The following items are open or not covered by the release.

* Routing top layer (section 6).
* Clock-tree targets on the magic-derived rules (section 6 and section 8).
* Scan chain ends. Chains 5, 6 and 7 keep long end wires: chain 6's scan input ``lane_data[6]``
  also reaches the lane capture flops (3,298 um routed against 1,479 um pin to pin), chain 5 ends
  at the ``host_clk`` divider, and the ``lane_clk`` and ``spi_sclk`` flops stand far from their
  pads.
* The flow's extraction against sign-off's. The flow's worst setup endpoint after the second ECO
  round reads +0.11 ns, 0.17 ns below sign-off's worst of +0.284 ns (the project's own target is
  0.1 ns). Its cause is not analysed; the flow errs on the safe side.
* Other channel counts. Ten and six channels were placed and globally routed (run R13), but not
  routed, simulated or signed off.
* The process monitor and temperature diode. The keep-out is left for them, and the two monitor
  pads are not connected.
* Timed gate-level simulation. The gate simulations run without delays, and timing rests on static
  analysis with sign-off's extraction.
* The I/O supply current, which sign-off's power run estimates from the pad models and 10 pF on
  each host output, not from a board model.
* Silicon. No part has been built or measured.

8 After the Release Commit
==========================

The commits after e13b974 change no flow stage and no hand-off view.

* ``make clock-trunk-tree`` follows each input clock's trunk through its single buffers, so that
  the ``core_clk`` root, trunk and tap nets are checked as trunks (section 3). Its self-test puts
  one buffer between the ``core_clk`` pad and its registers. The hand-off report keeps the pads'
  nets alone, and its body on R20's database is unchanged.
* ``scripts/compare_rcx_rules.py`` compares the same-layer coupling of the two extraction rule
  sets. On Metal2 to Metal5 the kit's magic-derived OpenRCX rules give 1.96 to 2.07 times the
  sidewall capacitance of the kit's magic deck from which they are derived, at every spacing from
  0.21 to 2.1 um (``runs/rcx_rules.txt``): a wire's coupling to each neighbour is counted about
  twice. The specification's section 5.4 now judges the clock-tree targets on sign-off's
  extraction and keeps the magic-derived figures as a pessimistic bound held to the limits, and
  the own pending row ``clock_tree_targets`` is removed on main. Release 1.1 itself lists it.
