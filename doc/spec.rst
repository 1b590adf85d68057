.. ============================================================================
.. spec.rst : Goji-SFRX receiver specification
.. ============================================================================

=======================
Goji-SFRX Specification
=======================

1 Design
========

Goji-SFRX terminates the receive side of one 2.0 Gbaud SpaceFibre lane between a radiation-tolerant
SerDes and a payload FPGA. It takes 16 data bits and two K flags in every cycle of the SerDes
recovered clock, checks frames and control words, keeps data frames per virtual channel in on-chip
SRAM and drains them to the FPGA over a 32-bit host bus at half the core rate. ACK, NACK and
flow-control requests for the local transmitter leave on the same bus as sideband words.
Configuration, status and the memory BIST are reached over an SPI slave. What is seen at the pins
and registers is specified in the Goji-SFRX Interface Specification.

The chip is one flat level, ``sfrx_chip``, in IHP SG13G2 with its own pad ring of 88 pads around the
core ``sfrx_core``. The parameter ``CHANNELS`` sets the number of virtual channels (6 to 10), and
each channel has one 1024 x 32 two-port SRAM (``RM_IHPSG13_2P_1024x32_c2_bm_bist``). Throughput does
not depend on ``CHANNELS``. The design uses 8 channels, and every figure in this document is for 8
channels unless stated otherwise.

1.1 Units
---------

The units are listed in data-flow order in the following table. The cell counts are estimates made
before the RTL was written, without scan, clock tree and repair, and total about 26,000. The netlist
is synthesized flat, so they are not replaced unit by unit.

==================== ================== ====== ===================================================
Unit                 Clock              Cells  Function
==================== ================== ====== ===================================================
``lane_capture``     lane_clk              600 input registers, comma alignment, pairing into
                                               32-bit words with four K flags
``lane_fifo``        lane_clk, core_clk  1,200 8 x 36 asynchronous FIFO with Gray pointers
``frame_parser``     core_clk              800 word kinds, channel and sequence fields
``frame_checker``    core_clk            1,500 CRC-16 per word, CRC-8, sequence check, verdict,
                                               commit stage
``channel_buffer``   core_clk            7,200 per channel (8 in all): SRAM, write, commit and
                                               read pointers, read data register, 16-entry
                                               boundary queue, receive credit counter
``bcast_buffer``     core_clk                - four broadcast frames (288 storage bits, not in
                                               the estimate)
``link_requests``    core_clk              900 ACK, NACK and FCT requests, far-end forwards and
                                               far-end credit counters
``drain_scheduler``  core_clk            4,000 next frame by time slot, reserved bandwidth and
                                               priority, read-ahead
``host_tx``          core_clk            1,500 output FIFO, sideband merge, output registers,
                                               ``host_clk`` divider, stop synchronizer
``spi_slave``        spi_sclk, core_clk    400 mode 0 shift register, toggle handshake
``reg_file``         core_clk            5,000 configuration, status and counters
``mbist``            core_clk            1,500 march C- controller, comparators, fail flags
wrappers             all                   600 synchronizers, reset synchronizers, clock
                                               gates, SRAM and pad wrappers
==================== ================== ====== ===================================================

The first synthesis and placement gave the counts in the following table.

============================================ ============
Quantity                                     Value
============================================ ============
Instances after synthesis                    26,871
Cells other than buffers and ties            22,729
Synthesis buffers                            2,459
Tie cells                                    1,587
Pads                                         88
SRAMs                                        8
Flip-flops                                   5,046
Cells after placement with repair            28,894
Cell area without synthesis buffers          420,603 um2
============================================ ============

The synthesis buffers are removed before the floorplan, and repair after placement buffers what the
placed wires need. With the clock tree and hold buffers still to come, the chip approaches its
target of about 31,000 instances at 8 channels, so ``CHANNELS`` stays at 8.

1.2 Receive path
----------------

The lane inputs are captured by registers with no logic ahead of them. The capture unit aligns on
the comma, pairs two samples into one 32-bit word with four K flags and writes it into the
asynchronous FIFO, whose Gray pointers cross through two-stage synchronizers. The core reads the
FIFO in every cycle in which it is not empty.

The core pipeline has five stages: FIFO read, parse, CRC update and sequence compare, verdict, and
commit or request. The CRC-16 register is the only state in its loop, and the residue compare and
the sequence verdict are registered in the following stage. The expected sequence number (E), the
NACK-outstanding flag, the ACK number, the commit pointers, the boundary queues and the credit
counters change only in the commit stage. Data words are written to the SRAM from the commit stage
as well, in arrival order, so that every word that a rewind removes belongs to the discarded frame.

Sequenced items can be less than three cycles apart, so the sequence compare uses E as advanced by
the items in the verdict and commit stages. The bypass from the verdict stage counts every good item
in sequence that will advance E, frames refused for channel or length (rule 2b) included. It leaves
E unchanged for a frame that the commit stage will refuse for space, and it judges that refusal with
the refusal of the frame's last data word in the same cycle and with the boundary-queue count that
the commit stage will see. The NACK-outstanding flag needs no bypass, because ACK and NACK requests
are formed in the commit stage from the registered E and flag.

The commit stage judges buffer space and boundary-queue room with the values at the start of its
cycle. A drain read or pop in the same cycle counts from the next cycle, so a frame that the bypass
counted as refused is never committed. These rules and those of section 1.3 were found as
counterexamples by the protocol models (Goji-SFRX protocol models, section 5).

1.3 Frame storage and credits
-----------------------------

Each channel buffer holds 16 frame slots of 64 words in its SRAM. A frame is written above the
commit pointer as it arrives. A good end of frame moves the commit pointer and pushes one boundary
entry (end pointer and end-of-packet flag), and any other verdict rewinds the write pointer to the
commit pointer. Writes stop for the rest of a frame once the frame holds 64 words, the write pointer
is 1024 words ahead of the read pointer, or the channel is out of range or disabled, and the frame
is then refused at its verdict. After a refusal for space the later words are still checked for
channel and length, and ``CHAN_ENABLE`` is checked once more at the EOF. A refusal for channel or
length decides the verdict even after one for space, because a replay can't cure it.

One flow-control token grants the far end one slot, which is 64 words and one boundary entry. The
receive credit counter of a channel counts tokens granted and not yet returned, and a token is
requested (FCT_REQ) only while that count is below the channel's credit limit (1 to 16). A token
returns when the drain reads the last word of its frame, or at once when a good frame is refused for
its channel or length. The counter changes in each cycle by the sum of all its events (one FCT_REQ
sent, one such refusal and one last word read can fall in the same cycle). The frames committed and
not yet read, plus the frames the far end may still send, therefore never exceed 16. With a far end
that obeys the credits, the 16-entry boundary queue and the 1024-word SRAM never overflow.

Broadcast frames do not use the channel buffers or tokens. They are staged and committed into their
own 4-entry buffer, and a good broadcast that finds the buffer full is acknowledged and dropped with
a count. A sequenced data frame therefore never waits behind a broadcast.

1.4 Host output
---------------

The drain scheduler chooses the next frame at each frame boundary by time slot, reserved bandwidth
and priority, and reads its words ahead, up to one per core cycle, into the 8-word output FIFO of
``host_tx``. The host bus carries one word per host cycle (two core cycles). At every word boundary
a pending sideband word goes ahead of data. The output registers load only at the launch edge, and
``host_clk`` is the output of a divide-by-two register on the falling edge of ``core_clk``, so its
rising edge reaches the pad 1.5 core periods after the launch edge. The ``host_stop`` input passes a
two-stage synchronizer whose reset state reads as stopped, so after a reset no word leaves before
the pin has been seen low.

1.5 Configuration and BIST
--------------------------

The SPI slave shifts a 48-edge write frame or a 56-edge read frame on ``spi_sclk`` and passes each
access to the core through a toggle handshake with two-stage synchronizers both ways. The register
file holds the configuration, the status and the 16-bit event counters. The BIST controller runs a
march C- test on all SRAMs in parallel through their BIST ports at the full core rate. It is started
over SPI and accepted only with the lane held in reset, the drain idle and every channel empty. At
its end it clears every channel's pointers and boundary queue and keeps the credit counters.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The four clocks are listed in the following table. The clock names in the constraints equal the port
names.

============ ================== ========= ========= =================================================
Clock        Source             Frequency Period    Domain
============ ================== ========= ========= =================================================
``core_clk`` pad, south edge    106 MHz   9.434 ns  parser, checker, buffers, scheduler, registers,
                                                    BIST, host output
``lane_clk`` pad, west edge     100 MHz   10.000 ns input capture, word pairing, FIFO write side
``spi_sclk`` pad, south edge    20 MHz    50.000 ns SPI shift register, runs only during frames
``host_clk`` generated, east    53 MHz    18.868 ns forwarded to the FPGA, no sinks on the chip
============ ================== ========= ========= =================================================

``lane_clk`` and ``spi_sclk`` are asynchronous to ``core_clk``. ``host_clk`` is declared as a clock
generated from ``core_clk`` at its output port, with the edges 2, 4 and 6 of ``core_clk``.

2.2 Resets
----------

The chip has three reset sources, and their minimum lengths are given in the Goji-SFRX Interface
Specification, section 9. Every reset is asserted asynchronously. The core, lane and SPI domains
each release through a two-stage reset synchronizer.

