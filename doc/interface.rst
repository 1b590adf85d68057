.. ============================================================================
.. interface.rst : Goji-SFRX ports, registers and rules
.. ============================================================================

==================================
Goji-SFRX Interface Specification
==================================

1 Overview
==========

Goji-SFRX receives one SpaceFibre lane from a SerDes as 16 data bits and two K flags per
``lane_clk`` cycle. It checks the frames and control words of the far end, stores data frames per
virtual channel, and delivers data, broadcasts and link requests to a payload FPGA over a 32-bit
host bus with a forwarded clock. An SPI slave gives access to the registers and starts the memory
BIST. ``CHANNELS`` is the number of virtual channels, 8 in this design and 10 in its ten-channel
derivative (section 7.4). The RTL accepts 6 to 10. E is the receiver's expected sequence number.

Everything here is seen at the pins. Internal timing is given only where it bounds what the pins
show.

2 Pins
======

2.1 Signal pins
---------------

The signal pins are listed in the following table. Inputs use ``sg13g2_IOPadIn``, the host outputs
``sg13g2_IOPadOut16mA`` and ``spi_miso`` ``sg13g2_IOPadOut4mA``. The I/O supply is 3.3 V. The pad
column gives the edge, for a host pad the half of the edge, and the pad's center in um along the
edge from the die's south or west edge, as the floorplan places it on the 3,006 um die (Goji-SFRX
Specification, section 3.2). The halves meet at 1,503 um. The bits of a bus stand in order at the
edge's pitch, the lowest bit at the first figure.

.. list-table::
   :header-rows: 1
   :widths: 20 6 24 50

   * - Pin
     - Dir
     - Pad
     - Function
   * - ``lane_clk``
     - in
     - west, y 1,391
     - SerDes recovered clock, 100 MHz, asynchronous to ``core_clk``
   * - ``lane_data[15:0]``
     - in
     - west, y 473 to 1,187 (bits 7:0) and 1,799 to 2,513 (bits 15:8)
     - two characters per ``lane_clk`` cycle. Bits 7:0 are scan inputs 7:0 when ``test_mode`` is 1.
   * - ``lane_k[1:0]``
     - in
     - west, y 1,595 and 1,697
     - K flags of the two characters
   * - ``core_clk``
     - in
     - south, x 957
     - core clock, 106 MHz (9.434 ns)
   * - ``rst_n``
     - in
     - south, x 1,251
     - chip reset, active low, asynchronous
   * - ``host_clk``
     - out
     - east, south half, y 1,494
     - forwarded host clock, ``core_clk`` divided by two (53 MHz, 50% duty). While ``test_mode``
       is 1 it follows the divider through the lockup latch of scan chain 5, so it changes on
       the rising edge of ``core_clk``, half a period later.
   * - ``host_data[4:0]``
     - out
     - south, east half, x 1,545 to 1,937
     - host word, bits 4:0. They carry scan outputs 4:0 when ``test_mode`` is 1.
   * - ``host_data[9:5]``
     - out
     - south, east half, x 2,231 to 2,623
     - host word, bits 9:5. Bits 7:5 carry scan outputs 7:5 when ``test_mode`` is 1.
   * - ``host_data[15:10]``
     - out
     - east, south half, y 363 to 798
     - host word, bits 15:10
   * - ``host_data[20:16]``
     - out
     - east, south half, y 1,059 to 1,407
     - host word, bits 20:16
   * - ``host_data[25:21]``
     - out
     - east, north half, y 1,581 to 1,929
     - host word, bits 25:21
   * - ``host_data[30:26]``
     - out
     - east, north half, y 2,277 to 2,625
     - host word, bits 30:26
   * - ``host_data[31]``
     - out
     - north, east half, x 1,550
     - host word, bit 31
   * - ``host_chan[3:0]``
     - out
     - north, east half, x 1,657 to 1,978
     - channel of a data word, 15 for a broadcast word
   * - ``host_eop``
     - out
     - north, east half, x 2,085
     - last word of a packet
   * - ``host_side``
     - out
     - north, east half, x 2,192
     - 1 for a sideband word
   * - ``host_valid``
     - out
     - north, east half, x 2,299
     - a word is transferred at the next rising ``host_clk`` edge
   * - ``host_stop``
     - in
     - east, north half, y 2,016
     - host asks the chip to stop sending, asynchronous
   * - ``spi_sclk``
     - in
     - south, x 663
     - SPI clock, at most 20 MHz, low when idle
   * - ``spi_cs_n``
     - in
     - south, x 565
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - south, x 467
     - SPI data in
   * - ``spi_miso``
     - out
     - south, x 369
     - SPI data out, always driven
   * - ``scan_en``
     - in
     - south, x 1,349
     - scan shift enable, 0 in normal operation
   * - ``test_mode``
     - in
     - south, x 1,447
     - scan test mode, 0 in normal operation

2.2 Other pads
--------------

The supply and monitor pads are listed in the following table.

=============== ===== ======================== ==================================================
Pad             Count Cell                     Placement
=============== ===== ======================== ==================================================
VDD             5     ``sg13g2_IOPadVdd``      two on south, one on each other edge
VSS             5     ``sg13g2_IOPadVss``      next to each VDD pad
IOVDD           4     ``sg13g2_IOPadIOVdd``    one on each edge
IOVSS           4     ``sg13g2_IOPadIOVss``    one on each edge
monitor         2     ``sg13g2_IOPadAnalog``   north, beside the keep-out, not connected
=============== ===== ======================== ==================================================

With 68 signal pins this makes 88 pads.

2.3 Pin timing
--------------

