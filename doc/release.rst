.. ============================================================================
.. release.rst : release notes of Goji-SFRX 1.0
.. ============================================================================

===========================
Goji-SFRX 1.0 Release Notes
===========================

1 Release
=========

Release 1.0 of Goji-SFRX, the SpaceFibre receiver chip in IHP SG13G2, is commit 1c5ba16. It
holds the RTL, the testbench, the constraints of the modes ``func``, ``shift`` and ``bist``, the
flow from synthesis to GDS with its two ECO rounds, the sign-off configuration and the hand-off
views of the final database.

The release run is R15. A fresh clone of commit fb4086f was built with an empty build folder
through the second ECO round (``make eco``). The clone was then brought forward to commit 1c5ba16,
whose changes are the committed hand-off views, the IR feed points, the pending list and the
documents, and ``make signoff SIGNOFF_FLAGS=--record`` built the GDS and the hand-off views and ran
the sign-off command, the own checks and the SRAM enable check. The commits after 1c5ba16 change
only the documents and run records. Its verdict is

::

   SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

and the sign-off command with the release bars, run once on the same build, gives

::

   SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

The chip is not signed off. The only item that fails is the routing top-layer count, which the
sign-off command takes from the signal ports' bond pads on TopMetal2 (section 4). It is open in the
sign-off run and fails under the release bars, which allow no open item. The final
database of R15 is byte-identical to that of the preview run R14, which rebuilt run R12's build
from the power grid on in another clone, and R14's hand-off views are the committed ones.

2 Results
=========

The targets of the requirements are compared with run R15 in the following table.

=========================================== ============================ =================================
Target                                      Limit                        R15
=========================================== ============================ =================================
Setup, slow corner, modes func and bist     slack >= 0 at 9.434 ns       +0.310 ns
Setup, mode shift                           slack >= 0                   +17.525 ns
Hold, every mode and corner                 slack >= 0                   +0.033 ns (slow), +0.084 ns (fast)
Slew, capacitance, fanout                   Liberty and SDC              none over
``core_clk`` insertion delay (own check)    3.5 ns                       2.563 to 3.039 ns
``core_clk`` skew (own check)               0.6 ns                       0.476 ns
Global-route overflow, router markers       0                            0, 0
DRC, LVS, antennas                          clean                        clean
Signal routing layers                       Metal1 to Metal5             Metal5 (own check)
Keep-out below TopMetal2                    empty                        0 shapes
Link throughput, sustained run              49.5 Mwords/s                50.0 Mwords/s
Retry latency                               20 core cycles               13.6 cycles
Memory BIST on the final netlist            passes                       passes
Static IR drop, sustained and BIST          1.6%                         0.32% and 0.41%
Supply current density                      100% of the allowed current  38.5% (Metal1 rail)
Pad straps and their vias                   100% of the allowed current  10.2% (TopMetal2, BIST window)
Clock trunk charging current                100% of the allowed current  24.8% (``lane_clk``, Metal3)
Die area                                    9,060,100 um2                9,036,036 um2
Starting utilization                        52%                          52.3%
Instances                                   about 31,000                 27,185 synthesized, 34,563 placed
Power, sustained window (typical)           none                         114.7 mW, 73.3 mW of it in pads
Mutants killed                              26/30 and 14/20              27/30 and 19/20
Coverage, lines and branches                90%                          100% and 99.3%
=========================================== ============================ =================================

3 Hand-off Views
================

The views are listed in the following table with their sizes and SHA-256 sums from run R15. The
small text views are committed in ``handoff/`` and equal the ones that R15 built, which sign-off
checked. The GDS, the netlist and the SPEF files are built by ``make handoff`` and not committed.