``rst_n`` resets the whole chip. It clears the core, the lane domain, the SPI side of the register
handshake (request toggle and holding register) and the host outputs, and the core's copy of the
last toggle follows its synchronizer, so that no access is repeated or invented after a reset. The
minimum length of 100 ns is not set by any pipeline depth, because assertion is asynchronous
everywhere. It has to cover the ``rst_n`` pad, the reset trees and the library's minimum reset
pulse, which together take a few nanoseconds. 100 ns is also more than nine periods of ``core_clk``
and ``lane_clk``, so any SRAM cycle, FIFO crossing or handshake transfer in progress at assertion
has ended before the release. The release takes two or three edges of each clock in its own domain
(at most 28.3 ns in the core and 30 ns in the lane domain). The SPI-side flops leave reset at the
second ``spi_sclk`` edge after the release, which comes in the next frame when ``spi_sclk`` stands
still. A frame whose edge 16 comes before that edge finds the holding register cleared, so its
access is lost, and a later one is served at its own address. The first SPI frame starts 200 ns
after ``rst_n`` rises, so that the core has left reset before its request arrives.

The lane domain alone is reset by ``CONTROL.LANE_RESET`` or by the BIST hold. This clears the
capture registers, the alignment, both sides of the FIFO with their pointer synchronizers and the
frame in progress, which is discarded with no verdict. The expected sequence number, the
NACK-outstanding flag, the committed frames, the credits, the registers and the host bus are kept,
and the host bus goes on draining. The minimum length is four ``lane_clk`` and four ``core_clk``
periods (78 ns). The assertion clears both FIFO sides and the parser's frame state together, so any
pulse longer than the delay of the reset trees would clear them. The four periods of each clock
cover the two release stages of each synchronizer and a period of phase on either side, so that a
new request can't meet a release that is still passing a synchronizer. The register bit can't
violate the minimum, because two SPI writes are at least 2.5 us apart (48 edges at 50 ns and 100 ns
of ``spi_cs_n`` high). The BIST hold lasts the whole march.

The SPI shift logic alone is reset while ``spi_cs_n`` is high. The bit counter and shift register
clear asynchronously, and a frame cut short before its last edge has no effect. The handshake is not
touched, so a write whose edge 48 has passed completes in the core even if ``spi_cs_n`` rises at
once. The minimum high time of 100 ns is two ``spi_sclk`` periods, which covers the clear and its
recovery before the next frame's first edge. It also keeps two request toggles more than 850 ns
apart (edge 48 of a write, 100 ns high, then edge 16 of a read), against about 30 ns for the core to
see one.

2.3 Modes
---------

The three modes are listed in the following table. Setup uncertainty is 0.3 ns and hold uncertainty
50 ps on every clock in every mode. Paths between the rising and falling edges of ``core_clk``, and
the host outputs against ``host_clk``, take 5% of the period more on both, for the duty cycle of
45% to 55% that the board may give ``core_clk``.

========= =========================================== ======================================= ============================
Mode      Clocks                                      Case analysis                           Purpose
========= =========================================== ======================================= ============================
``func``  all four at their rates                     ``test_mode`` = 0, ``scan_en`` = 0      normal operation
``shift`` ``core_clk``, ``lane_clk`` and ``spi_sclk`` ``test_mode`` = 1, ``scan_en`` = 1      scan shift through 8 chains
          at 20 MHz from the tester
``bist``  as ``func``                                 as ``func``, SRAM ``*_BIST_EN`` = 1     march test at 106 MHz
========= =========================================== ======================================= ============================

3 Floorplan
===========

3.1 Die and core
----------------

The die is square. The core size follows from a starting utilization of 52%, counted as standard
cells and SRAMs over the whole core, keep-out included. The cell area is that of the first synthesis
without its buffers, which are removed before the floorplan. The derivation is given in the
following table.

=============================== ======================= =============================================
Quantity                        Value                   Derivation
=============================== ======================= =============================================
SRAM macro                      685.49 x 385.37 um      LEF size, 264,167 um2
SRAMs                           2,113,338 um2           8 macros
Standard cells                  420,603 um2             first synthesis, without synthesis buffers
Cells and SRAMs                 2,533,941 um2
Core area at 52%                4,872,963 um2           2,533,941 / 0.52
Core side at 52%                2,207.5 um              square root of the core area
Core used                       2,205.12 x 2,203.74 um  2,205 um as 4,594 sites of 0.48 um and 583
                                                        rows of 3.78 um
Starting utilization            52.1%                   2,533,941 / 4,859,511
Seal ring offset                70 um
Bond pad                        70 um                   outside the I/O cells
I/O cell depth                  180 um                  ``sg13g2_IOPad*``
Corner cell                     180 x 180 um            ``sg13g2_Corner``
Core ring and clearance         80 um
Margin per side                 400 um                  70 + 70 + 180 + 80
Die side                        3,006 um                2,205.12 + 2 x 400, rounded up
Pad row between corner cells    2,366 um                3,006 - 2 x (140 + 180)
Pad slots per edge              29                      2,366 / 80, with 46 um left for fillers
Pad slots in all                116                     for 88 pads
=============================== ======================= =============================================

At RTL freeze (the RTL of commit 6a32f3e) synthesis gives 426,406 um2 of standard cells without its
buffers. With the SRAMs that is 2,539,744 um2, which at 52% asks for a core of 4,884,123 um2, 2,210.0
um on a side, and a die of 3,010.0 um on a side (9,060,100 um2). The outline below is kept, at a
starting utilization of 52.3%.

The outline is fixed at a side of 2,205 um, 2.5 um below the exact figure. It is kept while later
netlists give a starting utilization between 50% and 54%, which the floorplan check enforces. The
core origin lies on the placement grid at (400.32, 400.68) um in die coordinates. The earlier
estimate of 0.80 mm2 of cells had given a core of 2,370 um and a die of 3,170 um.

3.2 Pad ring
------------

The pad rows stand 140 um in from the die edge, with corner cells in the four corners and I/O
fillers in every gap. A filler is placed between any two abutting supply pads. The pads are assigned
to edges as in the following table. The host pads fill the east edge first and then the east halves
of north and south.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 12 16

   * - Edge
     - Signal pads
     - VDD, VSS
     - IOVDD, IOVSS
     - Fixed pads
   * - West
     - ``lane_clk``, ``lane_data[15:0]``, ``lane_k[1:0]`` (19)
     - 1 pair
     - 1 pair
     - 23
   * - South
     - ``core_clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``scan_en``, ``test_mode`` (8), host pads in the east half
     - 2 pairs
     - 1 pair
     - 14
   * - East
     - host pads, ``host_stop`` included
     - 1 pair
     - 1 pair
     - 4
   * - North
     - two monitor pads beside the keep-out, host pads in the east half
     - 1 pair
     - 1 pair
     - 6

The 41 host pads (40 outputs and ``host_stop``) come on top of the fixed pads. With 29 slots per
edge the east edge could take 25 of them. The script places 23 on the east edge, 10 in the east half
of the south edge and 8 in the east half of the north edge.

The north and east core supply pairs are placed away from the keep-out. The two monitor pads sit on
the north edge above the keep-out, between the host pads and the northeast corner.

The floorplan script lists the pads of each edge in order, from west to east on the south and north
edges and from south to north on the west and east edges, with empty positions among them. It
divides the 2,366 um row of the edge evenly among all its positions, empty ones included. The pitch
is the row length over the number of positions, rounded down to a whole micrometre, and position n
(counted from 0) is centered at 320 + (n + 0.5) x pitch um from the die's south or west edge. A pad
stands at the center of its position, rounded down to a whole micrometre. The positions of each
edge are given in the following table.

======== ========= ==== ===== =========
Edge     Positions Pads Empty Pitch
======== ========= ==== ===== =========
West     23        23   0     102 um
South    24        24   0     98 um
East     27        27   0     87 um
North    22        14   8     107 um
======== ========= ==== ===== =========

The pitch is 87 to 107 um, never below the 80 um width of an I/O cell. The eight empty positions on
the north edge keep its host pads in the east half, at x 1,550 to 2,299 um against the die's middle
at 1,503 um, and must stay in the list. Spread over its 14 pads alone, the north edge would have a
pitch of 169 um, and ``host_data[31]``, ``host_chan[0]`` and ``host_chan[1]`` would stand at x 1,081,
1,250 and 1,419 um, in the west half. The edge and center of every signal pad, and the half of every
host pad, are listed in the Goji-SFRX Interface Specification, section 2.1.

3.3 SRAM rows and channels
--------------------------