The pin timing is listed in the following table. Every figure is taken at the pins.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Pins
     - Reference
     - Requirement
   * - ``lane_data``, ``lane_k``
     - rising ``lane_clk``
     - change between 0.8 ns and 4.5 ns after the edge, stable otherwise
   * - ``host_data``, ``host_chan``, ``host_eop``, ``host_side``, ``host_valid``
     - rising ``host_clk``
     - valid 8.5 ns before the edge and held 2 ns after it, with 10 pF on every output
       and on ``host_clk``
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk``
     - change between 0 and 20 ns after the edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     - changes after the edge that launches it and is valid 20 ns before the next
       rising edge
   * - ``host_stop``, ``rst_n``
     - none
     - asynchronous
   * - ``scan_en``, ``test_mode``
     - none
     - static in normal operation and BIST, scan shift at 20 MHz

3 Lane Interface
================

3.1 Samples and words
---------------------

Every rising ``lane_clk`` edge samples two characters. Byte L is ``lane_data[7:0]`` with flag
``lane_k[0]``, and byte H is ``lane_data[15:8]`` with flag ``lane_k[1]``. A word is two consecutive
samples. The first gives byte 0 (L) and byte 1 (H), the second byte 2 and byte 3. The word value is
W[31:0] = {byte 3, byte 2, byte 1, byte 0}, and its flags are K[3:0] = {k3, k2, k1, k0}.

3.2 Alignment
-------------

The comma is the byte 0xBC with its K flag set. A sample whose byte L is the comma starts a word.
After a lane reset the samples are dropped until the first comma in byte L. From then on the samples
are paired in turn. A comma in byte L of a sample that would be the second half of a word re-aligns
the lane. The held first half is dropped without a count, and the comma sample starts a new word.
``STATUS.LANE_ALIGNED`` is 1 from the first comma until the next lane reset.

3.3 Word kinds
--------------

A word with K = 0000 is a data word. A word with K = 0001 and one of the byte 0 codes of the
following table is that control word. Any other word is an invalid word.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 16 16 16

   * - Byte 0
     - Name
     - Byte 1
     - Byte 2
     - Byte 3
     - Sequenced
   * - 0xBC
     - IDLE
     - any
     - any
     - any
     - no
   * - 0x5C
     - SDF, start of data frame
     - channel
     - bit 0 EOP, bits 7:1 zero
     - zero
     - by its EOF
   * - 0xFB
     - SBF, start of broadcast frame
     - broadcast type
     - zero
     - zero
     - by its EOF
   * - 0xFD
     - EOF, end of frame
     - sequence number
     - CRC-16 bits 7:0
     - CRC-16 bits 15:8
     - yes, the frame
   * - 0xF7
     - FCT, far end grants the local transmitter one slot
     - channel
     - sequence number
     - CRC-8
     - yes
   * - 0x7C
     - ACK of the local transmitter's items
     - sequence number
     - zero
     - CRC-8
     - no
   * - 0x9C
     - NACK of the local transmitter's items
     - sequence number
     - zero
     - CRC-8
     - no

The fields shown as zero are sent as zero and are not checked by the receiver. They are covered by
the CRC. EOP set in an SDF means that the frame ends a packet.

3.4 Frames
----------

A data frame is an SDF, 0 to 64 data words and an EOF. A broadcast frame is an SBF, exactly two data
words and an EOF. IDLE words may come anywhere, inside frames as well, and are ignored. The channel
of a data frame is byte 1 of its SDF, and it is in range when it is below ``CHANNELS``. The sequence
number of a frame is byte 1 of its EOF.

3.5 CRCs
--------

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021) with initial value 0xFFFF, no
reflection and no final XOR. Every word of the frame from the SDF or SBF to the EOF, IDLE words
excepted, is fed as the 32-bit number W, bit 31 first. Byte 0 of the SDF, SBF and EOF is replaced by
0x00, and bytes 2 and 3 of the EOF are replaced by 0x00. Data words are fed unchanged. The CRC is
good when the register after the EOF equals {byte 3, byte 2} of the EOF. Fed as bytes (byte 3
first), this is the common CRC-16/CCITT-FALSE.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07) with initial value 0xFF, no reflection and no
final XOR. It is fed with byte 1 and then byte 2, bit 7 first, and is good when it equals byte 3. It
covers FCT, ACK and NACK words.

The example words in the following table are given as W and K, with the two samples that carry them.

================================== ============ ==== =============== ===============
Word                               W            K    First sample    Second sample
================================== ============ ==== =============== ===============
SDF, channel 2, EOP                0x0001025C   0001 0x025C, k 01    0x0001, k 00
data                               0x01234567   0000 0x4567, k 00    0x0123, k 00
data                               0x89ABCDEF   0000 0xCDEF, k 00    0x89AB, k 00
EOF, sequence 5, CRC-16 0x61FE     0x61FE05FD   0001 0x05FD, k 01    0x61FE, k 00
SDF, channel 0, no EOP             0x0000005C   0001 0x005C, k 01    0x0000, k 00
EOF of that empty frame, seq 0     0x313E00FD   0001 0x00FD, k 01    0x313E, k 00
SBF, type 0x11                     0x000011FB   0001 0x11FB, k 01    0x0000, k 00
data                               0xDEADBEEF   0000 0xBEEF, k 00    0xDEAD, k 00
data                               0x00000001   0000 0x0001, k 00    0x0000, k 00
EOF, sequence 6, CRC-16 0x2084     0x208406FD   0001 0x06FD, k 01    0x2084, k 00
FCT, channel 3, sequence 6         0xFA0603F7   0001 0x03F7, k 01    0xFA06, k 00
ACK, sequence 5                    0x9600057C   0001 0x057C, k 01    0x9600, k 00
NACK, sequence 5                   0x9600059C   0001 0x059C, k 01    0x9600, k 00
================================== ============ ==== =============== ===============

