.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

============================
Goji-SFRX Integration Notes
============================

1 Design
========

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It sits between a radiation-tolerant SerDes
and a payload FPGA, takes one lane of 16 data bits and two K flags at 100 MHz, and delivers data,
broadcasts and link requests to the FPGA over a 32-bit host bus at 53 MHz. An SPI slave gives access
to the registers and the memory BIST. The chip is a square die of 3,006 um with 88 pads and 8 virtual
channels. The outline was fixed from the cell area of the first synthesis (Goji-SFRX Specification,
section 3.1). Port behaviour and registers are specified in the Goji-SFRX Interface Specification.
A ten-channel derivative on a 3,254 um die is described in section 11.

2 Pinout
========

The chip has 88 pads: 23 on the west edge, 24 on the south edge, 27 on the east edge and 14 on the
north edge. The host bus has 41 pads (``host_clk``, ``host_data[31:0]``, ``host_chan[3:0]``,
``host_eop``, ``host_side``, ``host_valid`` and ``host_stop``). Of these, 23 stand on the east edge,
10 in the east half of the south edge and 8 in the east half of the north edge, so the FPGA should
sit to the east of the chip and the SerDes to the west. The pad cells are listed in the following
table.

============================================== ===== ==========================================
Pad cell                                       Pads  Use
============================================== ===== ==========================================
``sg13g2_IOPadIn``                             27    every input
``sg13g2_IOPadOut16mA``                        40    host outputs, ``host_clk`` included
``sg13g2_IOPadOut4mA``                         1     ``spi_miso``
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``       5 + 5 core supply
``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``   4 + 4 I/O supply
``sg13g2_IOPadAnalog``                         2     monitor pads, not connected, no bond pad
============================================== ===== ==========================================

The pinout is written from the final database by the hand-off step, as a CSV file and as the
table below. The pads of the west and east edges are numbered from south to north, and those of
the south and north edges from west to east. Coordinates are die coordinates in um with the origin
at the southwest corner of the die. The bond pads of the signal and supply pads stand 125 um
further out than the pad cells' centres, on TopMetal2.

.. include:: ../handoff/sfrx_chip.pinout.rst

3 Supplies
==========

The supplies are listed in the following table. The currents come from sign-off's power runs of
the final database at the typical corner (1.2 V, 25 C): the sustained workload's measurement window
and the BIST's full march (run R26, release 1.3, hand-off step).

=========== ========================= ===== ===================================================
Supply      Voltage                   Pads  Current
=========== ========================= ===== ===================================================
VDD, VSS    1.20 V (1.08 to 1.32 V)   5 + 5 33.3 mA (40.0 mW) in operation, 51.8 mA (62.2 mW)
                                            during the BIST
IOVDD,      3.3 V (3.0 to 3.6 V)      4 + 4 73.3 mW in the pads in operation with 10 pF on each
IOVSS                                       host output (about 22 mA at 3.3 V), 23.1 mW during
                                            the BIST
=========== ========================= ===== ===================================================

Each VDD and VSS pad is joined to the core ring by a 20 um strap of its own, with TopVia2 arrays of
50 to 90 cuts where it changes layer. A strap on TopMetal2 ends on a VDD pad's own TopMetal2 plate,
which the pad joins to its supply rail with its own cuts. The static drop on VDD and VSS, fed at the
supply pads, is 0.31% (3.7 mV) in operation and 0.40% (4.8 mV) during the BIST. The worst supply
segment carries 43.8% of the allowed current (a Metal1 rail) in operation and 42.2% during the BIST,
and the worst pad strap 13.4 mA, 10.0% of the allowed current. The allowed current is 42% of the
technology's DC limit (60% derating, of which 70% is used). The hand-off reports give the worst
segment of each layer and via level with its place.

The pad power rises with the host data's toggle rate. A data output that toggles in every host
cycle dissipates 2.9 mW (10 pF x 3.3 V squared x 26.5 MHz), and ``host_clk`` 5.8 mW. All inputs
and outputs are 3.3 V CMOS levels.