The SRAMs stand in two columns of four, flush with the core's west and east edges. Their rows face
each other in pairs across a pin channel, as given in the following table (core coordinates in um,
origin at the core's southwest corner). The west column spans x 0 to 685 and the east column x 1,519
to 2,205. The rows stand on the cell rows, and the top of the east column stays 28 um clear of the
keep-out.

=========== ================ =========== ===============================
Row         y                Orientation Pins
=========== ================ =========== ===============================
south strip 0 to 38
row 1       38 to 423        MX          up, into channel A
channel A   423 to 556
row 2       556 to 941       R0          down, into channel A
gap         941 to 971
row 3       971 to 1,357     MX          up, into channel B
channel B   1,357 to 1,486
row 4       1,486 to 1,871   R0          down, into channel B
north strip 1,871 to 2,205
=========== ================ =========== ===============================

The logic stands between the columns in one region, as listed in the following table. Units are
not assigned to parts of it, and the placer puts them by their connections.

============================== ====================== ============================================
Region                         Extent (um)            Contents
============================== ====================== ============================================
Logic region                   x 685 to 1,519,        every unit. The lane units lie toward the
                               y 0 to 2,205           west, the drain and host output toward the
                                                      east, and the write and read buses enter
                                                      each channel from its open end.
Channels A and B               about 130 um high,     read data registers, BIST comparators and
                               35% cell density in    SRAM hold buffers
                               global placement
South and north strips         under row 1, over      routes of the south and north pads to the
                               row 4                  logic region, and some cells
Keep-out                       x 1,905 to 2,205,      nothing (see section 3.4)
                               y 1,904 to 2,204
============================== ====================== ============================================

The read data register of each SRAM is placed at its pin edge in the channel.

The macros block Metal1 to Metal4, so over an SRAM only Metal5, a horizontal layer, is free for
signals. A vertical route can't cross an SRAM. With the columns in the middle of the core, as first
planned, the logic lay in a ring around them, vertical routes had only a 40 um gap between the
columns, and global routing still overflowed after the gaps were kept free of cells (runs R04 and
R06a in the run table). With the columns at the core's edges every vertical route runs in the logic
region, and pads cross a column on Metal5 or along a channel.

3.4 Keep-out
------------

A square of 300 x 300 um at the core's northeast corner is kept for a process monitor and
temperature diode that are added later. It has a hard placement blockage and routing blockages on
Metal1 to TopMetal1. TopMetal2 straps of the power grid cross it, and TopMetal1 straps stop at its
edge.

3.5 Other channel counts
------------------------

The channel count is set by the define ``SFRX_CHANNELS`` (8 unless set), which the RTL package and
the testbench package both read and which sets the parameter ``CHANNELS`` of ``sfrx_chip``. Each
count has a design description of its own that sets the define: ``design.json`` has none and gives
the eight-channel chip, and ``design_c10.json`` gives the ten-channel derivative. ``make
CHANNELS=10`` takes that description, the sign-off configuration ``signoff/sfrx_chip_c10.toml``
with its locked limits, and the build folder ``build/chip_c10``. The floorplan stage takes the core
side, the SRAM places and the channel regions for the count from the flow settings. The
eight-channel databases are unchanged by these settings. Six channels were taken through
placement only (run R13) and have no design description.

With 10 channels the floorplan stage counts 483,454 um2 of cells without synthesis buffers, which
with ten SRAMs asks for a 52% core of 2,451.5 um. The core side is 2,452 um, or 2,451.84 x 2,453.22
um (5,108 sites and 649 rows), at a starting utilization of 52.0%, and the die is 3,254 um. The
keep-out then spans x 2,151.84 to 2,451.84 um and y 2,153.22 to 2,453.22 um in core coordinates,
so the east column can hold only four rows, because a fifth row and its channel would reach above
y 2,153 um. Five rows in the east column would need a core of about 2,700 um at 43% starting
utilization, below the 50% that section 3.1 allows, and six rows in the west column would need
2,711 um even without the south strip. The west column therefore takes a fifth row, and the tenth
SRAM stands at the south edge of the logic region, halfway between the columns. The placement is
given in the following table (core coordinates in um of each macro's lower left corner, on the
site grid and the cell rows).

=========== ======== ======== =========== ==============================================
SRAM        x        y        Orientation Pins
=========== ======== ======== =========== ==============================================
west row 1  0        37.80    MX          up, into channel A
west row 2  0        555.66   R0          down, into channel A
west row 3  0        971.46   MX          up, into channel B
west row 4  0        1,485.54 R0          down, into channel B
west row 5  0        1,901.34 MX          up, into channel C (y 2,286.71 to 2,453.22)
east rows   1,765.92 as west  as west     as rows 1 to 4 of the west column
south SRAM  883.20   37.80    MX          up, into the logic region at the height of
                                          channel A (y 423 to 556)
=========== ======== ======== =========== ==============================================

Channels 0 to 4 take the west rows from south to north, channels 5 to 8 the east rows and channel
9 the south SRAM. The east column stands flush with the core's east edge (2,451.84 - 685.49 =
1,766.35 um, or 1,765.92 um on the site grid) and ends at y 1,870.91, 282.31 um below the
keep-out. Row 5 of the west column stands 30.43 um above row 4, the gap between rows 2 and 3, and
channel C, 166.5 um high, runs from its pin edge to the core's north edge and opens on the logic
region at its east end. The columns leave 1,765.92 - 685.49 = 1,080.43 um between them. The south
SRAM is centered in that gap at (2,451.84 - 685.49) / 2 = 883.18 um, or 883.20 um on the site grid.
Between the halos two corridors of about 187 um remain (x 690.49 to 878.20 um and x 1,573.69 to
1,760.92 um), through which vertical routes pass and the south pads reach the logic region. Global
placement holds the channels' 35% cell density in channel A over both columns and the south SRAM,
in channel B over both columns and in channel C over the west column. A macro turned by 90 degrees
was not chosen, because its Metal4 supply pins would then run parallel to the Metal5 straps that
are meant to cross them (section 4.1).

The pad lists stay as they are. On the 3,254 um die the north host pads start at x 1,637 um, east
of the middle at 1,627 um, and the monitor pads (x 2,581 and 2,699 um) stay over the keep-out,
which spans x 2,552.16 to 2,852.16 um in die coordinates.

With 6 channels the columns hold rows 1 to 3 of the eight-channel table, the east column at x
1,341.12 um, and row 3's pins face up into channel B, which has no row above it. The floorplan
stage counts 367,833 um2 of cells, so the 52% core would be 1,937.9 um and the die 2,740 um. The
east edge's 27 pad positions would then have a pitch of 77 um, less than the 80 um I/O cell. The
pad ring therefore sets the outline: a pitch of 81 um, which keeps a 1 um filler between the
abutting supply pads, needs a pad row of 2,187 um, a core of 2,027 um (2,027.04 x 2,026.08 um) and
a die of 2,828 um. The starting utilization is then 47.5%, outside the 50% to 54% of section 3.1.
It returns to 52% only if two host pads move from the east edge to the north or south edge.

The placed figures of run R13 are given in the following table (place stage, slow corner, mode
func, ideal clocks). The overflow is that of a global route of the placed database with the
routing stage's settings, before the clock tree.

====================== ======== ======== ========
Channels               8        10       6
====================== ======== ======== ========
Die side, um           3,006    3,254    2,828
Starting utilization   52.3%    52.0%    47.5%
Placed utilization     54.7%    54.2%    50.0%
Placed cell area, um2  544,235  621,241  468,917
Setup WNS, ns          +0.095   +0.112   +0.306
Setup TNS, ns          0        0        0
Global-route overflow  0        0        0
====================== ======== ======== ========

The six-channel build is not signed off. The ten-channel derivative is taken through the whole
flow and sign-off as a configuration of its own (section 3.6).

3.6 Ten-channel derivative
--------------------------

The derivative keeps the floorplan of section 3.5. Its tenth SRAM was checked again on the routed
layout of run R23 (``make CHANNELS=10 sram-surroundings``), and the routed signal wire in each
region around it is given in the following table as a share of the region's tracks.

============= ============================ ====== ====== ====== ======
Region        Box in die coordinates (um)  Metal2 Metal3 Metal4 Metal5
============= ============================ ====== ====== ====== ======
Over the SRAM (1,284, 438) to (1,969, 824) -      -      -      0.0%
West corridor (1,091, 438) to (1,279, 824) 0.7%   0.0%   0.3%   0.0%
East corridor (1,974, 438) to (2,161, 824) 4.3%   0.1%   0.3%   0.0%
Pin channel   (1,284, 824) to (1,969, 957) 9.4%   18.5%  2.8%   7.7%
============= ============================ ====== ====== ====== ======

Only Metal5 and the top metals can cross an SRAM, and no signal wire crosses the tenth SRAM. The
south pads' routes and the trunk of ``core_clk`` reach the logic region through the two corridors
beside it, which stay nearly empty. The SRAM's pins face up into the logic region at the height of
channel A, where its read data registers stand, and the busiest layer there is Metal3. Its read
data reaches the host edge through the drain scheduler like every other channel's. The worst read
path of each SRAM at the slow corner on sign-off's extraction is given in section 10.

The grid over the tenth SRAM is the macro grid of section 4.1, which every SRAM gets by its master.
In the BIST window the ten SRAMs run in parallel on the five pairs of core supply pads, and no
current-density or IR limit binds. The highest shares are a Metal1 rail at 37.0% of the allowed current, a Metal5 strap of the west column's SRAM grid
at 22.4% and the pad straps at 11.4%, and the static drop is 0.47% (run R23, hand-off reports).

The ``core_clk`` tree at ten channels is drawn by the same script as at eight (section 5.2). The
columns are the SRAMs flush with the core's west and east sides, and an SRAM on neither side hangs
on an arm of its own, halfway between the tap and its clock pins. Where an SRAM stands in the
tap's column, the trunk rises in the free corridor that keeps it shortest. At ten channels the tap
lies at (1,626, 1,755) um in die coordinates, the centre of the SRAM clock pins from channel A to
channel C, and the trunk of 1,949 um rises in the west corridor at x 1,185 um. The tenth SRAM's
arm stands halfway between the tap and its pins. The path from the clock pad on the south edge to
channel C at the top of the west column is about 980 um longer than any path at eight channels,
and the insertion delay grows with it (section 10).