4 Receive Rules
===============

4.1 Sequenced items
-------------------

The far end numbers its data frames, broadcast frames and FCTs consecutively, modulo 256. E is 0
after ``rst_n``, and neither the lane reset nor the BIST changes it. Every sequenced item gets
exactly one verdict, at its EOF for a frame, on the word for an FCT, or when an unexpected word ends
a frame. A frame aborted by a lane reset gets none. Each item is judged with E as every earlier item
left it, however closely the items follow each other on the lane.

4.2 Verdicts
------------

The verdict rules are applied in the order of the following table, and the first that matches
decides. "Good" means a good CRC, no invalid word in the frame and no unexpected word ending it. The
counters that each outcome increments are given in section 7.3.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - Rule
     - Item
     - Action
     - Request
   * - 1
     - bad: CRC-16 or CRC-8 fails, the frame held an invalid word, or an unexpected word ended it
     - discard
     - NACK(E) unless a NACK is outstanding
   * - 2a
     - good, sequence = E, data frame refused for space and not for channel or length: one of its
       data words found the channel buffer full, or the boundary queue was full at its commit
     - discard
     - NACK(E) unless a NACK is outstanding
   * - 2b
     - good, sequence = E, and refused for channel or length: a data frame for a channel at or above
       ``CHANNELS`` or disabled at its SDF, at one of its data words or at its EOF, a data frame with
       a 65th data word, a broadcast frame with other than two data words, or an FCT for a channel
       at or above ``CHANNELS``
     - discard, E := E + 1, return the token of a data frame for an in-range channel, clear the
       NACK-outstanding flag
     - ACK(sequence)
   * - 2c
     - good, sequence = E, broadcast frame while the broadcast buffer holds 4 frames
     - discard, E := E + 1, clear the NACK-outstanding flag
     - ACK(sequence)
   * - 2d
     - good, sequence = E, otherwise
     - accept, E := E + 1, clear the NACK-outstanding flag
     - ACK(sequence)
   * - 3
     - good, (E - sequence) mod 256 in 1 to 128
     - discard (duplicate)
     - ACK(E - 1)
   * - 4
     - good, otherwise (a gap)
     - discard
     - NACK(E) unless a NACK is outstanding

The sequence number of a bad item is never used. Channel and length are checked ahead of space at
each data word. A frame refused for space is still checked for channel and length at its later data
words and for ``CHAN_ENABLE`` at its EOF, so a frame refused for both reasons gets rule 2b, whose
outcome a replay can't change. With a far end that obeys the credits, a frame in sequence never finds
its buffer or boundary queue full, and rule 2a serves only a far end that breaks the credit rules.

Accepting a data frame commits it and pushes one boundary entry with its EOP flag. Accepting a
broadcast frame pushes it into the broadcast buffer. Accepting an FCT forwards it as a FAR_FCT
sideband word. A discarded data frame rewinds its channel's write pointer to the commit pointer.

The NACK-outstanding flag is set when a NACK is requested. Every advance of E clears it, under rules
2b, 2c and 2d alike, and so does ``rst_n``. While it is set no further NACK is requested, so that the
items in flight after an error do not each draw a NACK. ``STATUS.NACK_OUTSTANDING`` shows the flag.
The far end replays from the NACKed number or after its own time-out (section 5.4). Section 4.7
bounds the items that it may leave unacknowledged.

4.3 Unexpected and invalid words
--------------------------------

The handling of each word kind inside and outside a frame is given in the following table.

====================== ================================ =============================================
Word                   Outside a frame                  Inside a frame
====================== ================================ =============================================
data                   discarded, counted               word of the frame
EOF                    discarded, counted               ends the frame, which gets its verdict
SDF, SBF               starts a frame                   ends the open frame as bad (rule 1), then
                                                        starts a new frame
FCT                    processed as an item             ends the open frame as bad, then is processed
ACK, NACK              processed (section 4.6)          ends the open frame as bad, then is processed
IDLE                   ignored                          ignored
invalid word           discarded, counted               marks the frame bad, verdict at its end
====================== ================================ =============================================

A frame with more than 64 data words is refused word by word from the 65th and gets its verdict at
its EOF.

4.4 Channel buffers
-------------------

Each channel has a 1024-word buffer with 11-bit write (W), commit (C) and read (R) pointers, each 10
address bits and a wrap bit. A data word of an open frame is written at W, and W advances, only if
all of the following hold when the word arrives:

* the frame has not been refused,
* W - R is below 1024,
* the frame holds fewer than 64 words,
* the channel is below ``CHANNELS`` and its ``CHAN_ENABLE`` bit is 1 (checked at the SDF and at
  every data word, and once more at the EOF for the verdict).

Otherwise the frame is marked refused, for space or for channel or length, and its later words are
not written. A commit sets C := W and pushes {W, EOP} into the channel's 16-entry boundary queue.
The drain reads only committed words. ``CHAN_STATUS`` shows the occupancy C - R.

A data frame with no data words is committed like any other and pushes a boundary entry. The drain
pops that entry without a host word. If its EOP flag is set, no host word carries ``host_eop`` for
it, so an empty end of packet is dropped.

4.5 Receive credits
-------------------

Each channel counts its outstanding tokens (0 to 16), granted to the far end and not yet returned.
An FCT_REQ sideband word is requested for a channel while the channel is enabled, no BIST is running
and its outstanding count is below its ``CREDIT_LIMIT``. The request is withdrawn if this stops
holding before its word is launched.