4 Clocks
========

The clocks and their sources are listed in the following table.

============ ============================== ============== ===============================================
Clock        Source                         Frequency      Notes
============ ============================== ============== ===============================================
``core_clk`` board oscillator               106 MHz        jitter within 0.3 ns, duty cycle 50% +- 5%
``lane_clk`` SerDes recovered clock         100 MHz        lane data 0.8 to 4.5 ns after its rising edge
``spi_sclk`` SPI master                     up to 20 MHz   low when idle, runs only during frames
``host_clk`` chip output to the FPGA        53 MHz         ``core_clk`` divided by two
============ ============================== ============== ===============================================

``host_clk`` is made by a register on the falling edge of ``core_clk``, so the duty cycle of
``core_clk`` moves ``host_clk`` against the host data. Each percent of duty above 50% takes 94 ps
from the host hold margin, and each percent below 50% takes as much from the setup margin. The chip
is timed over the whole range of 45% to 55%, and the margins that the host outputs keep at its ends
are listed in the Goji-SFRX Specification, section 10. The FPGA captures the host outputs on the
rising edge of ``host_clk``, with 8.5 ns of setup and 2 ns of hold at its pins. Route ``host_clk``
and the host outputs as one matched group, with at most 10 pF on each, because any skew that delays
``host_clk`` against the data comes out of the hold margin.

The lane and SPI clocks are asynchronous to ``core_clk``. ``host_stop`` is asynchronous and may be
driven from any FPGA clock.

Each clock pin drives its tree inside the chip through nets on the clock rules of the Goji-SFRX
Specification, section 5.5, so no board-side change follows from them. The insertion delay from the
``core_clk`` pad to the registers and SRAM clock pins, on sign-off's extraction, is given in the
following table. It is part of every arc of the Liberty models in section 5.

============= ================= ================= =================
Configuration Slow (ns)         Typical (ns)      Fast (ns)
============= ================= ================= =================
Eight         2.098 to 2.396    1.334 to 1.580    0.897 to 1.106
Ten           2.427 to 2.751    1.549 to 1.788    1.055 to 1.252
============= ================= ================= =================

5 Pin Timing
============