At ten channels the receive credits allow 160 frames to be granted, while an ACK covers only the
128 sequence numbers behind it. The far end must therefore keep to the bound of 128 unacknowledged
items that the Goji-SFRX Interface Specification, section 4.7, sets at every channel count, and the
chip does not cap its grants. The testbench's ``queues`` run releases ``host_stop`` once the far end
holds 128 items, and replays at distances 128 and 129 are tested with ``host_stop`` held.

3.7 Spare cells
---------------

Spare gates and flip-flops are placed in the logic region so that a functional fix after the masks
can be made in metal only. They are added by the flow after global placement and scan stitching,
so the RTL, its mutants and its equivalence are unchanged, and the spare flip-flops stay out of the
scan chains. Every spare is named ``spare_xCCyRR_FUNCTION_N`` after its tile, so any report finds
it by the prefix ``spare_``.

The spares are about 3% of the logic cells, the upper end of the 1 to 3% that a production block
carries. The design is mostly counters, state machines and register fields, whose late fixes are
small but spread over every unit, so the spares are spread wide rather than sized to one fix. The
8-channel netlist has 22,973 logic cells without buffers and tie cells, and 3% of it is about 690
cells. A cluster of 18 cells takes the mix of the next table, in which each function's count is
its share of the synthesized netlist times 16, rounded, with at least one of each. Every spare has
the drive 1, which carries nearly all of the design's own paths.

=================== =============================================== ====== ======= =========
Spare function      Netlist cells counted (8 channels)              Cells  Share   Per cluster
=================== =============================================== ====== ======= =========
``dfrbpq_1``        flip-flops with reset                           5,147  22.4%   4
``nand2_1``         ``nand2``, ``nand2b``                           3,614  15.7%   3
``nor2_1``          ``nor2``, ``nor2b``                             2,965  12.9%   2
``a21oi_1``         ``a21oi``, ``a22oi``, ``a221oi``, ``a21o``      2,588  11.3%   2
``o21ai_1``         ``o21ai``                                       2,587  11.3%   2
``inv_1``           ``inv``                                         2,063  9.0%    1
``xor2_1``          ``xor2``, ``xnor2``                             1,226  5.3%    1
``nand4_1``         ``nand3``, ``nand3b``, ``nand4``, ``and2`` to 4 1,378  6.0%    1
``nor4_1``          ``nor3``, ``nor4``, ``or2`` to 4                1,001  4.4%    1
``mux2_1``          ``mux2``                                        204    0.9%    1
=================== =============================================== ====== ======= =========

The 4-input NAND and NOR stand for their groups because each also serves a 3- or 2-input function
with its spare inputs tied inactive. The clusters lie on a grid of square tiles over the core, one
at the centre of each tile that global placement fills to at least 25% with cells. The logic region
of run R26 covered 0.80 mm2 by that measure. With 690 spares in clusters of 18, the region holds 38
clusters, at a pitch of sqrt(0.80 mm2 / 38) = 145 um, which is rounded to 150 um. Every logic
cell then lies within about 110 um of a cluster's centre, a wire that adds about 0.1 ns at the
slow corner to a spare of drive 1. The SRAM channels and the empty core around the logic hold too
few cells to reach 25% of a tile, so they get no cluster. The counts of the runs are given in the
following table.

======== ======== ====== ========= ============== ===
Channels Clusters Spares Tie cells Share of logic Run
======== ======== ====== ========= ============== ===
8        36       648    252       2.8%           R35
10       43       774    301       3.0%           R36
======== ======== ====== ========= ============== ===

Every spare input is tied through a tie cell, in groups of at most eight pins for the library's
fanout limit, so a cluster has six ``tielo`` cells and one ``tiehi``. The flip-flops' data and
clock pins are tied low and their ``RESET_B`` high, so they are never clocked or reset. Outputs
are left open. The spare gates and tie cells are ``dont_touch``, so repair neither resizes nor
removes them. The spare flip-flops are not, because a ``dont_touch`` flip-flop stops the clock tree
builder, and repair has no path through them to act on. ``make spare-cells`` reports each cluster's
place and mix, free and used, with the totals by function, and the layout picture frames the
clusters.

The project's own checks leave the spares out by name only. The constraint check in the flow
accepts the spare flip-flops' tied clock pins as unclocked, and the floorplan and scan check counts
only scan flip-flops, which the spares are not. Sign-off needs no entry for them.

3.8 Metal-only ECO
------------------

A functional change after the masks is made on the spare cells of section 3.7 and changes Metal1
to Metal5, Via1 to Via4 and their fill only. The base's cells, its front-end layers, TopVia1 to
TopMetal2, the pads and the seal ring stay as they are. The first such change, ECO 1 of release
1.4.1, makes the error counters stop at 0xFFFF (Goji-SFRX Interface Specification, section 7.3).
Each channel count has an ECO configuration of its own, as listed in the following table.

======================== ================== ========================= ======================
Configuration            Base build         ECO build                 Hand-off views
======================== ================== ========================= ======================
``sfrx_chip_eco1``       ``build/chip``     ``build/chip_eco1``       ``handoff/eco1``
``sfrx_chip_c10_eco1``   ``build/chip_c10`` ``build/chip_c10_eco1``   ``handoff/c10/eco1``
======================== ================== ========================= ======================

The base is frozen. Its RTL, testbench and flow scripts stay as release 1.4 has them, so
``make ECO=eco1`` (with ``CHANNELS=10`` for the derivative) first brings the base's final database
and layout up to date in the base build by the base's own rules. ``make eco-base-sums`` compares
their sums with those committed from the base's closing run (``runs/base_sums.txt`` and
``runs/base_c10_sums.txt``). The RTL change is the patch ``eco/rtl.patch`` and the testbench change
``eco/tb.patch``, which ``make eco-rtl`` and ``make eco-tb`` apply to copies in ``build/eco1``. The
ECO's design descriptions read those copies. The patched RTL is synthesized in the ECO build only
as the reference of sign-off's equivalence check, and none of its cells reaches the layout.

In the patched RTL each error counter's event is gated in front of the counter's adder, which
stays as it is:

::

   event_gated = event & ~(all_ones & ~clear)

An event is therefore counted while the count is below 0xFFFF, or when the clear acts in the same
cycle. ``eco/netlist.tcl`` makes the same change on the base's final database in the following
steps, looking through repair buffers.

1. Each counter is found as the 16 registers of ``global_count_q`` or ``frames_bad_q`` whose
   next-state logic reads the counter's clear strobe register (``clear_global_q[i]`` or
   ``clear_bad_q[n]``).
2. Besides its 16 bits and the clear, the next-state logic must read one register only, which is
   taken as the event register.
3. Every gate that the event reaches in that logic must feed only that logic and the counter's
   data pins, so that gating the event changes nothing else.
4. ``all_ones`` is built as a tree over neighbouring bits. A level of true signals takes 4-input
   NANDs where a free ``nand4`` lies within 120 um of the group, and 2-input NANDs otherwise. A
   level of inverted signals takes NORs of up to four inputs. A signal left alone is inverted.
   If the tree ends in ``all_ones``, two inverters and an ``a21oi`` give ``event_gated``. If it
   ends in its inverse, an ``o21ai`` and an inverter do. The event's pins inside the logic are
   then moved to ``event_gated``.
5. Each gate takes the nearest free spare that can carry its function, from the centre of its
   inputs' drivers. An ``a21oi`` with ``B1`` left low or an ``o21ai`` with ``A2`` left low serves
   as a 2-input NAND, a ``nor4`` with inputs left low as a narrower NOR, and a ``nand2`` or
   ``nor2`` with its inputs joined as an inverter. A spare of another function counts 40 um
   further away, so that a spare of the function itself is taken where one lies near.

The script stops where a step fails or a function finds no free spare. On run R27's base the 15
counters take 3 or 4 levels and 10 to 18 spares each, 226 spares in all, and change 605 nets. The
first mapping, which took four ``nand4`` and a ``nor4`` for each counter from as many clusters
while the pool held them, ran its nets up to 250 um and missed setup by 1.017 ns on the
PROTOCOL_ERRORS counter in sign-off's first run of the ECO (R29, section 6 of the release notes).

The changed nets are routed by ``eco/route.tcl`` in passes. In each pass every net outside the
pass's list is held as special wiring, because the router moves neighbours and clock trunks of any
net that it is given, FIXED wiring and ``dont_touch`` notwithstanding. The held shapes are the
wire paths and the vias of each net, and the router's patches, which the path iterator leaves
out and which are read from the pass's input DEF. The global router counts no special wiring
against its capacity, so the held shapes also stand as obstructions during global routing, and
are removed before detailed routing, where they would cover the held nets' own pins. Antennas are
mended by layer jumps only, since a diode would be a new base cell. Detailed routing stops after 7
rounds, because a violation against wires that cannot move stops changing after a few. The next
pass takes the nets of each violation left, supply and clock-rule nets aside, from the third pass
on also the short nets (pins within 40 um) of the cells within 3 um of it, and every net that
still breaks the antenna rule, and it then keeps below Metal4. It holds all the others, the
earlier passes' new wires included. ``eco/splice.py`` puts each pass's routed nets into the pass's
input DEF and copies every other line unchanged. ``eco/rerouted.py`` counts the nets whose wiring
differs from the base's DEF, which is the ECO's own count of rerouted nets.