The request becomes pending at most the number of ``core_clk`` cycles in the following table after
its condition starts to hold. From then on it takes part in the order of section 5.4 at every later
edge at which the host outputs change (section 5.1).

================================== ============================================== ==========
Condition                          Counted from                                   Cycles
================================== ============================================== ==========
``rst_n`` released                 the rising edge of ``rst_n``                   4
a grant transferred                the ``core_clk`` edge that launched the        2
                                   channel's FCT_REQ word
a token returned                   the end of the cycle in which the count falls  1
a limit raised or channel enabled  SPI edge 48 of the write                       7
the BIST ended                     the end of the cycle that clears BIST_BUSY     1
================================== ============================================== ==========

The count changes in each core cycle by the sum of its events: +1 for an FCT_REQ word of the channel
transferred on the host bus, -1 when the drain reads the last word of a frame of the channel or pops
an empty frame, and -1 when rule 2b returns a token. All three can fall in one cycle. A far end that
breaks the credit rules can return more tokens than it was granted, and the count then stops at 0.

After ``rst_n`` every count is 0, so the chip requests ``CREDIT_LIMIT`` tokens (16 by default) for
every enabled channel, 128 FCT_REQ words in all. Lowering a limit below the outstanding count
requests nothing until the count falls below the new limit. Disabling a channel stops its requests
and keeps its count. The BIST does not touch the counts.

4.6 Far-end control words and forwards
--------------------------------------

An accepted FCT for channel n increments ``FAR_CREDITS[n]`` and is forwarded as a FAR_FCT word. An
FCT for an in-range channel is accepted whether that channel is enabled or not. An ACK or NACK of
the far end with a good CRC-8 is forwarded as FAR_ACK or FAR_NACK with its sequence number. With a
bad CRC-8 it is discarded and counted, and no NACK is requested.

The forwards wait in an 8-entry queue and leave in arrival order. A forward that finds the queue
full is dropped. ``FAR_CREDITS`` still counts an accepted FCT whose forward was dropped, so the host
can detect the loss.

The broadcast buffer holds 4 frames. An entry is freed when the drain takes its three words.

4.7 Unacknowledged items
------------------------

The far end must never have more than 128 sequence numbers sent and not yet acknowledged, with data
frames, broadcast frames and FCTs counted together, at any channel count. An item counts from its
first transmission until an ACK or NACK of the local transmitter covers it. Within this bound every
replayed item that was accepted lies 1 to 128 numbers behind E, so it is a duplicate under rule 3
and draws ACK(E - 1).

The receive credits do not keep the far end within the bound. Broadcasts and FCTs take sequence
numbers without a token at any channel count, and at ten channels the tokens alone allow 160 data
frames outstanding. The acknowledgements reach the far end only through the host bus and the local
transmitter, so while ``host_stop`` holds the ACK_REQ words back the far end must stop sending at
128 items, whatever tokens it still holds.

A far end that breaks the bound gets the rules of section 4.2 unchanged. An accepted item replayed
129 or more numbers behind E falls outside the duplicate window and is taken as a gap under rule 4.
It is discarded, counted in SEQ_ERRORS and draws NACK(E), unless a NACK is outstanding, where
ACK(E - 1) would belong. The following table compares a far end at the bound with one a single item
beyond it. In both, ``host_stop`` holds every request back while the far end sends items numbered
from S, all accepted, and then replays them all from S after its time-out. The counter columns give
the counts added by the replay.

================= ============ ====================================== ========== ==========
Items sent        E after them Requests after ``host_stop`` falls     DUPLICATES SEQ_ERRORS
================= ============ ====================================== ========== ==========
S to S + 127      S + 128      ACK_REQ(S + 127)                       128        0
S to S + 128      S + 129      ACK_REQ(S + 128), NACK_REQ(S + 129)    128        1
================= ============ ====================================== ========== ==========

In the second case ``STATUS.NACK_OUTSTANDING`` stays 1 until E advances. An ACK covers at most the
128 numbers up to the one it names, so ACK(S + 128) covers S + 1 to S + 128, no request of the
receiver releases S, and what the far end does with it is outside this specification.

5 Host Interface
================

5.1 Transfers
-------------

``host_clk`` is ``core_clk`` divided by two, 53 MHz with 50% duty. Every rising ``host_clk`` edge at
which ``host_valid`` is 1 transfers one word, made of ``host_data``, ``host_chan``, ``host_eop`` and
``host_side``, whatever the state of ``host_stop``. All host outputs change only at the ``core_clk``
rising edge that comes 0.5 core period after a rising ``host_clk`` edge, which is 1.5 core periods
before the next rising ``host_clk`` edge. While ``host_valid`` is 0 the other host outputs carry no
meaning. While the core is in reset ``host_clk`` stays low and ``host_valid`` is 0, and ``host_clk``
starts within 8 ``core_clk`` cycles after ``rst_n`` rises.

5.2 Word kinds
--------------

The host word kinds are listed in the following table.

=========== =================== ========================================================================
host_side   host_chan           Word
=========== =================== ========================================================================
0           0 to CHANNELS - 1   data word of that channel. ``host_eop`` marks the last word of a frame
                                whose SDF had EOP set.
