.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

==============
Goji-SFRX Runs
==============

1 Table
=======

Each run is listed in the following table. Setup slack is the slow corner's in mode func, hold the
worse of the slow and fast corners, overflow the global router's total. Placement runs have ideal
clocks. A dash means that the stage did not produce the figure.

===== ======= ================ ======= ======== ======= ======== ===== ========== =========
Run   Commit  Stage reached    WNS ns  TNS ns   Hold ns Overflow DRC   Area um2   Instances
===== ======= ================ ======= ======== ======= ======== ===== ========== =========
R01   5600d9f detailed place    -3.133  -283.90 -        -        -       530,028    28,894
R02   2d82dcc detailed place    +0.001    0.000 -        -        -       542,700    29,488
R03   2d82dcc clock tree        +0.077    0.000 +0.041   -        -       628,815    31,973
R04   2d82dcc global route      -        -      -        1,730    -       -          -
R05   4718821 clock tree        +0.043    0.000 +0.049   -        -       625,861    31,790
R06a  cceaad8 global route      -2.725   -26.60 -        479      -       -          -
R06   f50810e detailed route    -6.592  -171.30 -0.639   0        0       621,187    32,513
R07   1b143cb ECO               -0.610    -6.28 -0.582   0        0       629,187    32,910
===== ======= ================ ======= ======== ======= ======== ===== ========== =========

R02 to R04 ran on the RTL of commit 6d7c3b8 with the placement, tree and routing scripts of
commit 2d82dcc. R03's setup and hold come from estimated parasitics, one corner a session. R05 is
``make cts`` rebuilt in the project's build folder from commit 4718821, which reproduces R02 and R03
with the committed scripts: placement WNS +0.130 ns with ideal clocks, and after the tree +0.043 ns
setup (slow), +0.079 ns hold (slow) and +0.049 ns hold (fast), core_clk insertion 2.308 to 2.650 ns
with 0.342 ns of skew, lane_clk 0.972 to 1.104 ns with 0.132 ns.

R06a is the committed flow of cceaad8 with global routing as its own stage, before repair. R06's
setup and hold are sign-off's (``signoff run --only parasitics,slack`` on its routed database):
setup in mode func and hold in mode shift, both at the slow corner. The flow's own estimate for
the same database had been +0.052 ns of setup and hold at global route. R07 is R06 with the
calibrated wire estimate and the ECO stage, judged the same way. Its own extracted report reads
+0.018 ns of setup and +0.068 ns of hold, 0.63 ns better than sign-off's setup.

2 Records
==========

* r01_first_placement.rst: first synthesis and placement, the RTL long paths and their fixes.
* r02_routing_corridors.rst: the first global routes, the SRAM corridors and the clock tree.
* r03_edge_columns.rst: SRAM columns at the core edges, the first routed chip and its wire estimate.