``eco/finish.tcl`` then fails on a rerouted net of two or more pins without wires, checks the
antennas and writes the final database. Sign-off's extraction and the corner reports follow, with
the worst setup and hold slack to the counter registers of the base and of the ECO at the slow and
fast corners (``eco/touched_paths.tcl``). The fill and the GDS are made by the base's own layout
steps, so the Metal1 to Metal5 fill follows the new wires. The other fill must come out as in the
base, which the layer comparison checks.

The two layouts are compared by ``make compare-layers`` (``scripts/compare_layers.py``). It
compares the GDS cell by cell on every layer and datatype outside the drawing, pin, label, text,
fill and no-fill datatypes of Metal1 to Metal5 and the drawing of Via1 to Via4, and it compares the
special wiring of each supply net in the two DEFs. A difference fails the check, and a missing
file, top cell or DEF section is an error. Its self-test (``make compare-layers-selftest``) must see
a change of Activ, Activ fill, TopMetal1, a Metal3 slit and a supply wire fail and a change of
Metal2, Via2 and Metal3 fill pass.

The ECO configurations include the base's limits unchanged, and sign-off judges the ECO as it does
a base, with the patched testbench on the RTL and on the ECO's netlist. Their ``[frozen]`` tables
hold the keys in the following table.

========== ===========================================================================
Key        Value
========== ===========================================================================
``start``  the base's final database (``build/chip/final.odb``, ``build/chip_c10/final.odb``)
``keep``   ``base_layers`` (the same cells in the same places, fill included),
           ``clock_tree``, ``pins``, ``outline``, ``ports``
``layers`` ``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2`` (wires, vias and fill)
========== ===========================================================================

The ECO's goals are given in the following table.

================= ===============================================================
Figure            Goal
================= ===============================================================
``cells_added``   0
``cells_removed`` 0
``cells_resized`` 0
``cells_moved``   0
``nets_rerouted`` at most the ECO's own count of rerouted nets (``eco/rerouted.py``)
================= ===============================================================

The goal of ``nets_rerouted`` is set in each ECO configuration from that count of the ECO's
closing run. Until then it holds the count of a trial build, as section 6 of the release notes
says.

``make signoff`` in an ECO build also runs the layer comparison, the base's sums and the register
file unit bench, which must pass on the patched RTL and fail on the base's at 8 and at 10 channels
(``make eco-unit-bench``, ``make eco-unit-bench-base``).

4 Power Grid
============

4.1 Structure
-------------

The Metal1 rails are strapped by TopMetal1 (vertical) and TopMetal2 (horizontal), with via stacks at
every crossing. Over each SRAM, Metal5 straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins and join TopMetal1. The core ring is on TopMetal1 and TopMetal2, and each of the five VDD and
five VSS pads has its own connection to it (section 4.3). The straps and via arrays along the
keep-out's west and south edges are widened, because the current of the north and east supply pads
crowds into them.

4.2 Electromigration limits
---------------------------

Every grid wire, via and ring segment must stay under 70% of the technology LEF's DC limit derated
to 60% for a fifteen-year mission at 125 C junction, which is 42% of the LEF value. The resulting
limits are listed in the following table.

============= ============ ============== ================
Layer         LEF DC limit 60% derate     Limit (42%)
============= ============ ============== ================
Metal1        1.0 mA/um    0.60 mA/um     0.42 mA/um
Metal2 to 5   2.0 mA/um    1.20 mA/um     0.84 mA/um
Via1 to Via4  0.4 mA/cut   0.24 mA/cut    0.168 mA/cut
TopVia1       1.4 mA/cut   0.84 mA/cut    0.588 mA/cut
TopMetal1     15 mA/um     9.0 mA/um      6.3 mA/um
TopVia2       10 mA/cut    6.0 mA/cut     4.2 mA/cut
TopMetal2     16 mA/um     9.6 mA/um      6.72 mA/um
============= ============ ============== ================

4.3 Currents and sizes
----------------------

The grid is sized for the larger of the sustained run and the BIST window, at 1.32 V, the supply of
the fast corner. Before the first power analysis the logic was estimated at 25 to 40 mW at 1.2 V in
the sustained run. The BIST draws more, because all SRAMs run one operation per cycle, about 45 mW
(typical) to 58 mW (fast) in the SRAMs alone by the macro's Liberty model. Sign-off of run R10
measured power at the typical corner (1.2 V). A current taken from a power at 1.2 V is scaled by
1.32 / 1.2 = 1.1 to the fast corner, because switching current is about proportional to the supply
voltage. The core currents are derived in the following table.

=================================== ============ =====================================================
Quantity                            Current      Derivation
=================================== ============ =====================================================
Logic, planned                      36.7 mA      40 mW at 1.2 V is 33.3 mA, times 1.1
SRAMs in the BIST window, planned   43.9 mA      58 mW at 1.32 V
Core, BIST window, planned          80.6 mA      36.7 + 43.9 mA
Core, sustained run, run R10        37.7 mA      114.4 mW less 73.3 mW in the pads is 41.1 mW,
                                                 34.2 mA at 1.2 V, times 1.1
Core, BIST window, run R10          58.1 mA      86.5 mW less 23.1 mW in the pads is 63.4 mW, of
                                                 which 24.8 mW in the SRAMs, 52.8 mA at 1.2 V,
                                                 times 1.1
Design current of the core          81 mA        larger of the planned and measured currents,
                                                 rounded up
Each core supply pad, even share    16.2 mA      81 mA over 5 pads
Pad connection                      32.4 mA      twice the even share
=================================== ============ =====================================================

Every VDD and VSS pad has its own connection to the core ring. It is a pad-to-ring strap 20 um
wide, and the ring segment next to a pad is sized for the same current. The strap has a TopVia2
array wherever it changes layer: at the ring, where the ring segment lies on the other top metal,
and at the supply rail of a VSS pad, which the pad draws on TopMetal1 alone. A VDD pad draws its
supply pin on TopMetal2 too, as a plate over the rail that the pad's own TopVia2 cuts join to it. A
strap on TopMetal2 ends on that plate with no array of its own, since a second array over the pad's
cuts breaks the kit's TopVia2 width and spacing rules (TV2.a and TV2.b). The minimum sizes for 32.4
mA at the limits of section 4.2 are listed in the following table.

=================================== ============ ============ =========================================
Part of a pad connection            Limit (42%)  Minimum      Measured
=================================== ============ ============ =========================================
TopMetal2 strap or ring segment     6.72 mA/um   4.9 um wide  13.7 mA on 20 um, 10.2% (R15, BIST)
TopMetal1 strap or ring segment     6.3 mA/um    5.2 um wide  10.7 mA on 20 um, 8.5% (R15, BIST)
TopVia2 array                       4.2 mA/cut   8 cuts       0.27 mA/cut of 50, 6.5% (R15, BIST)
TopVia1 array, where used           0.588 mA/cut 56 cuts      not used by the pad straps
=================================== ============ ============ =========================================

The sizes inside the core are derived in the following table.