============================== ============ ================================================================
View                                  Bytes SHA-256
============================== ============ ================================================================
``sfrx_chip.gds``               291,011,152 6032181fae35755d5536393fac19be3922e5008ccef986736808f408899e9cea
``sfrx_chip.v``                   5,029,423 63587224168f7923d83fc773b119706bff075f41cbeea9c51e73b7f04f91de68
``sfrx_chip.max.spef``           39,965,258 fbcb8d9e842628105637e69891f8a39867e40b2806a6169539026f334f69d101
``sfrx_chip.nom.spef``           39,965,255 25968a410ac5b4b9761589990f08416f9c9f0144a180cb0fcd45b284b8540efe
``sfrx_chip.min.spef``           39,965,258 6295c2c33aa804bc0c2d6ec6f6df881740443e65efa2a6f7ede9a1f130bcdae6
``sfrx_chip.lef``                    12,521 80329488df00be4b6960734be91e2a0ecc68702f5b70c33f97a64448b4d5c625
``sfrx_chip.slow.lib``               60,104 8f9754978433c6b9d283a280cc312cd0830095640150cc0ad4d9f11bd472089f
``sfrx_chip.typ.lib``                60,090 44750b195af6f8d7c115ac7199ba5ce5cb5bb13a58575ec75d65b160b6deb05b
``sfrx_chip.fast.lib``               60,102 2cd88a3a67f47e9e976b464109fbcc72debb6bd2b50b80565a978b2e328d62cb
``sfrx_chip.func.sdc``               26,076 b1f1a2f08c545fe2439471f8b3c3eb206e0c5ed645c74ebfb728e5053ad2fbd6
``sfrx_chip.shift.sdc``              20,775 bfbb9f67b547f40e97fc4855cd6788c0cb3299ec9052be7e47df1b04b8f226f6
``sfrx_chip.bist.sdc``               26,076 fb8ae436095101cf4d07d569ab3d5f207bf7447af8610ec0ef736dc7afdee828
``sfrx_chip.pinout.csv``             10,787 6c84ffc6414d45a1daec86bc9d9b96b80984f4bfffb43a459e8b883c1bcfbf80
``sfrx_chip.pinout.rst``             13,323 573800e32ba1e02abd3dac5ac2f0e91f0bc82f10d91819c545360f93af37af80
``sfrx_chip.em_sustained.rpt``        2,045 3df0755b5c9b6e9b7d20fab88266e57bce07c127b2dc25871bd6b1e70d048ae9
``sfrx_chip.em_bist.rpt``             2,033 e3c07e62f6e5855ed7b32ddcb1c3951efe6d23fc171df3e5c2a421b66a909c89
``sfrx_chip.clock_trunk.rpt``        10,576 3cce6bf8c818699064048b63d04b5382567f60c5b1c5ebd5f4f45a1d08d2056d
``sfrx_chip.ir.rpt``                    836 b039bc4f94fe4d77e418d4d22adba354f070f33d3dfe3adf58cb5a77635d4a68
============================== ============ ================================================================

4 Pending Items
===============

The sign-off configuration's pending list holds the following item.

======================================== ==========================================================
Item                                     Reason
======================================== ==========================================================
``sfrx_chip:routing:top_layer``          A fault of the sign-off command. It counts 68 nets above
                                         Metal5, each a signal port whose pin it reads on the
                                         port's bond pad, which the kit draws on TopMetal2. No
                                         routed signal wire or via is above Metal5. The own check
                                         ``signal-layers`` stands in and passes in R15.
======================================== ==========================================================

5 Not Covered
=============

The release does not cover the following.

* Other channel counts. Ten and six channels were placed and globally routed (run R13), but not
  routed, simulated or signed off.
* The plan's clock-tree margin. ``core_clk`` has 0.476 ns of skew and up to 3.039 ns of insertion
  delay at the slow corner, within the limits of 0.6 and 3.5 ns but above the plan's 0.45 and 3.0
  ns.
* The process monitor and temperature diode. The keep-out is left for them, and the two monitor
  pads are not connected.
* Timed gate-level simulation. The gate simulations run without delays, and timing rests on static
  analysis with sign-off's extraction.
* The I/O supply current, which sign-off's power run estimates from the pad models and 10 pF on
  each host output, not from a board model.
* Silicon. No part has been built or measured.