The Liberty model of the hand-off gives the chip's ports in mode ``func``, one file per corner,
with sign-off's extraction of the final database. It has no board driver on the inputs, so each
arc starts at the pad. ``host_clk`` is an output arc from the falling edge of ``core_clk``, like
the host data from its rising edge, so the host bus is timed at the FPGA from the two arcs. The
main arcs at 10 pF are given in the following table (ns, from the clock pin's edge), from the
models of run R35 (equal to those of run R33). A delay is interpolated linearly in load between the points of its table, a
range covers the rising and falling arcs of every pin in the row, and a setup or hold value is the
larger of its rising and falling constraints.

===================================== ==================== =============== ============== ==============
Arc                                   Clock edge           Slow            Typical        Fast
===================================== ==================== =============== ============== ==============
``host_clk`` out                      ``core_clk`` falling 7.49 to 7.84    4.40 to 4.81   2.87 to 3.24
``host_data`` out                     ``core_clk`` rising  6.76 to 8.81    3.98 to 5.40   2.65 to 3.65
other host outputs                    ``core_clk`` rising  6.70 to 7.62    3.94 to 4.69   2.63 to 3.20
``spi_miso`` out                      ``spi_sclk`` rising  11.23 to 11.45  6.83 to 7.14   4.65 to 4.87
``lane_data``, ``lane_k`` setup       ``lane_clk`` rising  2.23 at worst   1.32 at worst  0.80 at worst
``lane_data``, ``lane_k`` hold        ``lane_clk`` rising  0.09 at worst   0.09 at worst  0.08 at worst
``spi_mosi`` setup, hold              ``spi_sclk`` rising  2.14, -1.34     1.26, -0.78    0.76, -0.47
``spi_cs_n`` setup, hold              ``spi_sclk`` rising  3.20, -1.65     1.85, -0.92    1.08, -0.50
===================================== ==================== =============== ============== ==============

The host outputs and ``host_clk`` leave the chip from the same ``core_clk`` but on opposite edges,
so their relation at the FPGA follows from the two arcs and the board's matched routing (section 4).
The falling ``core_clk`` edge half a period after the launch of a word makes ``host_clk`` fall, and
the next falling edge makes it rise and capture the word, as the Goji-SFRX Interface
Specification, section 5.1, gives. At the slow corner this rising ``host_clk`` edge comes 21.99 ns
after the rising ``core_clk`` edge that launches the word (1.5 periods of 9.434 ns, 14.151 ns, plus
the rising arc of 7.84 ns), while the word settles 6.70 to 8.81 ns after the launching edge. The
lane inputs arrive 0.8 to 4.5 ns after ``lane_clk``, which leaves 3.3 ns of setup margin and 0.7 ns
of hold margin at the slow corner. ``host_stop``, ``rst_n`` and the test pins are asynchronous,
and their arcs in the model are those of their first synchronizer stages.

The pads ``lane_data[7:0]`` are also the scan inputs, and each drives the scan data pin (SCD) of
the first register of one chain. The kit's SCD setup and hold checks carry no condition, so
holding ``scan_en`` low by case analysis does not remove them, and the model of release 1.0 had
arcs of these pads against the chains' clocks. The model is now written with the SCD checks of
every scan register disabled, because SCD is never captured in mode ``func``. The constraint arcs
of the lane ports in both models are listed in the following table, at every corner alike.

==================================== ============ ======================================= =========================
Port                                 Chain clock  Release 1.0                             Releases 1.0.1 to 1.4
==================================== ============ ======================================= =========================
``lane_data[0]``                     ``core_clk`` setup, hold: ``lane_clk``, ``core_clk`` setup, hold: ``lane_clk``
``lane_data[1]``                     ``core_clk`` setup, hold: ``lane_clk``, ``core_clk`` setup, hold: ``lane_clk``
``lane_data[2]``                     ``core_clk`` setup, hold: ``lane_clk``, ``core_clk`` setup, hold: ``lane_clk``
``lane_data[3]``                     ``core_clk`` setup, hold: ``lane_clk``, ``core_clk`` setup, hold: ``lane_clk``
``lane_data[4]``                     ``core_clk`` setup, hold: ``lane_clk``, ``core_clk`` setup, hold: ``lane_clk``
``lane_data[5]``                     ``core_clk`` setup, hold: ``lane_clk``, ``core_clk`` setup, hold: ``lane_clk``
``lane_data[6]``                     ``lane_clk`` setup, hold: ``lane_clk``               setup, hold: ``lane_clk``
``lane_data[7]``                     ``spi_sclk`` setup, hold: ``lane_clk``, ``spi_sclk`` setup, hold: ``lane_clk``
``lane_data[15:8]``, ``lane_k[1:0]`` none         setup, hold: ``lane_clk``               setup, hold: ``lane_clk``
==================================== ============ ======================================= =========================

Every arc against ``lane_clk`` is kept. The hold arc of ``lane_data[6]`` came from the first
register of the ``lane_clk`` chain in release 1.0 and now comes from its capture register, which
moved it from -0.34 to -0.65 ns in release 1.0.1 (rising data, slow corner), below the worst lane
hold arc, while every other arc kept its value. The values follow the layout. In release 1.1 the
hold arc of ``lane_data[6]`` was -1.41 ns and the worst lane hold arc that of ``lane_data[13]``,
+0.16 ns. In runs R33 and R35 they are -0.30 ns and +0.09 ns, the worst that of ``lane_data[13]``.
The hand-off has no timing model of scan shift.

6 Reset Sequence
================

The chip is brought out of reset in the following steps.

1. Power both supplies with ``rst_n`` low, ``scan_en`` and ``test_mode`` low and ``host_stop``
   high.
2. Start ``core_clk`` and ``lane_clk`` and hold ``rst_n`` low for at least 100 ns with both
   running.
3. Release ``rst_n``. ``host_clk`` starts within 8 ``core_clk`` cycles, and ``host_valid`` stays
   low while ``host_stop`` holds the bus.
4. Wait at least 200 ns before the first SPI frame.

If the SerDes has no lock when ``rst_n`` is released, set ``CONTROL.LANE_RESET`` as the first SPI
access and clear it once the SerDes reports lock. Without the lane reset, samples taken before lock
would be counted as errors and could draw NACK requests. Holding ``host_stop`` high through the
configuration keeps back the 16 FCT_REQ words per enabled channel that the chip requests after every
reset, so the far end gets no tokens before the channels are set up.

7 SPI Bring-up
==============

The SPI master uses mode 0. A write is 6 bytes (2 header bytes and 4 data bytes), and a read is 7
bytes (2 header bytes, one turnaround byte and 4 data bytes). ``spi_miso`` changes after the rising
edge that launches it instead of on the falling edge, which a mode 0 master samples correctly.
``spi_miso`` is always driven and has no high-impedance state, so the chip can't share a MISO line
with other slaves without an external buffer. The link is started by the register accesses in the
following table, in order. CONTROL is written as a whole word, so every write to it carries the
wanted SLOT_ENABLE and BIST_CHECK bits.

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 58

   * - Step
     - Access
     - Value
     - Purpose
   * - 1
     - read 0x000 (ID)
     - 0x5F520108
     - check the chip and its channel count
   * - 2
     - write 0x001 (CONTROL)
     - 0x00000001
     - hold the lane in reset during the setup (only if the far end may already be sending)
   * - 3
     - write 0x003 (CHAN_ENABLE)
     - 0x000000FF
     - channels in use (all 8 after reset)
   * - 4
     - write 0x010 + n (CREDIT_LIMIT)
     - 1 to 16
     - slots granted to the far end per channel (16 after reset)
   * - 5
     - write 0x020 + n (CHAN_SCHED), 0x080 + i (SLOT_TABLE), 0x004 (SLOT_LENGTH), 0x005
       (WINDOW_LENGTH)
     - as needed
     - priority, reserved bandwidth and time slots of the drain
   * - 6
     - write 0x001 (CONTROL)
     - 0x00000000, or 0x00000004 with time slots
     - release the lane
   * - 7
     - ``host_stop`` low (FPGA)
     - none
     - the FCT_REQ words leave, the local transmitter sends them as FCTs, and the far end starts
       sending
   * - 8
     - read 0x002 (STATUS)
     - bit 3 set
     - the lane is aligned, and E in bits 15:8 advances with the traffic

Every counter (0x008 to 0x00F, and FRAMES_GOOD, FRAMES_BAD and FAR_CREDITS of each channel) is zero
after reset and is cleared by a write of any value.

8 BIST Use
==========

The memory BIST tests every channel SRAM with a march C- in about 97 us. It may only run with the
lane in reset and every channel empty, and it clears the channel buffers when it ends. It is run as
follows.

1. Write CONTROL = 0x00000001 to hold the lane in reset.
2. Keep ``host_stop`` low until every ``CHAN_STATUS[n]`` (0x030 + n) reads 0 in bits 20:0, which
   means no word and no frame is left in the channel.
3. Write CONTROL = 0x00000003 to start the test, or 0x0000000B to start it with BIST_CHECK, in
   which every SRAM must fail.
4. Poll STATUS until BIST_DONE (bit 1) or BIST_REFUSED (bit 2) is set. A refused start changes
   only the status bits and may be repeated once the conditions hold.
5. Read the BIST_FAIL bits (STATUS bits 16 to 23), which must all be 0, or all be 1 after a run
   with BIST_CHECK.
6. Write CONTROL = 0x00000000 to release the lane.

The credit counts are kept, so the tokens held by the far end stay valid. Items that the far end
sent while the lane was in reset were never acknowledged, and it replays them after its own time-out
or after the NACK that the next gap draws.

The march was run on the final netlist by sign-off's gate simulation: the bench run ``bist``
(seed 8) on the netlist that sign-off exports from the final database, with the kit's cells and the
SRAM model and without delays, at the 9.434 ns core period, from three random starts and from all
ones. Timing in mode ``bist`` is judged by sign-off's static timing at every corner. The run starts
each march by an SPI write to CONTROL. With BIST_CHECK every one of the eight fail flags is set by
one march, and the passing march keeps STATUS busy until 40 cycles before one march length
(10 x 1,024 operations, 96.6 us) and then reports done with all eight flags clear, so the eight
SRAMs are tested in parallel. The run's summary lines are kept with the release run's records.

9 Keep-out for the Monitor
==========================

A square of 300 x 300 um at the core's northeast corner is reserved for the process monitor and
temperature diode of the analog group. In core coordinates it spans x 1,905.12 to 2,205.12 um and y
1,903.74 to 2,203.74 um. The core origin stands at (400.32, 400.68) um, so its die coordinates are x
2,305.44 to 2,605.44 um and y 2,304.42 to 2,604.42 um. It holds no cells, no wiring and no fill below
TopMetal2, with routing blockages on Metal1 to TopMetal1. The metal and front-end fill of every
layer below TopMetal2 leaves it empty, so the monitor brings its own fill. VDD and VSS straps on TopMetal2 cross it
and can supply the monitor. The TopMetal1 straps stop at its edge. The two monitor pads
(``sg13g2_IOPadAnalog``, instances ``u_pad_monitor_0`` and ``u_pad_monitor_1``) stand on the north
edge beside it and are not connected in this design. The core ring on TopMetal1 and TopMetal2 runs
between them and the keep-out, so their connection passes under the ring on Metal1 to Metal5.

10 Hand-off Views
=================

The hand-off views are listed in the following table. ``make handoff`` builds them into
``build/handoff`` from the final database, and ``make signoff`` builds them before the sign-off
command runs. The small text views are also committed in ``handoff/``, each with a first line that
names its generator and run, and sign-off compares them with the ones just built. The GDS, the
netlist and the SPEF files are not committed; their sizes and SHA-256 sums from the release run are
kept with the run records.

======================================== ==========================================================
View                                     Content
======================================== ==========================================================
``sfrx_chip.gds``                        the whole chip with seal ring and fill, the layout that
                                         sign-off judged
``sfrx_chip.lef``                        abstract of the chip: outline, one pin on each bond pad
                                         (TopMetal2), obstructions on every routing layer
``sfrx_chip.{slow,typ,fast}.lib``        timing model of the ports in mode ``func`` at the slow,
                                         typical and fast corners (section 5)
``sfrx_chip.v``                          gate-level netlist with pads and SRAMs as instances; fill,
                                         tap, decap and antenna diode cells are left out, tie cells
                                         stay
``sfrx_chip.{max,nom,min}.spef``         sign-off's extraction at the slow, typical and fast
                                         corners
``sfrx_chip.{func,shift,bist}.sdc``      constraints of each mode, written flat on the final
                                         netlist
``sfrx_chip.pinout.{csv,rst}``           pinout (section 2)
``sfrx_chip.em_{sustained,bist}.rpt``    supply current density of both windows, worst segment of
                                         each layer and via level with its place, current and share
``sfrx_chip.clock_trunk.rpt``            charging current of each clock trunk segment from the pad
                                         to the first buffer level (the own check follows the
                                         ``core_clk`` trunk further, through its buffers)
``sfrx_chip.ir.rpt``                     static IR drop of VDD and VSS in both windows
======================================== ==========================================================

The obstructions of the abstract are listed in the following table, in die coordinates. They cover
the extent of the bond pads, from 70 to 2,936 um on both axes.

=================== ===========================================================================
Layer               Obstruction
=================== ===========================================================================
Metal1 to TopMetal1 the whole square from (70, 70) to (2,936, 2,936) um
TopMetal2           the same square less an opening around each of the 86 bond-pad pins, 2 um
                    wider than the pin on every side and open towards the die edge
Via layers          none
=================== ===========================================================================

The 2 um is the minimum TopMetal2 spacing of the kit's tech LEF. An opening holds only its own
bond pad and the pad cell's connection to it, and the nearest TopMetal2 fill stands 3 um from a
bond pad. The band of 70 um between the square and the die edge has no obstruction on any layer,
although it holds the seal ring (from 32 um) and metal fill. ``make handoff`` fails if an
obstruction on a pin's layer overlaps a pin or comes closer to it than that layer's minimum
spacing, or if the abstract, read alone after the tech LEF, gives a warning or an error.

The area of the Liberty model is the die area, 9,036,036 um2, taken from the die box of the final
database. The SPEF files carry the committer date of the checked-out commit in their ``*DATE``
line instead of the time of the extraction (``SOURCE_DATE_EPOCH`` instead, where it is set), so
two builds of one commit give the same SHA-256 sums.

11 Ten-Channel Derivative
=========================

The ten-channel derivative has ten virtual channels and ten SRAMs and is otherwise the same chip:
the same 88 pads in the same order on each edge, the same pins, clocks, reset sequence and SPI
bring-up, and the register map of the interface specification with the ten-channel values of its
section 7.4 (ID 0x5F52010A). Its die is a square of 3,254 um, 10,588,516 um2, and the keep-out at
the core's northeast corner spans x and y from 2,552.16 to 2,852.16 um in die coordinates. The
hand-off views of run R36 are in ``handoff/c10`` under the same file names as the eight-channel
chip's (section 10), with the GDS, netlist and SPEF files built by ``make CHANNELS=10 handoff`` in
``build/handoff_c10``. Their sums are in ``runs/r36/handoff_sums.txt``. The pad positions scale
with the die, and the pinout is given in the following table.

.. include:: ../handoff/c10/sfrx_chip.pinout.rst

The supplies of the derivative are listed in the following table, from sign-off's power runs of
R25's final database at the typical corner in the same windows as in section 3.

=========== ========================= ===== ===================================================
Supply      Voltage                   Pads  Current
=========== ========================= ===== ===================================================
VDD, VSS    1.20 V (1.08 to 1.32 V)   5 + 5 38.0 mA (45.6 mW) in operation, 61.6 mA (73.9 mW)
                                            during the BIST of all ten SRAMs
IOVDD,      3.3 V (3.0 to 3.6 V)      4 + 4 72.9 mW in the pads in operation, 23.1 mW during the
IOVSS                                       BIST
=========== ========================= ===== ===================================================

The static drop on VDD and VSS, fed at the supply pads, is 0.35% (4.3 mV) in operation and 0.47%
(5.6 mV) during the BIST. The worst supply segment carries 44.6% of the allowed current (a Metal1
rail) during the BIST, and the worst pad strap 15.4 mA, 11.4% of the allowed current.

The main arcs of the derivative's Liberty models, from run R36 (equal to those of run R34), are given in the following table
at 10 pF, read as in section 5 (ns, from the clock pin's edge).

===================================== ==================== =============== ============== ==============
Arc                                   Clock edge           Slow            Typical        Fast
===================================== ==================== =============== ============== ==============
``host_clk`` out                      ``core_clk`` falling 7.91 to 8.28    4.68 to 5.10   3.07 to 3.44
``host_data`` out                     ``core_clk`` rising  7.11 to 9.08    4.21 to 5.57   2.82 to 3.76
other host outputs                    ``core_clk`` rising  7.25 to 7.63    4.27 to 4.72   2.85 to 3.26
``spi_miso`` out                      ``spi_sclk`` rising  11.99 to 12.31  7.29 to 7.68   4.96 to 5.22
``lane_data``, ``lane_k`` setup       ``lane_clk`` rising  1.28 at worst   0.73 at worst  0.41 at worst
``lane_data``, ``lane_k`` hold        ``lane_clk`` rising  0.02 at worst   0.05 at worst  0.05 at worst
``spi_mosi`` setup, hold              ``spi_sclk`` rising  2.46, -1.79     1.44, -1.03    0.86, -0.62
``spi_cs_n`` setup, hold              ``spi_sclk`` rising  3.90, -1.99     2.26, -1.10    1.32, -0.58
===================================== ==================== =============== ============== ==============

The lane ports have the same constraint arcs as those of the eight-channel chip, against
``lane_clk`` only. At the slow corner the rising ``host_clk`` edge that captures a word comes
22.43 ns after the rising ``core_clk`` edge that launches it (14.151 ns plus the rising arc of
8.28 ns), and the word settles 7.11 to 9.08 ns after the launching edge. The lane inputs keep 4.2 ns
of setup margin and 0.8 ns of hold margin, with the worst hold arc that of ``lane_k[0]``.

12 Release 1.4.1
================

Release 1.4.1 would make the error counters of both configurations stop at 0xFFFF (Goji-SFRX
Interface Specification, section 7.3) as a metal-only change on the spare cells of release 1.4
(Goji-SFRX Specification, section 3.8). It is not released. Its ECO was built on release 1.4's
layouts, which release 1.5 replaces, and its scripts run at commit 49c47e2 on those layouts.
Release 1.5 has no part of it, so its counters wrap, and its ID register reads as in release 1.4
(0x5F520108, or 0x5F52010A at ten channels).

13 Open Items
=============

The state of the committed views is given in the following table. They come from runs R35 (eight
channels) and R36 (ten), which lay both configurations out again after the mend of the pad straps
at the VDD pads; their figures are in the Goji-SFRX Specification, section 10, in the project's README
and in the run records. The figures of the sections above that name runs R26 and R25 are those of
release 1.3 and were not read again from the views committed in ``handoff`` and ``handoff/c10``.

=========================================== =====================================================
Item                                        State
=========================================== =====================================================
RTL, testbench and protocol models          every testbench run passes at both counts; the
                                            protocol models were not run again
Synthesis to GDS                            R35 and R36, every stage, spare cells, seal ring and
                                            fill
Timing in all modes and corners             met at both counts, with the host outputs at 45% to
                                            55% duty
Clock trees                                 within the limits on both extractions at both counts,
                                            with the margins of specification section 10
Electromigration, clock trunks, IR drop     own checks and sign-off's IR pass at both counts
DRC, LVS and antennas                       clean at both counts; the kit's main deck on
                                            windows around the pads and SRAMs (own check)
                                            finds nothing, its maximal deck has no verdict yet
DRC inside the kit's cells                  open: sign-off reads the pads and SRAMs as black
                                            boxes, a limit of the command; own checks stand in
BIST and scan simulation on the netlist     sign-off's gate simulation and the own scan shift
                                            pass at both counts
Hand-off views                              built by ``make handoff``, the committed views equal
                                            R35's and R36's, the LEF checks pass
Spare cells                                 648 at eight channels and 774 at ten, all free
Routing top layer                           open: sign-off counts the bond pads on TopMetal2, a
                                            fault of the command; the own check stands in
Scan chain ends                             open for chains 5, 6 and 7: the ``host_clk`` divider
                                            and the ``lane_clk`` and ``spi_sclk`` flops stand far
                                            from their pads
Sign-off verdict                            neither configuration is signed off, see the
                                            project's README
=========================================== =====================================================