=================================== ============ =====================================================
Item                                Current      Minimum size at the limits of section 4.2
=================================== ============ =====================================================
SRAM, per net, BIST window          5.5 mA       58 mW / 8 at 1.32 V (4.7 mA typical). Each of
                                                 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` gets 6.6 um
                                                 of Metal5, 33 Via4 cuts and 10 TopVia1 cuts,
                                                 because the split between the two supply pins
                                                 is not known.
Metal1 rail (0.44 um)               0.185 mA     limit of one rail. Two rows of cells at full local
                                                 density draw about 0.27 uA per um of rail, so the
                                                 rail limit would allow straps 1,360 um apart.
=================================== ============ =====================================================

Run R10 measured 24.8 mW in the eight SRAMs in the BIST window, 2.8 mA a macro at 1.32 V, so the
SRAM grid keeps its planned 5.5 mA. The project's current-density and IR scripts run on a window of
the sustained run and on a BIST window.

4.4 Static IR drop
------------------

The static IR drop must be at most 2% of the supply on each rail at 1.25 times the sustained run's
power. Sign-off measures at the workload's power, so the limit there is 1.6% (19.2 mV at 1.20 V).
The chip is one flat level, so the whole budget belongs to it. The drop inside the SRAM macros is
not part of it, and the grid is measured up to the macro pins. The highest drop is expected beside
the keep-out and over the SRAM columns, where only Metal5 and the top metals carry current.

4.5 Clock trunks
----------------

The charging current (C x V x f) of each clock net from the clock pad to the last buffer level must
meet the same 42% limit, with C from the magic-derived maximum RC extraction, the higher of the
two, and V = 1.32 V. These nets take the clock rules of section 5.5, which draw Metal3 to Metal5
0.20 or 0.40 um wide and use double-cut vias from Via2 to Via4. Every net leaves its driver through
a single Via1 cut and a 0.20 um Metal2 hop, which may carry 0.168 mA, so each net's whole load is
held to the Metal2 column of the following table.

============ ========= ============ ========================= ===============================
Clock        Frequency mA per pF    Largest load, 0.40 um     Largest load, Via1 and Metal2
                                    or double cut
============ ========= ============ ========================= ===============================
core_clk     106 MHz   0.140        2.40 pF                   1.20 pF
lane_clk     100 MHz   0.132        2.55 pF                   1.27 pF
spi_sclk     20 MHz    0.026        12.7 pF                   6.36 pF
============ ========= ============ ========================= ===============================

Metal1 is kept out of these nets except for pin access. The project's trunk check follows each
clock through its buffers and reports every segment and via of these nets against its own width
and cuts (``make clock-trunk-tree``).

5 Clock Tree
============

5.1 Targets
-----------

The clock tree targets are listed in the following table. Insertion delay and skew are measured at
the slow corner, with the SRAM clock pins counted as sinks.

====================================== ============ ============
Quantity                               Target       Limit
====================================== ============ ============
``core_clk`` insertion delay           2.5 ns       3.5 ns
``core_clk`` skew                      0.3 ns       0.6 ns
Sinks per leaf cluster                 8            8
====================================== ============ ============

The clock nets above the last buffer level are routed on rules of their own (section 5.5).

The ``lane_clk`` tree stays with the lane units at the west side of the logic region and is kept
shallow, so that the 0.8 ns minimum lane input delay is met with delay on the data side.
``host_clk`` has no tree because it only drives its output pad. Clock gates are ``sg13g2_slgcp_1``
cells behind a wrapper, with the test enable on ``scan_en``, for the boundary queues, the slot table
and the register banks. No other clock gates are inserted.

5.2 Structure of ``core_clk``
-----------------------------

The upper levels of ``core_clk`` are drawn from the floorplan by the tree stage, which finds the
clock pad, the SRAM clock pins, the clock gates and the other sinks by query. The levels below each
branch are made by the tree builder. The main points are listed in the following table, with the
positions of the eight-channel floorplan.

============================ =================== ==========================================================
Point                        Position (um)       Derivation
============================ =================== ==========================================================
Clock pad pin                (957, 314)          ``core_clk`` pad on the south edge
Root buffer                  (957, 412)          at the pad, on the core's south edge below the west column
Tap                          (1,503, 1,355)      centre of the rectangle of the SRAM clock pins
Trunk                        1,490               east along the core's south edge, then north to the tap,
                                                 with one buffer halfway (at most 800 um a segment)
Column arms                  1,086 and 1,920     inner edges of the two SRAM columns, at the tap's height,
                                                 417 um from the tap
============================ =================== ==========================================================

The SRAM clock pins face each other across the gap between the two SRAMs of each column half, so
they stand at the corners of a rectangle around the logic region, and its centre is a tap from
which both columns are equally far. The tap drives eight branch buffers:

* two column arms at the columns' inner edges, at the tap's height, each driving one leaf buffer
  per SRAM (four pins, and the four antenna diodes that global routing adds) and, for each gap, one
  branch for the registers placed in that gap, each at the centre of its sinks;
* two branches for the 200 clock gates, south and north of the tap, with a buffer beside each gate
  for its registers, at most 8 to a buffer (two for the eight gates with 12 registers), since the
  builder makes no level below a gate;
* four branches for the other registers of the logic region, one per quadrant around the tap.

Counted from the pad, an SRAM clock pin lies behind five buffers and the delay buffers of its leaf,
a register of the logic region behind four and the builder's two or three levels, and a gated
register behind four, the builder's levels, its gate and the gate's buffer. The builder places a
buffer at least every 300 um along its branches, in leaf clusters of at most 8 sinks within 60 um.

The same script draws the ten-channel top (section 3.6), which differs in three points. The trunk
of 1,949 um takes two trunk buffers, 650 um apart. The west column holds two pin channels (B and C)
north of the tap, and a column half with more than one pin channel gets a leg buffer at its SRAM
clock pins' mean height, between the arm and that half's SRAM leaves and gap branches, so that no
arm net runs the column's full height. The tenth SRAM, off the columns, hangs on an arm of its own
fed from the trunk net whose driver lies nearest its clock pins, so the tap keeps eight loads. An
SRAM pin of channel C then lies behind seven buffers (root, two trunk buffers, tap, arm, leg and
leaf), and balancing brings the other branches to it.

5.3 Balance
-----------

The tree stage balances the sinks on estimated wires of 1.29 ohm and 0.136 fF per micron, the
averages of sign-off's slow extraction over the clock nets of 200 um and longer in the release 1.0
layout. The average over all clock nets, 2.82 ohm per micron, is set by the vias of the short leaf
nets and made the long branches look up to 0.4 ns late. In this order the stage

* moves each sink, or each clock gate counted by the latest of its registers, that is more than
  0.07 ns later than its branch's median up to the net above its leaf buffer, where the builder's
  upper nets leave room under the fanout limit;
* splits any clock net with more than eight loads behind new buffers;
* brings each branch's mean arrival to that of the latest branch with delay buffers in front of its
  top buffer, to within 0.06 ns;
* puts each sink, or clock gate, that is more than 0.07 ns ahead of the median behind a delay buffer,
  and then balances the branch means once more.

The falling-edge ``host_clk`` divider's inverter is then moved up the tree to the buffer whose
falling edge brings the divider nearest to the median.

5.4 Measurement
---------------

Insertion delay and skew are measured over every sink with the arrivals of a static timing run.
The targets of section 5.1 are judged on sign-off's own extraction, which all of the chip's timing
uses (``make clock-tree-signoff``). The project's clock-tree check also extracts with the kit's
magic-derived OpenRCX rules (``make clock-tree``), and those figures are held to the requirements'
limits of 3.5 ns and 0.6 ns, at both channel counts.

The two extractions differ in the same-layer coupling. Two-wire cases on every clock layer
(``make two-wire-extraction``, ``runs/two_wires.txt``, section 5.5) show that the magic-derived
rules couple a wire to its neighbour with 2.01 to 2.03 times the capacitance of magic on the kit's
deck, from which they are derived, at every spacing from 0.21 to 1.22 um, while sign-off's rules
couple 0.53 times magic's figure at 0.21 um and nothing beyond it. At the minimum spacing a wire's
total capacitance reads 17.2 fF per 100 um on sign-off's rules, 49.3 fF on the magic-derived rules
and 25.7 fF on magic (Metal3). At the clock rules' spacings sign-off's rules read only the ground
capacitance (10.6 fF at ``clock_top``'s 0.62 um, 9.2 fF at ``clock_wide``'s 0.94 um), magic 10.2
and 8.3 fF, and the magic-derived rules 17.9 and 13.4 fF. With the clock nets above the last
buffer level on the rules, the two extractions thus differ mostly in the leaf nets, which keep the
default rule. Neither rule set credits the wide rule's width with a lower resistance.

The tree of each configuration in the release runs is given in the following table, at every
corner on both extractions. The limits hold at every corner on both, and the targets of section
5.1 on sign-off's extraction at eight channels.

============= ========= ========================== ========================== ===========
Configuration Corner    Sign-off's extraction (ns) Magic-derived rules (ns)   Run
                        insertion, skew            insertion, skew
============= ========= ========================== ========================== ===========
Eight         slow      2.090 to 2.295, 0.205      2.353 to 2.841, 0.488      R26
Eight         typical   1.328 to 1.499, 0.171      1.486 to 1.859, 0.373      R26
Eight         fast      0.892 to 1.044, 0.152      0.973 to 1.259, 0.286      R26
Ten           slow      2.400 to 2.656, 0.256      2.830 to 3.256, 0.426      R25
Ten           typical   1.537 to 1.737, 0.200      1.756 to 2.109, 0.353      R25
Ten           fast      1.036 to 1.212, 0.176      1.164 to 1.431, 0.267      R25
============= ========= ========================== ========================== ===========

At ten channels the slow-corner insertion delay on sign-off's extraction misses the 2.5 ns target
by 0.156 ns, while the skew meets its target. Channel C at the top of the west column lies about
980 um further from the clock pad than any sink at eight channels, and every branch is balanced to
the latest one. On the magic-derived rules the tree meets both limits at every corner, where run
R23's tree, with one rule at 0.42 um spacing, no leg and the tenth SRAM's arm on the tap, read
3.688 ns and 0.700 ns at the slow corner.

5.5 Clock rules
---------------

Every clock net from a clock pad down to the last buffer level above the registers is routed on
one of two non-default rules. The tree stage finds these nets by walking each tree from its pad
through buffers and inverters. A net qualifies when every load on it is a tree buffer or inverter,
so the leaf nets that drive registers, clock gates or SRAM pins keep the default rule. A branch net
to which balancing has moved a late sink (section 5.3) drops to the default rule too. With the rule
on such mixed nets, global routing stopped at its first pass with a negative edge usage
(GRT-0229), so they are left out. So are the nets whose pins span less than 60 um, a leaf
cluster's diameter, mostly the chains of delay buffers that stand side by side in front of a
branch. With the rule on those, global routing read the edges at the SRAM leaves up to 14 times
over their capacity, and they are too short to gain from it. The wide rule
``clock_wide`` takes the pad nets of the three clocks and the long nets of the ``core_clk`` top,
namely the trunk segments from the pad to the tap, the tap net, the column arms, the legs and the
arm of an SRAM off the columns. The top rule ``clock_top`` takes the other nets, which are the
builder's upper levels, the gap and logic branches and the delay buffers in front of them. The
rules are assigned once, after the tree stage's repairs, and the router, the three ECO rounds and
the sizing round route these nets afresh on them.

The router narrows a rule wire to the layer's default 0.20 um over its last microns at a pin, so
that a pad net's worst segment in the trunk check is that taper (2.2 um on Metal3 at the
``lane_clk`` pad pin in run R26, at 16.1% of its allowed current). ``make clock-rule-vias`` tables
each rule's wire length by layer, at the rule's width and tapered, and fails on a taper over 3 um
on Metal3 to Metal5. The net after each clock's root buffer, such as ``clknet_0_lane_clk_core``,
is a tree net on ``clock_top``, not a pad net. The rules are given in the following table. A rule
wire is centred on a track. The wide rule's
spacing is the widest at which the wire leaves the third track on either side free for a
minimum-width wire, and the top rule's the widest at which it leaves the second track free.

======== ========== ================= ================= ===============================
Layer    Pitch (um) ``clock_wide``    ``clock_top``     Via above, both rules
                    width / spacing   width / spacing
======== ========== ================= ================= ===============================
Metal2   0.48       0.20 / 0.21       0.20 / 0.21       ``Via2_DC2B``, cuts along Metal2
Metal3   0.42       0.40 / 0.94       0.20 / 0.62       ``Via3_DC2L``, cuts along Metal3
Metal4   0.48       0.40 / 1.12       0.20 / 0.74       ``Via4_DC2L``, cuts along Metal5
Metal5   0.42       0.40 / 0.94       0.20 / 0.62       none, no clock net uses TopVia1
======== ========== ================= ================= ===============================

A 0.40 um wire on Metal3 leaves 3 x 0.42 - 0.20 - 0.10 = 0.96 um to a minimum-width wire on the
third track, a 0.20 um wire 2 x 0.42 - 0.10 - 0.10 = 0.64 um to one on the second, and each
spacing keeps a margin of 0.02 um. Metal4 follows in the same way from its pitch of 0.48 um (1.14
and 0.76 um). A wide-rule wire therefore takes five tracks and a top-rule wire three. At a double-
cut via the pad reaches 0.32 um beyond a 0.20 um wire, so there the router keeps the next wire one
track further away, which global routing does not count. Metal2 carries only the hops from the cell
pins and keeps the default rule, because any wider spacing there blocks the pin access of the
neighbouring cells, and Via1 stays single-cut, because the router's pin access joins the cells'
Metal1 pins with single cuts. Each cut layer from Via2 to Via4 takes the kit's double-cut via whose
cuts lie along the wire of the layer with the more crowded neighbours. The project's via check
counts the cuts of every via on the rule nets and fails on a single cut from Via2 to Via4
(``make clock-rule-vias``).

The spacing is chosen from the coupling of a wire to one neighbour, extracted three ways on 100 um
pairs (``make two-wire-extraction``, ``runs/two_wires.txt``). The following table gives the coupling
in fF at the default rule's minimum spacing and at each rule's spacing.

======== ================ ================== ================== ==========
Layer    Rule             Magic-derived      Magic              Sign-off's
                          rules                                 rules
======== ================ ================== ================== ==========
Metal3   default, 0.21    44.8               22.2               11.8
Metal3   top, 0.62        13.1               6.5                0
Metal3   wide, 0.94       8.5                4.2                0
Metal4   default, 0.21    47.6               23.6               11.7
Metal4   top, 0.74        13.5               6.7                0
Metal4   wide, 1.12       9.0                4.4                0
Metal5   default, 0.21    46.7               23.1               11.8
Metal5   top, 0.62        16.8               8.3                0
Metal5   wide, 0.94       11.2               5.5                0
======== ================ ================== ================== ==========

Sign-off's rules couple nothing beyond 0.21 um, so on its extraction either rule removes the
crosstalk of the clock nets. The magic-derived rules, which count each neighbour about twice,
bound the tree from above (section 5.4). On run R23's ten-channel layout, whose clock nets had a
single rule 0.40 um wide at 0.42 um spacing, the slow-corner tree on those rules read 3.688 ns
and 0.700 ns. Scaling the coupling of its 137 upper nets in that SPEF gave 3.536 ns and 0.630 ns
at 0.81 of their coupling, about what a one-track spacing gives, and 3.293 ns and 0.519 ns at one
half. The largest single increase was the west column arm, 3,312 um long. A two-track spacing on
every rule net was tried first and stopped global routing, which found no path for the east
column's arm (GRT-0183). The two-track spacing is therefore kept to the ten or so
long nets, where most of the coupling lies, and the many short upper-level nets take one track.

The width is doubled only on the long nets, whose resistance calls for it. The trunk segments run
650 to 800 um and the arms and legs 400 to 900 um, which at 0.20 um and the deck's 0.44 ohm per um
is 290 to 400 ohm a net, and the doubled width halves it within the same five tracks. Note that
both OpenRCX rule sets charge a 0.40 um wire the resistance of a 0.20 um wire (44 ohm per 100 um
where magic gives 22), so both extractions read the long nets' wire delay high, and the wider wire
adds about 1 fF per 100 um of ground capacitance in both.

The clock nets of the rules cross the busiest channels in few places. Around the tap, the tap net
and its eight branch nets start, and at most about a dozen rule wires run side by side there,
which take 36 to 60 Metal3 tracks, 15 to 25 um of a channel. The SRAM pin channels, 129 to 133 um
high, hold about 310 Metal3 tracks each, of which run R23 used 18.5% at the tenth SRAM, and the
SRAM clock pins are fed by leaf nets on the default rule, so only the gap branches' upper nets
cross them.

6 Test
======

6.1 Scan
--------

Every flip-flop is replaced by a scan flop. The eight chains are kept per clock domain, so that no
lockup latch is needed, and are assigned as in the following table. The chain lengths are reported
after stitching.

======== ============ ===================== =====================
Chain    Clock        Scan input            Scan output
======== ============ ===================== =====================
0 to 5   ``core_clk`` ``lane_data[0..5]``   ``host_data[0..5]``
6        ``lane_clk`` ``lane_data[6]``      ``host_data[6]``
7        ``spi_sclk`` ``lane_data[7]``      ``host_data[7]``
======== ============ ===================== =====================

The chains of one clock are stitched after global placement and run side by side from their
scan-input pads to their scan-output pads. Each flop is placed in the order by the difference of
its distances to the two pads, and the first and last flop of each chain are the ones nearest its
own pads, so that no scan-in or scan-out wire crosses the die. Chain 5 must end at the ``host_clk``
divider in the middle of the logic, and the ``lane_clk`` and ``spi_sclk`` flops lie far from their
pads, so those three keep longer end wires.

The scan outputs reach ``host_data[7:0]`` while ``test_mode`` is 1. In ``test_mode`` the reset
synchronizers pass ``rst_n`` straight through, so the tester controls the reset. The falling-edge
``host_clk`` divider sits at the end of its chain. No chain ends on the first stage of a
synchronizer, because that flop may capture an asynchronous input. The SRAMs are not in the chains
and are tested by the BIST. A shift simulation through every chain runs on the final netlist.

The divider would change its chain's scan output half a shift period after the rising edge, 5 ns
before the tester's strobe, with the 10 pF output pad still to drive. A latch that is open while
``core_clk`` is high (``sg13g2_dlhq_1``, ``scan_out_lockup_5``) therefore stands between the divider
and the chain's output multiplexer. It holds the divider's value from the falling edge to the next
rising edge, so that the output changes on the rising edge like every other chain's. The tester
sees the same bit in each cycle's high phase, and the chain keeps its length. The ``host_clk`` pad,
which the divider also drives, takes the latch's output while ``test_mode`` is 1, through a
multiplexer of its own (``scan_out_mux_host_clk``). In normal operation that multiplexer passes the
divider.

In scan shift the tester drives ``lane_data[N]`` 0.8 ns after the shift clock's edge at the
earliest and strobes the outputs 20 ns before the next rising edge. The flow times the scan inputs'
hold against the clock of their chain while it repairs, since in the functional constraints these
pins belong to ``lane_clk``.

6.2 Memory BIST
---------------

The march C- test runs on all SRAMs in parallel, writing through port A's BIST pins and reading
through port B's, one operation per core cycle. Its 10 operations per address take 10,240 cycles,
about 97 us at 106 MHz. Both memory enables of every port are held low from one cycle before to one
cycle after each change of ``*_BIST_EN``, as the SRAM datasheet requires. The start conditions,
status and results are given in the Goji-SFRX Interface Specification, section 8. The same test runs
in the testbench on the final netlist.

7 Timing
========

7.1 Conditions
--------------

Setup is checked at the slow corner (1.08 V, 125 C, maximum RC) and hold at the slow and fast (1.32
V, -40 C, minimum RC) corners, in every mode, with extracted parasitics, a timing derate of 5% early
and late on cells and nets, 0.3 ns setup uncertainty and 50 ps hold uncertainty.

The flow times every stage with the views that sign-off reads at each corner, the installed flow
scripts' copy of the cell library (revision 0.1.3) and the kit's pad and SRAM views. Each routed
stage reads sign-off's own extraction of its database, and the ECO rounds repair on it, so that the
flow's last figures and sign-off's differ only where the sessions do (``make flow-gap``, within
0.1 ns in every mode at the slow and fast corners). A repair that swaps a gate's pins or adds a
buffer leaves the changed nets without parasitics until they are routed again, so the last ECO
round only sizes cells.

7.2 Path budgets
----------------

The binding paths are listed in the following table.

============================ ====================== ==================================================
Path                         Requirement            Plan
============================ ====================== ==================================================
``B_DOUT`` to read register  9.13 ns                ``B_CLK`` to ``B_DOUT`` 7.4 to 7.7 ns, about
                                                    8.0 ns with the derate, so about 1 ns is left for
                                                    wire and setup. This path binds the core clock.
CRC-16 loop                  9.13 ns                five XOR levels, about 2 ns
Host outputs to the board    8.5 ns setup, 2 ns     about 4.8 ns setup and 0.9 ns hold margin at the
                             hold, 10 pF            slow corner with matched 16 mA pads (section 7.3)
Lane inputs                  4.5 ns max, 0.8 ns min about 5 ns setup margin, hold met by delay on
                                                    the data side
SPI                          20 ns in and out,      launched and sampled on rising ``spi_sclk``
                             50 ns period
SRAM inputs                  hold up to 1.03 ns     hold buffers in the channels
============================ ====================== ==================================================

The SRAM inputs need up to 1.03 ns of hold at the slow corner and 0.40 ns at the fast one on the
data pins, and 0.85 and 0.34 ns on the address pins. Long paths found at the first placement are
fixed in the RTL.

7.3 Host output relation
------------------------

The host output registers are clocked by ``core_clk`` and load only on alternate rising edges (the
launch edges). The ``host_clk`` divider toggles on the falling edge, so each ``host_clk`` rising
edge comes 1.5 core periods after a launch edge and 0.5 core period before the next core rising
edge, which does not launch. With T = 9.434 ns the edges relate as in the following table.

=========================================================== =============
Edge                                                        Time
=========================================================== =============
Launch edge of word n (rising ``core_clk``)                 0
Rising ``host_clk`` that captures word n                    1.5 T = 14.151 ns
Launch edge of word n + 1                                   2 T = 18.868 ns
Rising ``host_clk`` that captures word n + 1                3.5 T = 33.019 ns
=========================================================== =============

Without an exception, timing analysis pairs every core rising edge with the next ``host_clk`` rising
edge, and the tightest pair is the non-launching edge 0.5 T = 4.717 ns before a capture.
``set_multicycle_path 2 -setup -start`` from the host output registers to ``host_clk`` moves the
launch edge one core period earlier, so setup is checked over 14.151 ns. The default hold check
would move with it to the core edge after the new launch edge, which is the non-launching edge 0.5 T
before the capture. That check demands 0.5 T + 2 + 0.05 = 6.77 ns of delay from that edge to the
pin, and repairing it would break the setup. ``set_multicycle_path 1 -hold -start`` moves the hold
launch to the real next launch, 18.868 ns after the first. Hold is then checked between word n + 1
and the capture of word n, a relation of -0.5 T.

Let Dd be the delay from a rising ``core_clk`` edge at its pad to a host output pin, and Dc the
delay from the falling ``core_clk`` edge at its pad to the ``host_clk`` pin. With the board's 8.5 ns
setup and 2 ns hold, the two checks become the window

* setup: Dd - Dc <= 14.151 - 8.5 - 0.3 - 0.472 = 4.879 ns,
* hold: Dd - Dc >= 2 + 0.05 + 0.472 - 4.717 = -2.195 ns.

The 0.472 ns in both is 5% of T. The board may give ``core_clk`` a duty cycle of 45% to 55%, which
moves each falling edge, and with it every ``host_clk`` edge, by up to that much against the launch
edges. Matched 16 mA pads on data and ``host_clk`` keep Dd - Dc near zero, and hold is the smaller
margin, because the divider sees the slower falling edge of the clock pad and its own clock-to-output
delay. After the tree the flow sizes the divider flop and its test-mode multiplexer up
(``flow/host_hold.tcl``), which brings ``host_clk`` about 0.8 ns earlier. The margins that sign-off
gives the host outputs are listed in section 10. The testbench checks that the host outputs change
only at launch edges.

7.4 Clock-domain crossings
--------------------------

The crossings are listed in the following table. Each is bounded with ``set_max_delay
-ignore_clock_latency`` to one period of the faster of its two clocks (9.434 ns), and its hold check
is removed with ``set_false_path -hold``, because a synchronizer, not the timing, makes the transfer
safe. No clock groups and no blanket false paths are used.

=============================================== ===================== ===============================
Crossing                                        Direction             Method
=============================================== ===================== ===============================
FIFO write pointer                              lane to core          Gray code, ``sync_2ff``
FIFO read pointer                               core to lane          Gray code, ``sync_2ff``
FIFO storage read                               lane to core          read after the pointer crossing
SPI request toggle, address and write data      SPI to core           toggle, ``sync_2ff``, data held
SPI answer toggle and read data                 core to SPI           toggle, ``sync_2ff``, data held
``LANE_ALIGNED`` status                         lane to core          ``sync_2ff``
Lane reset request                              core to lane          ``reset_sync``
``host_stop``, ``rst_n``                        pads to core and lane ``sync_2ff``, ``reset_sync``
=============================================== ===================== ===============================

8 Retry Latency
===============

The retry latency is defined in the Goji-SFRX Interface Specification, section 5.7, and is at most
20 core cycles. The stage budget is given in the following table.

============================================================= ============
Step                                                          Core cycles
============================================================= ============
Input register, pairing and FIFO write (3 lane cycles, 30 ns) 3.2
Gray pointer synchronizer, two stages and phase               3
FIFO read, parse, CRC, verdict, commit and request            5
Sideband arbitration and wait for the launch edge             3
Launch to the capturing ``host_clk`` edge                     1.5
Total                                                         15.7
============================================================= ============

The total leaves 4.3 core cycles against the limit.

9 Throughput
============

The lane delivers two characters per ``lane_clk`` cycle, so one 32-bit word takes two cycles and the
lane carries 50 Mwords/s. The host bus moves one word per ``host_clk`` cycle, 53 Mwords/s. The cost
of each lane item on the host bus is listed in the following table.

=========================== ========== =================================================
Lane item                   Lane words Host words
=========================== ========== =================================================
64-word data frame          66         64 data words, one ACK_REQ, one FCT_REQ (66)
Broadcast frame             4          3 broadcast words, one ACK_REQ (4)
IDLE                        1          0
Far-end ACK or NACK         1          1 forward
Far-end FCT                 1          1 or 2: a forward, and an ACK_REQ unless it replaces
                                       one still pending
=========================== ========== =================================================

For data and broadcast frames, each lane word yields at most one host word. At the full lane rate
the bus is then 50 / 53 = 94% occupied. A 66-word frame takes 1.320 us on the lane and 1.245 us on
the host bus, which leaves 3.96 host cycles per frame. The drain must therefore deliver a word in
every host cycle across frame and channel changes, with the first read of the next frame started
ahead. A drain that loses 5 host cycles at each frame change needs 71 host cycles per frame and
falls behind the lane.

The testbench's sustained run sends back-to-back 64-word frames over all channels with broadcasts
interleaved and every channel's credit limit at 2 slots, so a slow drain starves the far end of
credits within microseconds. The run must report at least 49.5 frame and control words per
microsecond sent by the far end, and buffer occupancy must stop growing over its measurement window.

10 Status
=========

Both configurations have been built to GDS with the pad straps of section 4.3, which draw no
TopVia2 array over a VDD pad's own cuts, and judged by the sign-off command in every mode and
corner: run R35 at eight channels and run R36 at ten (run record R35 and R36: Pad Strap Vias Over
the Pads' Own Cuts). Their figures equal those of runs R33 and R34 but for the supply reports. Each
layout ends with the flow stage that buffers a net over its slew limit at its driver, which mended
one net in each. At both counts every check of the command passes but the routing top-layer count,
which reads the signal bond pads on TopMetal2 and is a fault of the command. The command's drc
reads the pads and SRAMs as black boxes; the kit's main deck on windows around them, an own check,
finds nothing at both counts, and the maximal deck there has no verdict yet. Neither configuration
is signed off.
The power and current figures of section 4.3 are measured at the typical corner in the sustained and
BIST windows, and the SRAM figures rest on the macro's Liberty model. The main figures at the slow
corner are given in the following table.

============================================= ================ ================
Figure                                        8 channels (R35) 10 channels (R36)
============================================= ================ ================
Setup slack, func and bist (ns)               +0.220           +0.252
Hold slack, every mode and corner (ns)        +0.055 (fast)    +0.051 (fast)
Host outputs with the duty term, setup, hold  +3.225, +0.367   +3.329, +0.269
The same at the fast corner                   +4.187, +1.277   +4.277, +1.229
core_clk insertion, sign-off's extraction     2.098 to 2.396   2.427 to 2.751
core_clk skew, sign-off's extraction (ns)     0.299            0.324
core_clk insertion, magic-derived rules       2.408 to 2.976   2.815 to 3.407
core_clk skew, magic-derived rules (ns)       0.568            0.592
Power, sustained window (mW)                  113.8            117.4
Static IR drop, BIST window                   0.40%            0.48%
Worst supply segment                          35.6%            38.2%
Spare cells (section 3.7)                     648, all free    774, all free
============================================= ================ ================

The worst setup and hold path of each path group, and at ten channels each SRAM's read path, are
kept with the run records. Release 1.4.1 (section 3.8) is not released, and its ECO runs on the
bases of release 1.4.