0           15                  broadcast word. A broadcast is three words: {24'h0, type}, then the two
                                data words in order. ``host_eop`` marks the third.
1           see section 5.3     sideband word
=========== =================== ========================================================================

The words of a frame leave in arrival order, and the frames of one channel in the order of their
commits. Broadcasts leave in the order of their acceptance.

5.3 Sideband words
------------------

A sideband word carries its type in ``host_data[31:28]`` and, where the type has one, the sequence
number in ``host_data[7:0]``. Its other data bits are 0. ``host_chan`` carries the channel where the
type has one and 0 otherwise, and ``host_eop`` is 0. The types are listed in the following table.

==== ============ ========= =====================================================================
Type Name         Field     Meaning
==== ============ ========= =====================================================================
1    ACK_REQ      sequence  the local transmitter must send ACK(sequence)
2    NACK_REQ     sequence  the local transmitter must send NACK(sequence)
3    FCT_REQ      channel   the local transmitter must send one FCT for the channel, which grants
                            the far end one slot
4    FAR_FCT      channel   the far end granted the local transmitter one slot on the channel
5    FAR_ACK      sequence  the far end acknowledged the local transmitter's item
6    FAR_NACK     sequence  the far end asked the local transmitter to replay from the number
==== ============ ========= =====================================================================

5.4 Order on the bus
--------------------

For every host cycle the chip launches the first word available in the following order:

1. a pending sideband word, taken in the order ACK_REQ, NACK_REQ, forwards (in arrival order),
   FCT_REQ (channels in round robin, section 5.6),
2. the next word of the data frame or broadcast in progress,
3. at a frame boundary, a waiting broadcast,
4. at a frame boundary, the first word of the frame chosen by the drain scheduler (section 5.6).

A request is pending from the moment it is made until its word is launched, and a word already
launched is transferred. At most one ACK_REQ and one NACK_REQ are pending. A pending ACK_REQ always
names E - 1 and is replaced by a newer one, because ACKs are cumulative. A pending NACK_REQ always
names E. When E advances, a NACK_REQ that has not been launched is withdrawn, because the far end
would otherwise receive a NACK for an item that it has already released. No second NACK_REQ is made
while one is pending, because the NACK-outstanding flag stays set until E advances.

The chip never repeats an ACK_REQ or NACK_REQ. An ACK or NACK lost on its way to the far end is
recovered by the far end's own time-out, after which it resends its oldest unacknowledged item. An
item that was already accepted is then a duplicate and draws ACK(E - 1) by rule 3. A far end without
a time-out can wait for ever.

Data frames and broadcasts are drained whole, and only sideband words may come between their first
and last words.

The drain reads ahead into an 8-word output FIFO, and a slot's token returns when its frame's last
word is read. An FCT_REQ may therefore come before the last data words of the frame that freed its
slot.

5.5 host_stop
-------------

``host_stop`` is asynchronous and passes two ``core_clk`` synchronizer stages. It holds back data,
broadcast and sideband words alike. Its effect is bounded as in the following table. Whatever the
phase at which ``host_stop`` changes, no word is lost or repeated. A reset leaves the bus stopped
until ``host_stop`` has passed the synchronizer low, so with ``host_stop`` held at 1 through the
release of ``rst_n`` no word is transferred.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Quantity
     - Bound
   * - Words transferred after the first rising ``host_clk`` edge with ``host_stop`` 1, while
       ``host_stop`` stays 1
     - at most 3
   * - Host cycles from the first rising ``host_clk`` edge with ``host_stop`` 0 to the next
       transfer, when a word is waiting
     - at most 4

A ``host_stop`` pulse shorter than two ``core_clk`` periods may or may not stop the bus.

5.6 Drain scheduler
-------------------

At each frame boundary the drain scheduler chooses among the ready channels, which are those with a
committed frame, by the first rule that applies:

1. If ``CONTROL.SLOT_ENABLE`` is 1 and the current ``SLOT_TABLE`` entry is valid and names a ready
   channel, that channel.
2. Otherwise, the ready channels whose words read from the channel buffer in the current window are
   below their ``RESERVE``, in round robin.
3. Otherwise, the ready channels of the highest ``PRIORITY``, in round robin.

Round robin takes the first ready channel by number after the last channel served, whichever rule
served it, and the FCT_REQ words of section 5.4 take the first requesting channel after the last
one served in the same way. After ``rst_n`` both round robins start at channel 0.

The slot index starts at 0 after ``rst_n`` and advances every ``SLOT_LENGTH`` host cycles, modulo
64. The window restarts every ``WINDOW_LENGTH`` host cycles and clears every channel's count of
words read. Both counters run whether or not slots are enabled, and a new length applies from the
next count. A length written below the count already reached ends the current slot or window at
the next host cycle. A slot entry naming a channel at or above ``CHANNELS`` never matches.

Because of the read-ahead, the choice is made when at most 8 data or broadcast words remain to be
launched ahead of the chosen frame's first word, and sideband words and ``host_stop`` can put it
any time earlier. A check of the scheduling rules must allow for this near slot and window
boundaries. The drain sustains one word per host cycle across frame and channel changes.

5.7 Retry latency
-----------------

The retry latency runs from the ``lane_clk`` edge that samples the second half of an EOF word to the
rising ``host_clk`` edge that transfers its ACK_REQ or NACK_REQ, with no other sideband word pending
and ``host_stop`` low. It is at most 20 ``core_clk`` cycles.

6 SPI
=====

6.1 Frame format
----------------

The SPI slave works in mode 0 on rising ``spi_sclk`` edges only. It samples ``spi_mosi`` on the
rising edge, and it launches ``spi_miso`` on the rising edge for the master to sample on the next
rising edge. A frame starts when ``spi_cs_n`` falls, and its rising edges are numbered from 1 as in
the following table. All fields are sent MSB first.

=============== ========================================== ============================================
Rising edges    spi_mosi                                   spi_miso
=============== ========================================== ============================================
1               1 for a write, 0 for a read                0
2 to 4          zero (ignored)                             0
5 to 16         word address bits 11 to 0                  0
17 to 48        write: data bits 31 to 0                   0
17 to 24        read: turnaround, ignored                  0, then bit 31 is launched after edge 24
25 to 56        read: ignored                              data bits 31 to 0, sampled by the master at
                                                           edges 25 to 56
=============== ========================================== ============================================

The write takes place after edge 48 and reaches the register within 6 ``core_clk`` cycles. A write
frame cut short before edge 48 writes nothing, and edges after 48 are ignored. A read samples the
register between edges 16 and 24 and has no side effects. ``spi_miso`` is 0 outside the data bits,
and the whole data is 0 if the core has not answered by edge 24, which happens only while the core
is in reset. In bytes, a write is 6 bytes and a read 7, with the data in the last 4.

6.2 Timing
----------

The SPI timing requirements are listed in the following table.

====================================================== ============ =============
Parameter                                              Min          Max
====================================================== ============ =============
``spi_sclk`` period                                    50 ns
``spi_cs_n`` falling to the first rising ``spi_sclk``  30 ns
``spi_cs_n`` rising after the last edge                0 ns
``spi_cs_n`` high between frames                       100 ns
``spi_cs_n`` falling after ``rst_n`` rises             200 ns
====================================================== ============ =============

6.3 Handshake
-------------

``spi_cs_n`` high resets the SPI bit counter and shift register asynchronously. Each access crosses
into the core by a request toggle with two-stage synchronizers and returns by an answer toggle.
``rst_n`` clears the SPI side of the handshake (request toggle and holding register) asynchronously.
While the core is in reset, writes are ignored and reads return 0.

7 Registers
===========

7.1 Register map
----------------

The registers are 32 bits wide at 12-bit word addresses and are listed in the following table.
Unmapped addresses read 0 and ignore writes. Bits not listed read 0 and ignore writes. Writes to
read-only registers are ignored, and a write of any value to a counter clears it. The index n runs
from 0 to ``CHANNELS`` - 1, and addresses for higher n are unmapped. The reset values of ID and
CHAN_ENABLE are given for 8 channels, and section 7.4 gives them for 10.

=============== ================== ======= ============ ===============================================
Address         Name               Access  Reset        Fields
=============== ================== ======= ============ ===============================================
0x000           ID                 RO      0x5F520108   [31:16] 0x5F52, [15:8] version 0x01,
                                                        [7:0] ``CHANNELS``
0x001           CONTROL            RW      0x00000000   section 7.2
0x002           STATUS             RO      0x00000000   section 7.2
0x003           CHAN_ENABLE        RW      0x000000FF   [CHANNELS-1:0] receive enable per channel
0x004           SLOT_LENGTH        RW      0x00000040   [15:0] host cycles per time slot, 0 acts as 1
0x005           WINDOW_LENGTH      RW      0x00000400   [15:0] host cycles per reserved-bandwidth
                                                        window, 0 acts as 1
0x008           CRC16_ERRORS       counter 0            [15:0]
0x009           CRC8_ERRORS        counter 0            [15:0]
0x00A           SEQ_ERRORS         counter 0            [15:0]
0x00B           DUPLICATES         counter 0            [15:0]
0x00C           REFUSED            counter 0            [15:0]
0x00D           PROTOCOL_ERRORS    counter 0            [15:0]
0x00E           BCAST_DROPPED      counter 0            [15:0]
0x00F           BCAST_GOOD         counter 0            [15:0]
0x010 + n       CREDIT_LIMIT[n]    RW      0x00000010   [4:0] slots granted at most, 1 to 16. A write
                                                        whose 32-bit value is outside 1 to 16 is
                                                        ignored.
0x020 + n       CHAN_SCHED[n]      RW      0x00000000   [1:0] PRIORITY (3 highest), [25:16] RESERVE
                                                        in words per window
0x030 + n       CHAN_STATUS[n]     RO      0x00000000   [10:0] occupancy C - R, [20:16] boundary
                                                        entries, [28:24] outstanding tokens
0x040 + n       FRAMES_GOOD[n]     counter 0            [15:0]
0x050 + n       FRAMES_BAD[n]      counter 0            [15:0]
0x060 + n       FAR_CREDITS[n]     counter 0            [15:0]
0x080 + i       SLOT_TABLE[i]      RW      0x00000000   [3:0] channel, [4] VALID, for i = 0 to 63
=============== ================== ======= ============ ===============================================

The SPI header bits 14 to 12 are ignored, so only bits 11 to 0 select the register.

7.2 CONTROL and STATUS
----------------------

The fields of CONTROL and STATUS are listed in the following table.

=============== ====== ================== =====================================================================
Register        Bits   Name               Function
=============== ====== ================== =====================================================================
CONTROL         0      LANE_RESET         1 holds the lane domain in reset (section 9)
CONTROL         1      BIST_START         writing 1 starts the BIST (section 8), reads 0
CONTROL         2      SLOT_ENABLE        1 enables the time-slot rule of the drain scheduler
CONTROL         3      BIST_CHECK         1 makes the march expect inverted data, so every SRAM must fail.
                                          This tests the comparators.
STATUS          0      BIST_BUSY          the BIST is running
STATUS          1      BIST_DONE          the last accepted BIST has finished
STATUS          2      BIST_REFUSED       the last BIST start was refused
STATUS          3      LANE_ALIGNED       the lane capture is aligned
STATUS          4      NACK_OUTSTANDING   a NACK has been requested and no item has advanced E since
STATUS          15:8   E                  expected sequence number
STATUS          16 + n BIST_FAIL[n]       the SRAM of channel n failed the last BIST
=============== ====== ================== =====================================================================

While BIST_BUSY is 1, a CONTROL write ignores its LANE_RESET and BIST_START bits, so LANE_RESET
keeps its value, and applies SLOT_ENABLE and BIST_CHECK.

7.3 Counters
------------

The counters are 16 bits wide, and each counts at most one event per core cycle. A write of any
value clears a counter, and an event in the same cycle as the clear is counted after it, so the
counter then reads 1, also when it stood at 0xFFFF. What a counter does at 0xFFFF depends on the
release and on its kind, as the following table gives. Release 1.4.1, which is not released, makes
the error counters stop at 0xFFFF, so that a lane that fails hard between two readings never reads
as a few errors or none (Goji-SFRX Design Review, finding H16). The traffic counters keep
wrapping, so that the difference of two readings stays the traffic between them.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Counters
     - Releases 1.0 to 1.5
     - Release 1.4.1 (not released)
   * - CRC16_ERRORS, CRC8_ERRORS, SEQ_ERRORS, DUPLICATES, REFUSED, PROTOCOL_ERRORS, BCAST_DROPPED,
       FRAMES_BAD[n]
     - wrap to 0
     - stay at 0xFFFF
   * - BCAST_GOOD, FRAMES_GOOD[n], FAR_CREDITS[n]
     - wrap to 0
     - wrap to 0

The events are listed in the following table, with the rules of section 4.2.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Counts
   * - CRC16_ERRORS
     - frames under rule 1 for a bad CRC-16, with no invalid word and not ended by an unexpected word
   * - CRC8_ERRORS
     - FCTs under rule 1 for a bad CRC-8, and far-end ACK and NACK words with a bad CRC-8
   * - SEQ_ERRORS
     - items under rule 4
   * - DUPLICATES
     - items under rule 3
   * - REFUSED
     - items under rule 2b
   * - PROTOCOL_ERRORS
     - frames under rule 1 that held an invalid word or were ended by an unexpected word, and every
       data word, EOF and invalid word outside a frame
   * - BCAST_DROPPED
     - broadcast frames under rule 2c
   * - BCAST_GOOD
     - broadcast frames accepted under rule 2d
   * - FRAMES_GOOD[n]
     - data frames of channel n accepted under rule 2d
   * - FRAMES_BAD[n]
     - data frames whose SDF named channel n, discarded under any of rules 1, 2a, 2b, 3 and 4
   * - FAR_CREDITS[n]
     - FCTs for channel n accepted under rule 2d

A frame aborted by a lane reset is not counted.

7.4 Ten channels
----------------

The ten-channel derivative (``CHANNELS`` = 10) keeps every address, field and rule of this
section. The values that follow from the channel count are listed in the following table, beside
those of the eight-channel chip.

=================== ================================ ================================ ================================
Item                Where                            8 channels                       10 channels
=================== ================================ ================================ ================================
ID                  0x000, [7:0]                     0x5F520108                       0x5F52010A
CHAN_ENABLE         0x003, reset value               0x000000FF, bits 7 to 0          0x000003FF, bits 9 to 0
STATUS              BIST_FAIL[n], bit 16 + n         bits 23 to 16                    bits 25 to 16
CREDIT_LIMIT[n]     0x010 + n                        0x010 to 0x017                   0x010 to 0x019
CHAN_SCHED[n]       0x020 + n                        0x020 to 0x027                   0x020 to 0x029
CHAN_STATUS[n]      0x030 + n                        0x030 to 0x037                   0x030 to 0x039
FRAMES_GOOD[n]      0x040 + n                        0x040 to 0x047                   0x040 to 0x049
FRAMES_BAD[n]       0x050 + n                        0x050 to 0x057                   0x050 to 0x059
FAR_CREDITS[n]      0x060 + n                        0x060 to 0x067                   0x060 to 0x069
Unmapped n          0x010 to 0x06F                   n = 8 to 15                      n = 10 to 15
SLOT_TABLE[i]       [3:0], a channel that matches    0 to 7                           0 to 9
=================== ================================ ================================ ================================

On the host bus, ``host_chan`` codes 8 and 9 are data words of channels 8 and 9 (section 5.2), and
code 15 stays the broadcast code. The sideband words that name a channel, FCT_REQ and FAR_FCT, carry
codes 0 to 9 in ``host_chan``. An SDF or FCT for channel 8 or 9 is in range, and one for channel 10
or above falls under rule 2b. After ``rst_n`` the chip requests 16 tokens for each of the ten
channels, 160 FCT_REQ words in all. These tokens exceed the bound on unacknowledged items of
section 4.7, which the far end must keep by itself. The memory BIST runs on the ten SRAMs in parallel and takes the
same time as at eight.

8 Memory BIST
=============

8.1 Start
---------

While no BIST runs, a write of 1 to ``CONTROL.BIST_START`` clears BIST_DONE and BIST_REFUSED and
is accepted only if, at that time, all of the following hold:

* ``CONTROL.LANE_RESET`` is 1, set by an earlier write or by the same one,
* the drain is idle, with no data or broadcast word in the output FIFO or output register and no
  SRAM read in flight,
* every channel is empty, with W = C = R and an empty boundary queue,
* no frame is open in the receive pipeline.

Otherwise BIST_REFUSED is set and nothing else changes. Pending sideband words and ``host_stop`` do
not prevent a start, but an accepted broadcast does until its last word has been launched.

8.2 Run
-------

An accepted start sets BIST_BUSY, clears every BIST_FAIL bit and holds the lane capture and FIFO in
reset whatever LANE_RESET says, until the final clear is complete. No FCT_REQ is requested while the
BIST runs, and the host bus carries only pending sideband words. The march runs on all SRAMs in
parallel, one operation per core cycle, with the elements listed in the following table. Data 0 is
0x00000000 and data 1 is 0xFFFFFFFF.

======= =========== ================================
Element Addresses   Operations at each address
======= =========== ================================
1       0 to 1023   write 0
2       0 to 1023   read 0, write 1
3       0 to 1023   read 1, write 0
4       1023 to 0   read 0, write 1
5       1023 to 0   read 1, write 0
6       0 to 1023   read 0
======= =========== ================================

Each read is compared with the expected data, and a mismatch sets the SRAM's BIST_FAIL bit, which
stays set. With BIST_CHECK = 1 the expected data is inverted, and a change of BIST_CHECK during the
run applies from the next comparison.

8.3 End
-------

The march takes 10,240 cycles. BIST_DONE is set within 10,300 ``core_clk`` cycles (97.2 us) after
the start is accepted. At the end every channel's W, C and R pointers and its boundary queue are
cleared, the credit counts are kept, BIST_DONE is set, BIST_BUSY is cleared and the lane hold is
released. The lane stays in reset until LANE_RESET is written to 0.

9 Resets
========

The three resets are described in the following table. Every reset is asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 16 18

   * - Reset
     - Clears
     - Keeps
     - Minimum length
     - Ports while in reset
   * - ``rst_n`` low
     - everything: core, lane domain, SPI side of the handshake, registers to their reset values,
       E = 0, NACK-outstanding flag, buffers, credit counts, broadcast buffer, sideband requests
     - SRAM contents, which are never read before being written
     - 100 ns, with ``core_clk`` and ``lane_clk`` running
     - ``host_clk`` low, ``host_valid`` 0, lane words dropped, SPI writes ignored and reads 0
   * - ``CONTROL.LANE_RESET`` = 1, or the BIST hold
     - lane capture and alignment, FIFO, the open frame (its words are rewound with no verdict,
       request or count)
     - E, NACK-outstanding flag, committed frames, credit counts, registers, host bus
     - 4 ``lane_clk`` and 4 ``core_clk`` periods
     - lane words dropped, host bus and SPI served
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register, the frame in progress
     - handshake, registers
     - 100 ns
     - ``spi_miso`` 0

An access in the first cycle after a reset is served normally, as follows:

* After ``rst_n`` rises, an SPI frame may start after 200 ns, and the chip then transfers the
  FCT_REQ words of section 4.5 unless ``host_stop`` is 1.
* LANE_RESET takes effect within 6 ``core_clk`` cycles after edge 48 of the write. Lane samples
  taken from 100 ns after edge 48 of the write that clears it are processed, and the first comma
  aligns the lane. Earlier samples may be dropped.
* After ``spi_cs_n`` has been high for 100 ns, the next frame is served normally.

A frame whose EOF enters the core before the lane reset takes effect gets its verdict. One whose EOF
does not is aborted. For an EOF sampled within 100 ns of the reset taking effect either outcome is
allowed, but exactly one of them happens.

10 Concurrent Requests
======================

The outcome wherever two requests meet on one address or resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - SPI write to a counter in the cycle in which the core counts an event
     - the counter is cleared and then counts the event, so it reads 1
   * - Two or more channels ready at a frame boundary
     - the drain scheduler's rules (section 5.6)
   * - A waiting broadcast and a ready data frame at a frame boundary
     - the broadcast goes first
   * - A sideband word and a data or broadcast word in one host cycle
     - the sideband word goes first, and the other word follows in a later cycle
   * - Several sideband requests pending
     - ACK_REQ, then NACK_REQ, then forwards in arrival order, then FCT_REQ in round robin
   * - A new ACK_REQ while one is pending
     - the pending one is replaced. One already launched is still transferred.
   * - E advances while a NACK_REQ is pending
     - the NACK_REQ is withdrawn unless its word is already launched
   * - A forward while the forward queue is full
     - the new forward is dropped
   * - ``host_stop`` changing at any point of a transfer
     - every rising ``host_clk`` edge with ``host_valid`` 1 transfers its word, and the bounds of
       section 5.5 hold
   * - BIST start with traffic buffered, in flight or arriving
     - refused unless the conditions of section 8.1 hold. Once accepted, the lane is held, so no
       new item arrives.
   * - CONTROL written during the BIST
     - LANE_RESET and BIST_START ignored, SLOT_ENABLE and BIST_CHECK applied
   * - BIST_START and LANE_RESET set by the same write
     - judged with LANE_RESET at 1, so accepted if the other conditions of section 8.1 hold. A
       frame open when the write lands refuses the start, although the same write aborts it.
   * - Lane reset while a frame is open
     - the frame is discarded and its written words are rewound, with no verdict, request or count
       (boundary in section 9)
   * - ``rst_n`` low during an SPI frame, or rising less than 200 ns before the frame starts
     - the access is lost or served once, never repeated after the reset and never applied to
       another address
   * - ``CHAN_ENABLE`` bit cleared while a frame of that channel is open, up to its EOF
     - the frame is refused for channel (rule 2b), even if it was refused for space before. Frames
       already committed still drain.
   * - ``CREDIT_LIMIT`` written below the outstanding count
     - no FCT_REQ for that channel until the count falls below the new limit
   * - ``SLOT_TABLE``, ``CHAN_SCHED``, ``SLOT_LENGTH`` or ``WINDOW_LENGTH`` written while draining
     - applies from the next decision or count
   * - A commit and a drain read on one channel in one cycle
     - both take place. Buffer space and queue room are judged on the state before the cycle, so
       a commit that meets a full queue is refused for space (rule 2a) even if an entry pops in
       that cycle.
   * - An FCT_REQ transfer, a rule 2b token return and a drain return on one channel in one cycle
     - the count changes by the sum of the three (section 4.5)
   * - A word arriving at a full lane FIFO
     - the word is dropped, and a frame that loses a word fails its CRC. The core reads faster
       than the lane writes, so this does not happen in operation.
