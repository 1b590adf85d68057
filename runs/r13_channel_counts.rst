.. ============================================================================
.. r13_channel_counts.rst : ten and six channels through placement
.. ============================================================================

==========================================
R13 Ten and six channels through placement
==========================================

1 Arrangement
=============

The channel count is taken from the environment variable ``CHANNELS`` (8 unless set). Synthesis
passes it to the parameter ``CHANNELS`` of ``sfrx_chip``, and the floorplan stage takes the core
side, the SRAM places and the channel regions for that count from the flow settings. The eight
channel settings are unchanged. All coordinates below are in um in core coordinates, with each
macro given by its lower left corner.

At ten channels the floorplan stage counts 483,454 um2 of cells without synthesis buffers. With ten
SRAMs of 264,167 um2 the 52% core is (483,454 + 2,641,673) / 0.52 = 6,009,860 um2, or 2,451.5 um
on a side. The core side is set to 2,452 um, which gives 5,108 sites and 649 rows (2,451.84 x
2,453.22 um), a starting utilization of 52.0% and a die of 3,254 um. The keep-out then spans x
2,151.84 to 2,451.84 and y 2,153.22 to 2,453.22.

The east column can't take a fifth row, since that row would stand at y 1,901.34 to 2,286.71 and
its pin channel above it, across the keep-out's lower edge. The west column therefore takes five
rows, the east column four, and the tenth SRAM stands at the south edge of the logic region,
centered between the columns. The places are listed in the following table.

======= ======== ======== =========== ===============================================
Channel x        y        Orientation Pins
======= ======== ======== =========== ===============================================
0       0        37.80    MX          up, into channel A
1       0        555.66   R0          down, into channel A
2       0        971.46   MX          up, into channel B
3       0        1,485.54 R0          down, into channel B
4       0        1,901.34 MX          up, into channel C (y 2,287 to 2,453)
5       1,765.92 37.80    MX          up, into channel A
6       1,765.92 555.66   R0          down, into channel A
7       1,765.92 971.46   MX          up, into channel B
8       1,765.92 1,485.54 R0          down, into channel B
9       883.20   37.80    MX          up, into open logic at the height of channel A
======= ======== ======== =========== ===============================================

The east column stands at 2,451.84 - 685.49 = 1,766.35 um, or 1,765.92 um on the site grid. Its
top at y 1,870.91 stays 282.3 um below the keep-out. Row 5 of the west column stands 30.43 um
above row 4, the gap between rows 2 and 3, and channel C, 166.5 um high, runs from its pin edge to
the core's north edge. The tenth SRAM is centered at (2,451.84 - 685.49) / 2 = 883.18 um, or
883.20 um on the site grid, which leaves two corridors of about 187 um between the halos (x 690.49
to 878.20 and 1,573.69 to 1,760.92). Global placement holds 35% cell density in channel A over
both columns and the tenth SRAM, in channel B over both columns and in channel C over the west
column. On the die, ``host_data[31]`` stands at x 1,637 to 1,717, east of the middle at 1,627, and
the monitor pads (x 2,581 and 2,699) stand over the keep-out (x 2,552.16 to 2,852.16).

At six channels the floorplan stage counts 367,833 um2 of cells, so the 52% core would be 1,937.9
um on a side and the die 2,740 um. Its east pad row of 2,100 um would give the 27 positions of that
edge a pitch of 77 um, less than the 80 um pad cell. The core is widened until the pitch is 81 um,
so that a 1 um filler still parts the abutting supply pads. That takes a pad row of 27 x 81 =
2,187 um, a core of 2,027 um (2,027.04 x 2,026.08 um) and a die of 2,828 um, at a starting
utilization of 47.5%. The columns hold the eight-channel rows 1 to 3, the east column at x
1,341.12. Row 3's pins face up into channel B, which has no row above it, and the east column ends
369 um below the keep-out.

2 Results
=========

Each count was built from commit 500b507 with the channel-count settings added, using ``make
gplace`` and ``make place`` in a build folder of its own on four processors. The overflow comes
from a global route of the placed database with the routing stage's layers, capacity adjustments
and 30 congestion rounds, in a script of its own, because the flow's routing stage starts from the
clock tree. The eight-channel column is the same flow at the default count. Its databases from
synthesis to placement are byte-identical to those of the committed flow without the channel-count
settings. Setup slack is the place stage's, slow corner, mode func, ideal clocks. The figures are
listed in the following table.

================================== =================== =================== ===================
Figure                             8 channels          10 channels (R13a)  6 channels (R13b)
================================== =================== =================== ===================
Instances after synthesis          27,213              30,893              23,139
Cells at floorplan, um2            426,515             483,454             367,833
Core used, um                      2,205.12 x 2,203.74 2,451.84 x 2,453.22 2,027.04 x 2,026.08
Die side, um                       3,006               3,254               2,828
Starting utilization               52.3%               52.0%               47.5%
Placed cell area, um2              544,235             621,241             468,917
Placed instances                   29,459              33,611              25,050
Placed utilization                 54.7%               54.2%               50.0%
Placed WNS                         +0.095 ns           +0.112 ns           +0.306 ns
Placed TNS                         0                   0                   0
Worst SRAM read path slack         +1.006 ns           +1.006 ns           +1.006 ns
Global-route overflow              0                   0                   0
Global-route wire length, um       2,932,596           3,648,945           2,492,899
Read data registers at SRAM pins   256                 320                 192
================================== =================== =================== ===================

Setup at ten channels is limited by the same endpoint as at eight, the frame checker's write data
register (``u_frame_checker.write_data_q[24]``). The router's lines for ten channels::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          470178         84916           18.06%             0 /  0 /  0
  Metal3          840260        131787           15.68%             0 /  0 /  0
  Metal4         1143217        105881            9.26%             0 /  0 /  0
  Metal5         1509639         72941            4.83%             0 /  0 /  0
  Total          3963294        395525            9.98%             0 /  0 /  0

No stage stopped at ten or six channels, and every stage gave the same warnings as at eight. The
place stage's electrical report lists the same 82 slew and capacitance misses at the pad pins at
every count. Synthesis took 18 to 26 s, the floorplan 3 s, ``make gplace`` 46 s (10) and 53 s
(6), ``make place`` 57 s (10) and 48 s (6), and each global route 2 to 3 minutes.

3 Open
======

These runs are not signed off, and the released design stays at eight channels. The clock tree,
routing, the power grid's current density and IR drop, the testbench and sign-off were not run
at ten or six channels, and the register map at ten channels was not simulated. The floorplan
check still reads the eight-channel tables, so at ten channels it reports the SRAMs of channels 4
to 9 as misplaced. At six channels it also misses the 52% starting utilization by 4.5 points, a
limit that the pad ring sets unless two host pads move from the east edge to the north or south
edge.
