.. ----------------------------------------------------------------------------
.. specification.rst   Perak-DPRX design specification
.. ----------------------------------------------------------------------------

=====================================
Perak-DPRX design specification
=====================================

1. Design
=========

Perak-DPRX is the video input block of a cockpit display head chip. It
receives two redundant DisplayPort HBR2 links of two lanes each (paths A and
B) in Multi-Stream Transport (MST). Both links carry the same two streams, one
for each 1024x768 75 Hz 18-bit panel. The block recovers each stream from both
paths, checks every line against a CRC-16 that the source sends with it, and
drives each panel's pixel port with a copy of the line that passed. One pixel
per core clock is delivered on each port.

The block is one flat level, ``perak_dprx``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports and registers are given in
the interface description (Perak-DPRX ports and registers), and the pins,
grid, clock arrivals, port budgets and views for the chip in the integration
description (Perak-DPRX integration). This document defines the function, the
coding on the link, the line-slot protocol and the sizes and margins that
follow from them.

The data flow of one path is shown below. Units in the lane clock domain are
repeated for the four lanes, units in the core clock domain for the two paths
or the two streams.

.. code-block:: text

   lane_X_data -> lane_frontend -> elastic_buffer =|= path_deskew -> mst_unpacker
                  (lane clock)     (lane | core)       (core)         (core)
                                                                        |
        stream 0 and 1 writers of both paths  <--------------------------+
                 |
           line_buffer (x2, one per stream, 4 SRAMs each) -> output_timing -> pixN_*
                 |
           pixel_clock_loop -> freq_word, freq_strobe

   apb_regs (pclk) <-> configuration and status handshakes <-> core

1.1 Main figures
----------------

The main figures of the design are listed below.

=================================  ==============================
Figure                             Value
=================================  ==============================
Link                               2 x HBR2 x2, 5.4 Gb/s per lane
Symbols per lane clock             8 (80-bit word)
Lane clock                         67.5 MHz nominal, +-300 ppm
Core clock (pixel clock)           78.75 MHz nominal, timed at 80 MHz
Output format                      1024x768, 75 Hz, 18-bit RGB
Video timing                       Htotal 1312, Vtotal 800
MTP                                64 time slots, slot 0 header
Slots per stream                   11 (default table)
Line buffer per stream             4 x 512 x 32 SRAM
Line segments per stream           14 x 144 words
Elastic buffer depth (EB_DEPTH)    10 entries of 8 symbols
APB                                APB3, 32-bit, 12-bit address
Scan chains                        22
=================================  ==============================

The as-built size of the layout at commit 15a2163 is given below, with the
run that measured each figure.

============================  ============  ===============================
Figure                        Value         Run
============================  ============  ===============================
Cells after synthesis         63,413        whole sign-off run
Registers                     18,589        whole sign-off run
Cells placed in the layout    84,581        whole sign-off run
Flops per scan chain          557 to 962    scan shift simulation
============================  ============  ===============================

The ECO layout of release 1.1 has 63,419 cells after synthesis, 18,813
registers, 85,298 cells placed and 621 to 1,000 flops per scan chain (whole
sign-off run of the ECO level at commit e3226c3, and scan shift simulation
of its layout).

2. Clocking, resets and modes
=============================

2.1 Clocks
----------

Seven clocks enter the block. Each of the six functional clocks is switched
to ``scan_clk`` by a clock mux at its entry when ``scan_mode`` is 1.

============  ==============  ================  ==================================
Clock         Nominal         Timed at          Source
============  ==============  ================  ==================================
core_clk      78.75 MHz       12.5 ns           frequency synthesizer, south-east
lane_a0_clk   67.5 MHz        14.81 ns          PHY of path A, lane 0
lane_a1_clk   67.5 MHz        14.81 ns          PHY of path A, lane 1
lane_b0_clk   67.5 MHz        14.81 ns          PHY of path B, lane 0
lane_b1_clk   67.5 MHz        14.81 ns          PHY of path B, lane 1
pclk          50 MHz          20.0 ns           APB fabric
scan_clk      20 MHz          50.0 ns           test controller, test modes only
============  ==============  ================  ==================================

The lane clocks are mutually asynchronous and asynchronous to ``core_clk``
and ``pclk``. The lane period of 14.81 ns covers +300 ppm. The core clock is
timed at 12.5 ns (80 MHz), 1.6% above its nominal rate, which is the highest
frequency word that the pixel clock loop may set (Section 10).

Every crossing between clock domains is listed in Section 11.

2.2 Resets
----------

Each clock domain has its own active-low reset, which is released through a
two-flop reset synchronizer in the domain that it clears. ``core_rst_n``
clears the registers behind its synchronizers at once when it is asserted,
except the copy of the status snapshot in the ``pclk`` domain, which it clears
on ``pclk`` edges. A lane reset clears its front end and the write side of its
elastic buffer at once. The core side of that buffer takes the lane's
synchronized reset as data, through a second two-flop synchronizer on
``core_clk``, so it enters reset at the second ``core_clk`` edge after the lane
reset is asserted and leaves it at the second ``core_clk`` edge after the
lane's synchronized reset is released. ``core_rst_n`` still clears it at once.
``presetn`` clears PREADY, PSLVERR and the read data register at once.
CONTROL and SLOT_TABLE take their defaults on ``pclk`` edges while it is
asserted, and the transfer decode also sees it only on ``pclk`` edges
(interface description, Sections 2.3 and 3). The crossings between the reset
domains are listed in Section 11. The effect of each reset applied alone is
given below.

=============  ===============================================================
Reset          Effect when applied alone
=============  ===============================================================
lane_X_rst_n   Lane X loses symbol lock. Its elastic buffer is emptied, and
               its core side is held in reset through a synchronized copy of
               the reset. The path of lane X drops (Section 9.7), and the
               other path keeps the output running. After release the lane
               locks again, and the path is admitted at the next vertical
               blank. The counters, the lane's symbol error count among
               them, keep their values.
core_rst_n     Every core unit is reset. The pixel ports show no active
               video (DE, HS and VS inactive, RGB 0). The write sides of all
               four elastic buffers are held in reset. The frequency word
               returns to 626,349,397 and ``freq_strobe`` pulses once after
               release. The configuration returns to its default. Both ends
               of the configuration handshake are reset, so a commit issued
               during the reset ends with PSLVERR and is not applied later.
               Status and counters read as zero after release.
presetn        The APB registers return to their defaults. The core keeps
               the configuration that it last received and goes on running.
               The configuration handshake is not affected by ``presetn``,
               and the status and counters read as before it.
=============  ===============================================================

A port never accepts a transfer while the logic behind it is in reset. An
APB access to a core-backed register (Section 2.3 of the interface
description) while ``core_rst_n`` is asserted, or before its release has
reached the ``pclk`` domain, ends with PSLVERR and read data 0. An access in
the first ``pclk`` cycle after that release is served normally.

2.3 Modes
---------

In the functional mode (``func``), ``scan_mode`` and ``scan_en`` are 0. In
the shift mode (``shift``), both are 1. Every functional clock is then
replaced by ``scan_clk``, every reset synchronizer output is held inactive,
and the 22 scan chains shift. Thirteen chains are on the core clock, two on
each lane clock and one on ``pclk``. Their lengths and the order of entry are
given in the integration description, Section 7.

In the capture mode (``capture``), ``scan_mode`` is 1 and ``scan_en`` 0. Every
clock is still ``scan_clk``, every reset synchronizer output is still held
inactive, and every scan flop takes its functional input. Capture cycles are
timed as a mode of their own, on ``scan_clk`` at 50 ns with the port budgets
of the shift mode (integration description, Section 7.4).

3. Lane coding
==============

3.1 Lane word
-------------

Each lane delivers one 80-bit word per lane clock. The word holds eight
consecutive 10-bit code groups of the serial stream, with the earliest bit in
bit 0. Code group boundaries are not aligned to the word: a code group may
start at any of the ten bit offsets and may straddle two words. Within an
aligned code group, bit 0 is bit *a* and bit 9 is bit *j* of the 8b/10b code
(order *abcdei fghj*).

3.2 8b/10b code and control symbols
-----------------------------------

Data and control symbols use the 8b/10b code of the VESA DisplayPort
Standard, version 1.2, main link symbol coding, with the usual running
disparity rules. Bit 0 of a decoded byte is bit *A*. The control symbols that
this block uses are listed below. Their names and codes follow the standard,
except ACT and SF, whose codes are this design's own.

=========  =======  ======  =================================================
Symbol     Code     Byte    Use
=========  =======  ======  =================================================
BS         K28.5    0xBC    Blanking start, once per line per stream
BE         K27.7    0xFB    Blanking end, ahead of a line's pixel data
SS         K28.2    0x5C    Secondary data packet start
SE         K29.7    0xFD    Secondary data packet end
SR         K28.0    0x1C    Scrambler reset, in the MTP header
ACT        K28.3    0x7C    Allocation change trigger, in the MTP header
SF         K30.7    0xFE    Stream fill, a slot with no data for its stream
=========  =======  ======  =================================================

A code group that is not a valid data or control code for the current
running disparity is a code error. The running disparity follows the received
code groups: after an unbalanced group it is that group's own sign, and a
balanced group leaves it as it was. A group that is valid at neither
disparity leaves it unknown, and every group up to and including the next
unbalanced one is then accepted at either disparity, so such a group gives
exactly one code error. A group
that is valid only at the other disparity is a code error too, and because
a balanced group leaves the disparity as it was, the groups after it can
also be marked until an unbalanced group brings the check back in step. A
decoded symbol is ten bits: bit 9 code error, bit 8 K flag, bits 7:0 the
byte. A code error has K flag 0 and byte 0x00.

3.3 Symbol lock
---------------

The lane front end searches each word for the K28.5 code group, in either
disparity, at all ten bit offsets. A K28.5 belongs to the raw word in which
its first bit lies, and several at one offset in one word count as one. The
lane is locked when a K28.5 is found at the same offset as the last K28.5
found before it, in an earlier word. A K28.5 at another offset becomes the
new candidate. Of several K28.5 at different offsets in one word, the one at
the lowest offset is the candidate. In lock the offset is fixed, and eight
aligned code groups are taken per word from the current word and the one
before it. Lock is lost when four consecutive words each contain a code
error, or by the lane reset. While unlocked, nothing is written to the
elastic buffer. Decoded words leave the front end five lane cycles after the
raw word, and ``locked`` is high exactly while words are delivered.

Until the first unbalanced group after lock, a group is accepted at either
disparity. Code errors advance the LFSR like any other symbol.

3.4 Descrambler
---------------

Data bytes are scrambled with the 16-bit LFSR of the DisplayPort standard,
G(X) = X^16 + X^5 + X^4 + X^3 + 1. Each lane has its own LFSR. The bit
order is this design's own and is defined exactly below, for symbols taken in
transmission order.

* An SR symbol sets the LFSR state L[15:0] to 0xFFFF and is not scrambled.
* Every other symbol, data or control, advances the LFSR by eight steps. At
  step k (k = 0 to 7) the scrambling bit s_k is L[15], and then
  L = {L[14:0], 0} XOR (s_k ? 0x0039 : 0x0000).
* A data byte is descrambled as D[k] = R[k] XOR s_k. Control symbols and
  code errors pass unchanged.

Until the first SR after lock the LFSR state is undefined, and the MST
unpacker ignores the lane's data (Section 5.1).

4. Elastic buffer and deskew
============================

4.1 Elastic buffer
------------------

Each lane writes one entry of eight decoded symbols (80 bits) per lane clock
while it is locked, and never stalls. The buffer holds ``EB_DEPTH`` entries
(even, 8 to 12, default 10). The write and read pointers count over
2 x ``EB_DEPTH`` states and cross the clock boundary in Gray code through
two-flop synchronizers. Pointer value p is sent as G(p + 2^(n-1) -
``EB_DEPTH``), where G is the n-bit reflected Gray code and n is the number
of bits needed for 2 x ``EB_DEPTH`` states (4 for depth 8, 5 for 10 and 12).
This sequence changes one bit per step and wraps with one bit change.

A write to a full buffer is dropped and sets the lane's sticky overflow flag,
which reaches the core through a synchronizer, one pulse in the core domain
for each dropped write. The drop is carried as a toggle, so an even number of
drops between two core clock edges cancels and is not reported. The
synchronizer is held in reset with the core side, so the drops that come
before the third rising edge of ``core_clk`` after a release of ``core_rst_n``
(or of the lane's synchronized reset, Section 2.2) set the flag only when
their number is odd, and each drop after that edge sets it. Such drops need
``core_clk`` stopped across the release while the lane runs: the write side
then leaves reset at the second lane clock edge after the release, writes one
entry at each later edge, and with the read side still in reset drops its
eleventh write onward (for ``EB_DEPTH`` 10). With both clocks running at their
rates, at most one lane clock edge falls between two core clock edges, the
read side leaves reset before the buffer fills, and no drop is lost. The core
side shows the oldest entry in a head register whenever the buffer is not
empty, and a read removes it. Pointers are compared in Gray code straight from
the synchronizers. The read pointer counts entries copied into the head
register, so with the core side stopped the buffer holds ``EB_DEPTH`` + 1
words before it drops a write.

4.2 Path deskew
---------------

Each path's deskew aligns its two lanes on the BS symbols, which a source
sends on both lanes in the same symbol period. Lane 0 is the reference.
While either lane of the path is not locked, both buffers are read freely,
no lane is held and no search is made.

1. While searching, both buffers are read freely until a BS is seen at the
   head of either. The reads of a lane that has shown a BS are then held back,
   so its buffer stores the skew, until the other lane shows a BS. A lane
   whose BS is not matched is released when the other lane has read three
   words without a BS, and it then ignores BS symbols in its own next three
   words.
2. The sub-word offset (0 to 7 symbols) between the two BS positions is then
   applied by a shifter across the two newest words of lane 1, so that
   symbol k of both output lanes was sent in the same symbol period.
3. The alignment is accepted only when the next SR symbols of both lanes
   fall at the same output position. Otherwise it is discarded, both lanes
   are released, and the search starts again from the current read
   positions, so that a different pair of BS symbols is met. This rejects a
   pairing of one stream's BS on one lane with the other stream's BS on the
   other lane. ``aligned`` and the output words start with the word that
   carries the accepted SR.
4. An accepted alignment is lost when an SR appears on one lane alone, or
   when exactly one lane holds data for eight core cycles in a row.

Up to 16 symbols of skew are tolerated in either direction. The output is a
pair of aligned words (16 decoded symbols) with a valid flag, at most one per
core cycle.

4.3 Symbol error counts
-----------------------

Each lane has a 16-bit count of the symbols that its front end marks with a
code error (bit 9 of a decoded symbol, Section 3.2), which covers invalid
code groups and disparity errors alike. The count is kept in the core domain
at the read side of the lane's elastic buffer, so it needs no crossing of its
own. When the deskew removes a word from the head of the buffer (a read,
Section 4.1), its eight marks are taken into a register of the core domain,
and their number (0 to 8) is added to the count in the next core cycle. The
count stops at 0xFFFF and never wraps. The four counts are read in
SYMBOL_ERROR_A and SYMBOL_ERROR_B (interface description, Section 2.1)
through the status snapshot (interface description, Section 3).

A word counts exactly when the front end delivers it while the lane is
locked (Section 3.3), it is written into the buffer, and the core reads it.
At the edges of a lock and of the buffer this gives the window below, with
raw word n the word in which the K28.5 that completes the lock starts.

* The first word that counts holds the code groups that start in raw word
  n + 2. Marks in earlier groups, including those that start in raw word
  n + 1, are not counted except in the words that end a lock.
* The four words with a code error that end a lock are delivered and count
  in full, also where the lock lasted fewer words. Nothing counts from the
  next word until lock is found again.
* A word is counted when it is read, not when it is written. A word that
  waits in the buffer while its lane loses lock is still counted once the
  core reads it, and a word that is never read again is not counted.
* A write that the full buffer drops (Section 4.1) is never read and does not
  count. A word that is in the buffer when its core side enters reset
  (Section 2.2) is discarded without being counted, and so is a word that the
  front end delivers while the write side is still in reset.
* The deskew reads every word that reaches the head of the buffer, while it
  searches and while a lane is not locked as well (Section 4.2), so every
  word written into the buffer and not discarded counts exactly once.

The counts and their mark registers are cleared by ``core_rst_n``. A commit
with CLEAR_COUNTERS clears the counts, as it clears the other counters, and
neither ``presetn`` nor ``lane_X_rst_n`` clears them. The clear takes effect
in one core cycle between the commit's setup phase and the first read of
BUSY as 0 (interface description, Section 2.3). The marks of words read
before the setup phase are cleared, those of words read after BUSY reads 0
are counted, and those of words read in between are either.

5. MST framing
==============

5.1 Multi-stream transport packet
---------------------------------

The link is divided into MST transport packets (MTPs) of 64 time slots, as in
the VESA DisplayPort Standard, version 1.2, multi-stream transport. One time
slot is one symbol period on each lane, so one slot carries two symbols, one
per lane. Slot 0 carries the MTP header. With eight symbols per word, one MTP
lasts eight lane words. MTP boundaries need not fall on word boundaries.

The MTP header symbol is the same on both lanes.

===================================  ==========================================
MTP header                           When
===================================  ==========================================
SR                                   first MTP, and every 512th MTP after it
ACT                                  four consecutive MTPs, to switch tables
data byte 0x00 (scrambled)           every other MTP
===================================  ==========================================

The unpacker frames on SR. The SR's position is slot 0, and a slot counter
advances by one per symbol from there. The path is framed after two SR
symbols 512 MTPs apart, both at slot 0. Framing is lost when an SR is found
at any other slot, or when none has come for more than 1,024 MTPs, so that
one missing SR keeps the framing.

5.2 Slot table
--------------

The slot table gives the owner of each time slot, two bits per slot: 0
unallocated, 1 stream 0, 2 stream 1, 3 unallocated. Slot 0 is never
allocated. The default table allocates slots 1 to 11 to stream 0 and slots 12
to 22 to stream 1. Software writes a new table through APB and commits it.
Each unpacker holds an active table and a pending one, and switches to the
pending table at slot 1 of the MTP that follows the fourth consecutive MTP
whose header is ACT. The count of ACT headers starts again after a switch. A
source never sends ACT in an MTP that is due to carry SR. A stream may own at
most 12 slots. Slots beyond the 12th of a stream are ignored.

5.3 Stream symbols
------------------

The two symbols of a slot form a pair, lane 0 first, so byte 2k of a
stream's byte sequence is on lane 0 and byte 2k+1 on lane 1. Unallocated slots
carry data byte 0x00 and are ignored. The pairs of a stream's
slots, in slot order, form the stream's pair sequence. A data pair carries two
bytes. A control pair carries the same control symbol on both lanes. A pair
with a code error, a control symbol on one lane only, or two different
control symbols is a pair error. It marks the packet or line that it falls in
as corrupt (Sections 5.4 and 6.2).

SF pairs carry no data and are removed from the sequence wherever they
appear.

5.4 Line sequence
-----------------

Each stream sends every line of its frame (800 lines at 1024x768 75 Hz) as
the sequence below, following the SST main-stream framing of the
DisplayPort standard.

1. BS.
2. VB-ID, then Mvid[7:0], then Maud[7:0] (0x00). Each is a data pair that
   carries the same byte on both lanes.
3. Any number of packets (Section 6), each framed by SS and SE.
4. For an active line only: BE, then the line's pixel data, 2,304 bytes in
   1,152 data pairs.
5. Packets may follow the pixel data, up to the next line's BE.

VB-ID bit 0 is the vertical blanking flag and bit 3 the no-video flag, as in
the standard. The others are ignored. A line whose VB-ID has bit 0 set is a
vertical blanking line and has no BE and no pixel data.

The line number is counted from the vertical blanking flag. The first line
with the flag clear after a line with it set is line 0. Each further line with
the flag clear adds one. Active lines are numbered 0 to 767. A line with the
flag clear beyond line 767, or with the no-video flag set, is a frame error
and is not written.

An active line is complete when at least 1,152 data pairs follow its BE.
Pairs after the 1,152nd are ignored. Its pixel data ends early at any control
pair other than SF, or at a pair error, and the line is then incomplete. An
incomplete line is not offered for display. A line whose VB-ID, Mvid or Maud
pair has a pair error still counts in the line number and is not written. A
line that has lost its VB-ID pair takes the vertical blanking flag of the line
before it until a BE comes in it. Only an active line has a BE, so a line that
follows a vertical blanking line, has lost its VB-ID pair and carries a BE is
line 0, and the next line is line 1. A line with the no-video flag, a frame
error or a VB-ID pair error is not reported to the line buffer (Section 8),
and it leaves the path's copies of the other lines as they are.

6. Packets
==========

6.1 RS(15,13) nibble code
-------------------------

Packet bytes are protected by a Reed-Solomon code over GF(16), shortened from
RS(15,13) as the DisplayPort standard does for secondary-data packets. The
field and code of this design are defined below.

* Field: GF(2^4) with primitive polynomial p(x) = x^4 + x + 1. The primitive
  element alpha is 0x2.
* Generator: g(x) = (x + 1)(x + alpha) = x^2 + alpha^4 x + alpha, whose
  coefficients are 0x3 and 0x2.
* Codeword: four data bytes and one parity byte, ten nibbles c0 to c9. Data
  byte j (j = 0 to 3) gives c(2+2j) = its low nibble and c(3+2j) = its high
  nibble. The parity nibbles are the remainder r(x) of
  (sum of c(i) x^i for i = 2 to 9) divided by g(x): c0 = r0, c1 = r1. The
  parity byte is {c1, c0}.
* Order on the link: data bytes 0 to 3, then the parity byte.
* Decoding: S0 = c(1) and S1 = c(alpha). Both zero: no error. Both nonzero:
  the error is at position i where alpha^i = S1 / S0, with value S0. It is
  corrected when i is 0 to 9. Any other case is uncorrectable.

6.2 Packet layout
-----------------

A packet is SS, then one header codeword, then the data codewords, then SE.
The packet bytes are sent in data pairs, byte 2k on lane 0 and byte 2k+1 on
lane 1. When the byte count is odd, one padding byte 0x00 precedes SE.

=====  ====================================================================
Byte   Header codeword
=====  ====================================================================
HB0    0x00, secondary-data packet identifier
HB1    packet type: 0x30 MSA, 0x81 line CRC
HB2    0x00, reserved
HB3    number of data codewords: 6 for MSA, 1 for line CRC
=====  ====================================================================

A packet with an uncorrectable codeword, an unknown type, a wrong HB3, a
wrong length before SE, or a cut by a control pair other than SE, is dropped
and counted. Its content is not used. HB0, HB2 and the padding byte are not
checked. A pair error marks its packet dropped. Its codewords up to SE are
still decoded, with the errored byte taken as 0x00. Corrected codewords are
counted even in a dropped packet.

6.3 Main stream attributes
--------------------------

The MSA packet is sent at least once per frame, during vertical blanking. Its
24 data bytes follow the field order of the DisplayPort standard's main
stream attributes. Multi-byte fields are sent most significant byte first.

=======  ===========================  =================  ====================
Bytes    Field                        1024x768 75 Hz     Compared (Sec. 9.6)
=======  ===========================  =================  ====================
0-2      Mvid[23:0]                   source dependent   no
3-4      Htotal                       1312               yes
5-6      Vtotal                       800                yes
7-8      HSP (bit 15), HSW[14:0]      0, 96              yes
9-10     Hstart                       272                yes
11-12    Vstart                       31                 yes
13-14    VSP (bit 15), VSW[14:0]      0, 3               yes
15-16    Hwidth                       1024               yes
17-18    Vheight                      768                yes
19-21    Nvid[23:0]                   32768              no
22       MISC0                        0x01               yes
23       MISC1                        0x00               yes
=======  ===========================  =================  ====================

A polarity bit of 0 means an active-high sync pulse. MISC0 0x01 is RGB, 6
bits per component, synchronous clock. The block accepts an MSA only with
Hwidth 1024, Vheight 768, MISC0 bits 7:5 = 000, Htotal above Hstart +
Hwidth, Vtotal above Vstart + Vheight and Nvid nonzero. A rejected MSA is
counted and not used. The pixel clock loop also refuses a frequency word out
of its range (Section 10).

6.4 Line CRC packet
-------------------

Each source sends, for every active line N, a vendor-specific packet of type
0x81 with one data codeword: N[15:8], N[7:0], CRC[15:8], CRC[7:0]. It is
sent after line N's last pixel pair and before the BS of line N+1, which
starts the next line's blanking. A packet that comes later, up to the BE of
line N+1, is still decoded, but at path skews above 496 cycles it can miss
the deadline of Section 9.4 and then counts as missing.

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion (its check value for the ASCII string
"123456789" is 0x29B1). It covers the line's 2,304 pixel bytes in link order,
each byte most significant bit first.

7. Pixel data
=============

The pixel bytes of a line, b0 to b2303, are packed into 576 words of 32 bits:
word w = {b(4w+3), b(4w+2), b(4w+1), b(4w)}. Nine words form a group of 16
pixels, with word 9g in bits 31:0 of the 288-bit group g. Pixel p is bits
18q+17 to 18q of group p / 16, where q = p mod 16. Within a pixel, red is
bits 17:12, green 11:6 and blue 5:0, as on the pixel port.

8. MST unpacker
===============

Each path's unpacker takes the aligned words of its deskew, at most one pair
per core cycle. It frames the MTPs, splits the slots between the two streams
by the active slot table (up to 16 symbols of one stream per cycle), and
queues each stream's pairs. A stream parser takes two pairs per cycle from
its queue, which is more than the 12-slot limit can deliver (12 pairs per
eight lane words, or 1.27 pairs per core cycle at 80 MHz). The parser follows
the line sequence, decodes packets, counts lines and packs pixel bytes into
words.

For each stream the unpacker reports to that stream's line buffer:

* every BS, also that of a line that is not reported, which restarts the
  path's drop timeout (Section 9.7),
* the start of each line (its BS) with the line number or the vertical
  blanking flag,
* each line found active, by a VB-ID with the vertical blanking flag clear
  or by a BE, also one that is not reported, which ends the wait for a
  frame start from an admission (Section 9.5),
* each pixel word with its index (0 to 575) within the line,
* the end of each complete line,
* the CRC result of each line, pass or fail, when its line CRC packet is
  decoded: pass when the sent CRC equals the one computed over the received
  words of a complete line,
* the end of each line's horizontal blanking (the BE of the next line),
* each accepted MSA.

The reports of one line come in a fixed order. The line start comes first,
and the end of the blanking before the line (its BE) comes no later than word
0. The line end comes at least one cycle after the last word. A line's CRC
result comes after its line end and before the next line's BE. A line that is
cut before its BE gets no line end. Lines before the first vertical blanking
line, and lines after a loss of MTP framing, are not reported until the next
vertical blanking line. A VB-ID, Mvid or Maud pair whose two bytes differ is a
pair error.

A CRC result is reported for the line number that its packet carries, and it
passes only when that number equals the number of the last line whose end was
reported. A line CRC packet with a line number above 767 is dropped. A
rejected MSA is counted as a dropped packet. When a stream's pair queue would
overflow (possible only just after a table switch), the queue is emptied and
the line is lost.

9. Line buffer and line-slot protocol
=====================================

9.1 Memory
----------

Each stream has four 512x32 SRAMs. Word address a (0 to 2015) is in bank
a[1:0], row a[10:2]. The 2,016 words form fourteen segments of 144 words
(36 rows of each bank). Port 0 of each bank takes the writes of both paths,
and port 1 serves the reader, so the reader never waits. Read data is
registered one cycle after the address.

9.2 Writers and allocation
--------------------------

Each path writes its copy of each active line. When a writer reaches word 0,
144, 288 or 432 of its line, it takes the lowest-numbered free segment. The
allocator serves one request per cycle. When both paths request in the same
cycle, path A is served in that cycle and path B in the next. A writer whose
request finds no free segment drops its copy of the line, frees the segments
that the copy already holds, and sets the stream's overflow flag. The
reference path's writer is the exception while the other path holds segments
in copies that have not been selected. One of those copies is dropped
instead, its segments are freed, the overflow flag is set, and the
reference's writer asks again in the next cycle. The copy dropped is the one
that the other path is writing, or else the one whose line lies furthest
ahead of the reference's, counted modulo the frame with lines behind it last.
Each writer passes its words through a four-word queue to the
banks. A per-bank arbiter gives a bank to path A when both queue heads address
it, and path B writes one cycle later.

9.3 Copy selection
------------------

Copies are paired by line number. A path's CRC result for line N is one of
pass, fail or missing. It is missing when the path reports the end of the
horizontal blanking of its next reported line (the BE of line N+1, or of a
later line when the lines between are not reported) with no result for line
N, and at the deadline of Section 9.4 when no result has come by then.

The copy of line N is selected one cycle after the last admitted path's
result is known, or at the deadline, whichever comes first:

1. When the MSA timing fields of the two admitted paths differ, only the
   primary path's copy is considered.
2. The primary path's copy is taken when it passed.
3. Otherwise the other path's copy is taken when it passed.
4. Otherwise, when the primary path's copy is complete, the line is counted
   in LINE_ERROR and shown as its function version gives.
5. Otherwise, when the other path's copy is complete, the line is counted in
   LINE_ERROR and shown as in rule 4.
6. With no complete copy, the line is shown black and counted as an
   underflow.

The function version is read in the ID register, and that of each release
is listed with the ID values (interface description, Section 2.1). This
document gives function version 1.4 (release 3.1). Releases 1.0 to 2.1 keep
the earlier line selection, frame phase, frequency trim and reset crossings.
Under every function version but 1.2, rules 4 and 5 take the complete copy,
and the line is shown from it. Under function version 1.2 no copy is
taken, and the line is shown black with normal DE and sync, as in rule 6. It
is still counted in LINE_ERROR, and neither in UNDERFLOW nor in the underflow
flag (FLAGS 7:6), so that the two counters tell a line whose complete copies
failed from a line that had none. CRC_FAIL_A and CRC_FAIL_B count the failing
copies of each path under every version.

A line waits only for the paths that were admitted when its first copy
started. A path that drops no longer holds up the selection of its lines. A
result that comes after selection, or for a copy that no longer exists, is
ignored by the selection. A failing result is counted in CRC_FAIL_A or
CRC_FAIL_B when the path holds a copy of the line or the line is one of the
last two that the path reported, also after selection or after the copy was
freed. The CRC packet of a line that is not reported (Section 5.4) is
therefore not counted. A copy that is still being written at selection is
freed, and its writer discards the rest of that line. A line start or blank
end that finds the path's previous copy still being written marks that copy
incomplete. A line start for a line already selected, or for a line whose
read has started, is discarded. This holds for the reference path as well
(Section 9.9). A word that finds its write queue full makes its line
incomplete.

A path that is not admitted is not considered, so when the primary path is
not admitted only rules 3, 5 and 6 apply, to the other path's copy. A
complete copy whose result is missing counts as failed in rules 4 and 5.
While no path is admitted, every line is shown black with normal sync and
counted as an underflow.

At selection every copy of the line is freed except the one taken. A line
shown black therefore holds no segment after its selection.

9.4 Reader and deadline
-----------------------

The reader starts line N at its deadline, 2,096 core cycles after the
reference path's report of the start of line N (Section 9.5). A line's 1,152
pixel pairs take 977 core cycles at 78.75 MHz in eleven slots (993 at 80 MHz),
and the line CRC packet comes at most 1,312 cycles after the line start, so
the latest result of the later path arrives by 656 + 1,312 = 1,968 cycles. The
deadline leaves 128 cycles beyond that.

The reader reads the selected copy's words 0 to 575 in order, nine words for
every 16 pixels, and frees each segment once its last word has been read. Read
address to pixel port takes four core cycles: address register, SRAM and bank
mux into a register, pixel unpack, output register. The output timing starts
a line's read one cycle after its deadline pulse, and the line's first pixel
reaches the port five cycles after the start of its read.

9.5 Frame phase and admission
-----------------------------

A path is up while its lanes are locked, its deskew is aligned, its MTPs are
framed and an MSA has been accepted since then. A path that comes up is
admitted at the next vertical blanking line of the stream, ahead of line 0.
At every vertical blank the reference path is chosen again, as the admitted
path whose vertical blanking starts first, or path A when both start in the
same cycle or are admitted in the same cycle. A path admitted while the
other admitted path is outside its vertical blank therefore becomes the
reference at once. CONTROL takes effect when a vertical blank starts,
PRIMARY at the first one of either path and a path enable at that path's
own. A line selected after that point uses it, so line 767 does where its
last result comes after the vertical blank starts.

The output frame phase is taken from a line 0. The frame start comes 2,096
cycles after that line start, and the reference's line 0 starts this count.
While the reference is still in its vertical blank, the other admitted path's
line 0 starts the count as well. The reference's next active line then
decides as listed below, in cycles after the other path's line 0.

=========================  ==================================================
Reference's next active    Outcome
line
=========================  ==================================================
Line 0, less than 128      The count starts again from it and the reference
cycles later               is kept, so a path whose line 0 comes a few cycles
                           ahead of the reference's only waits that much
                           longer for its deadline.
Line 0, 128 to 1,439       The other path becomes the reference, and the
cycles later               frame keeps the phase of its line 0.
None 1,440 cycles later    The count is stopped, and the reference's line 0
                           starts it again.
Not line 0, because its    Before the output's first line since the paths
line 0 was lost (Section   came up, the other path becomes the reference and
5.4)                       the frame keeps the phase of its line 0. Otherwise
                           the count is stopped, and the output keeps its own
                           timing through that frame.
=========================  ==================================================

The first frame after the paths come up is therefore led by the path whose
line 0 comes first, also when that path was admitted second, within the
other path's vertical blank. Line 0 starts less than 128 cycles apart leave
the lead with the reference chosen at the vertical blank, and starts 1,440
cycles or more apart are covered in Section 9.9. From the next vertical blank
on, the reference is chosen as above. The deadline follows the output timing
and does not move inside a frame.

At the frame start the output counters are placed at the first pixel of line
0. A frame start is awaited from the reference's line 0 start. After both
paths have dropped it is also awaited from an admission, for as long as a
path is admitted and the reference stays in its vertical blank. Counters
that would reach the first pixel of line 0 more than 128 cycles ahead of an
awaited frame start wait in the blanking line before line 0. While the frame
start is more than a line period and 128 cycles away, they repeat that line
with its HS. They then hold at its last pixel and go on when the frame start
is as far away as the first pixel of line 0. Line 0 is therefore read once,
at its deadline, with its own timing, and the last blanking line is longer
by at most 1,440 cycles. When the frame start is no longer awaited, the
counters go on at once. Counters that have started line 0 on their own
when the frame start comes, 128 cycles or less ahead of it, are not moved
back, so line 0 is read once and shown whole. They hold at the last pixel of
line 0's horizontal blanking for as many cycles as they ran ahead, so line 1
starts on the new frame phase and line 0's line period is longer by that
number of cycles.

On the first admission after ``core_rst_n`` the output starts at the read of
line 0, so that line has no horizontal sync and that frame no vertical sync
ahead of it. The output keeps running on its own timing when both paths
drop. When a path is admitted again on a frame that lies off the old line
grid, the new frame phase moves line 0. A line other than line 0 that is
being shown at that point is cut short (its DE runs on into line 0).

9.6 MSA comparison
------------------

Only the timing fields marked in Section 6.3 are compared. Mvid and Nvid are
left out because each source measures its Mvid against its own link clock.
When the fields of the two admitted paths differ, only the primary path is
used until they agree again at a later vertical blank. A path that is down is
left out of the comparison.

9.7 Path drop
-------------

A path drops when it is no longer up, or when it has sent no BS for 2,624
core cycles (two lines). The pixel clock loop counts the paths as down when
no path is admitted and none is up. A dropped path is no longer admitted. Its copies
that are not selected are freed at once, and its results no longer hold up a
selection. The remaining path keeps the output running. When both paths
drop, the output shows black lines with normal sync, and the pixel clock loop
holds its word.

9.8 Occupancy
-------------

At most 12 of the 14 segments are in use over path skews of 0 to 656 cycles,
with the earlier path as the reference, the CRC at the end of blanking and
each line's data spread over 977 cycles. Section 9.5 makes the earlier path
the reference from the first frame on, except where the two line 0 starts are
less than 128 cycles apart. The earlier path's copies are then held at most
128 cycles longer, which lies within the 256 cycles of extra delay for which
the count is 13. The count is checked by the line-slot models (``model/``) and
by the wander and crc_errors scenarios of the testbench, with the overflow
flag watched. The models select as every function version but 1.2 does. Under
version 1.2 a line of rules 4 and 5 frees its copies at selection instead of
during its read, which can only lower the count.

9.9 Path skew past half a line
------------------------------

The sizes of Section 12 cover path skews of 0 to 656 cycles. At larger skews
both paths stay admitted, neither is dropped for its skew, and the reference
is chosen as in Section 9.5. When the two line 0 starts are 1,440 cycles or
more apart, the first frame after an admission keeps the reference chosen at
the vertical blank, and from the next vertical blank on the path whose
vertical blank starts first is the reference. The rules of Section 9.3 still
apply and give the outcomes below.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
The CRC result of the path behind the  The copy counts as missing. A line
reference comes after the deadline     whose reference copy failed is counted
                                       in LINE_ERROR and, except under
                                       function version 1.2, shown from that
                                       copy. Where the reference path has no
                                       complete copy, the other copy is
                                       counted and shown in the same way.
                                       Under function version 1.2 both such
                                       lines are shown black (Section 9.3).
                                       The late result is handled as in
                                       Section 9.3.
The path behind the reference is       Its copy is freed at the deadline and
still writing its copy at the          the rest of the line is discarded.
deadline
The path ahead of the reference finds  A copy of the path ahead is dropped,
no free segment, or the reference      its segments are freed and the stream's
finds none while the path ahead holds  segment overflow flag (FLAGS 5:4) is
segments in copies that have not been  set. The reference's writer asks again
selected                               in the next cycle (Section 9.2), and
                                       the reference copy is shown.
=====================================  ========================================

With the CRC at the end of blanking, results come after the deadline above
2,096 - 1,312 = 784 cycles of skew, and with each line's data spread over 977
cycles, copies are still being written above 1,119 cycles. No flag or STATUS
field reports the skew itself. A writer writes only into the segments that it
was given, and its queued words are discarded once its copy is freed. Only
the words of the freed copy are discarded, also when the path starts a new
line in the cycle in which its copy of an earlier line is freed. No copy
overwrites another, and every line shown is one whole copy or black.

At skews of 2,096 cycles or more the path behind starts each line after that
line's deadline. Such a start is discarded as in Section 9.3, so that path's
copies take no part and every line is shown from the reference path. Every
path, the reference included, therefore opens a line entry only for a line
that the reader has not yet started, counting up to half a frame (384 lines)
past the reader's line as ahead of it. Every line counts as ahead from the
reference's start of line 0 until the frame start that it sets (Section 9.5),
and from the time that both paths are down until the next frame start. A
reference path whose line count or line grid falls behind the reader within
a frame therefore takes no part in those lines, and they are shown from the
other path.

10. Pixel clock loop
====================

The frequency word sets the synthesizer to f_core = word x 540 MHz / 2^32.
The nominal 78.75 MHz is word 626,349,397, which is also the reset value.
A base word is computed as round(2^32 x Mvid / Nvid), with halves rounded up,
by a sequential divider, from the MSA of stream 0's primary path while it is
admitted, and of the reference path otherwise. A line shown from the other
path's copy because the primary's failed does not change the path. A change
of the path, or an MSA accepted from it, starts the division again. The base can miss the pixel rate by about 700 ppm (the
source's link clock, the pixel clock and the rounding of Mvid), so it starts
the loop and the read phase then sets the word.

At each phase report, once per active line, the word is trimmed by stream 0's
read phase error e, the number of cycles by which the reader's line start
comes after the point 2,096 cycles after the reference path's line start. The
trim is proportional and integral::

    integral = integral + 64 x e
    word     = integral + 8,192 x e

A late reader means a slow core clock, so the word rises. The word changes
nine cycles after the report. The figures of the loop are given below, for
one update per line of 1,312 cycles. The last three are from a per-line
model of the loop with the frame phase taken again at each line 0.

=======================================  ===================================
Figure                                   Value
=======================================  ===================================
Proportional gain                        8,192 per cycle (13.1 ppm)
Integral gain                            64 per cycle and line (0.10 ppm)
Natural frequency                        1/86 rad per line
Damping                                  0.75
Peak error, base 700 ppm off             36 cycles, near line 95
Error within 3 cycles                    from line 350
Steady error                             0 (mean), within 1 cycle
=======================================  ===================================

The peak error leaves 92 of the 128 cycles of margin of Section 9.4. The line
start that a path reports moves with the slot of its BS symbol by up to one
MTP (9.3 cycles), which steps the word by up to about 120 ppm from one line
to the next.

An error beyond +-64 cycles comes from a change of reference path, not from
the clock. Its proportional term is then limited to +-64 cycles (837 ppm),
and the integral holds until the error is back within +-64. The reader
returns to its deadline at about one cycle per line, or at the next vertical
blank, where the frame phase is taken again.

After ``core_rst_n`` the first base word accepted sets the integral and the
word. A later base word moves the integral by its difference from the base
before it, so the trim learned so far is kept and the word follows the MSA of
the primary path. The word takes the new base at the next phase report. A
change of primary path, or its drop, therefore changes the word once, at the
next report, by the difference of the two paths' base words (up to about
810 ppm at the clock offsets of the requirements, a phase excursion of up to
about 41 cycles).

The word and the integral are held to the range 620,085,903 (1% below
nominal) to 636,291,451 (80.0 MHz, the frequency at which timing is closed).
An MSA whose word falls outside this range does not change the base word, so
a source that boots in another mode can never stop or overspeed the core
clock, and the elastic buffers keep draining while it changes mode. When both
paths are down, phase reports are ignored and the word and the integral are
held. A new MSA then moves the integral as above, and the word takes the new
value once a path is up again.

Sources send the MSA in vertical blanking, where there are no phase reports,
so the word changes at most once a line. ``freq_strobe`` is a one-cycle pulse
when the word takes a different value, and once in the first cycle after
reset.

11. Clock-domain and reset-domain crossings
===========================================

Every signal that crosses between clock domains is listed below.

==================================  =============  ===========================
Signal                              Direction      Scheme
==================================  =============  ===========================
Elastic buffer write pointer (x4)   lane to core   Gray code, two-flop sync
Elastic buffer read pointer (x4)    core to lane   Gray code, two-flop sync
Elastic buffer entries (x4)         lane to core   held, qualified by pointer
Lane lock flag (x4)                 lane to core   two-flop sync, level
Buffer overflow toggle (x4)         lane to core   two-flop sync, toggled
                                                   once per dropped write
Lane reset copy (x4)                lane to core   two-flop sync of the lane's
                                                   synchronized reset
Core reset copy (x4, x1)            core to lane,  reset synchronizer
                                    core to pclk
Configuration request toggle        pclk to core   two-flop sync
Configuration data                  pclk to core   held, qualified by toggle
Configuration acknowledge toggle    core to pclk   two-flop sync
Status request and data             core to pclk   toggle handshake, held data
==================================  =============  ===========================

The registers fall into six reset domains:

* core: the core units on the synchronized ``core_rst_n``,
* read X: the core side of elastic buffer X,
* write X: the write side of elastic buffer X, on the lane and core resets
  combined,
* front X: lane front end X, on the lane reset,
* APB: PREADY, PSLVERR and the read data register (cleared at once), and
  CONTROL and SLOT_TABLE (cleared on ``pclk`` edges), on ``presetn``,
* core-pclk: the ``pclk`` end of the handshakes and the status snapshot copy,
  on ``core_rst_n`` synchronized into ``pclk``.

Every signal that crosses between reset domains is listed below with the
reason why the crossing is safe.

===========  ===========  ======================  ==============================
From         To           Signals                 Why it is safe
===========  ===========  ======================  ==============================
read X       core, read   ``read_valid``,         Read X enters a lane reset on
             side of the  ``read_locked``,        a ``core_clk`` edge, and the
             other lane   ``overflow_event``      outputs are gated with the
                                                  same reset net, so every path
                                                  starts at a ``core_clk`` flop
                                                  and is timed. Under
                                                  ``core_rst_n`` both are
                                                  cleared together.
front X,     read X       Gray write pointer,     Two-flop synchronizers,
write X                   lock flag, overflow     cleared with read X. The
                          toggle                  pointer's step back to its
                                                  reset value is not one Gray
                                                  step, but it crosses on the
                                                  same core edges as the reset
                                                  request, and read X enters
                                                  reset no later than the edge
                                                  after the stale value could
                                                  be loaded. Only when the
                                                  request's first stage
                                                  resolves late can one word of
                                                  a stale, stable entry be
                                                  read, just before the path
                                                  drops, and its code error
                                                  marks are then counted once
                                                  more.
front X      read X       lane X's synchronized   Two-flop synchronizer on
                          reset                   ``core_clk``. The reset stays
                                                  asserted until two lane clock
                                                  edges after the release, so
                                                  no pulse is missed.
read X       write X      Gray read pointer       Its step back to the reset
                                                  value comes while write X is
                                                  already in reset (lane reset)
                                                  or is being reset (core
                                                  reset).
core         read X,      ``core_rst_n``          Clears both sides and the
             write X                              whole core at once.
APB          core-pclk    transfer decode into    Taken from the ``presetn``
                          the commit request and  state held on ``pclk`` edges
                          the transfer gate,      and from registers that
                          CONTROL and SLOT_TABLE  change only on ``pclk``
                          into the transfer       edges, so a commit is whole
                          register                or none.
core-pclk    APB          core reset state,       One flop (PSLVERR) judges the
                          BUSY and commit         core reset, and the read data
                          acceptance into         port is gated with it. The
                          PSLVERR, snapshot copy  copy changes only on ``pclk``
                          into the read data      edges. The COMMIT read and
                          register                the COMMIT write's PSLVERR
                                                  are single bits.
core,        core-pclk,   commit and snapshot     Both ends are cleared by
core-pclk    core         toggles, transfer       ``core_rst_n``. The toggles
                          register, snapshot      use two-flop synchronizers,
                          register                and the data is held.
APB,         ``presetn``  both resets             Cleared at once only while
core-pclk    state flop                           both resets are asserted,
                                                  when nothing that reads it
                                                  runs.
front X      write X      word, word valid, lock  Under a core reset alone the
                          (same lane clock)       write side ignores its inputs
                                                  until its release, which
                                                  comes on a lane clock edge.
===========  ===========  ======================  ==============================

12. Sizes and margins
=====================

12.1 Slots and bandwidth
------------------------

One slot carries two symbols per MTP. At 540 Msymbols/s per lane, a slot
carries 2 x 540 / 64 = 16.9 MB/s. A stream needs 1024 x 18 / 8 = 2,304 bytes
per line of 1,312 pixel clocks, or 138.3 MB/s at 78.75 MHz and 140.5 MB/s at
80 MHz. Eleven slots give 185.6 MB/s. A line then takes 2,304 / 22 = 104.7
MTPs, or 838 lane cycles, which is 977 core cycles at 78.75 MHz.

12.2 Line segments
------------------

A line is 576 words. Fourteen segments of 144 words use 2,016 of the 2,048
words. A copy takes four segments. With skews of 0 to 656 cycles the reader
holds one line, both copies of the line under selection are held until the
later result, and each path is writing the next line, which gives the count
of Section 9.8.

12.3 Elastic buffer depth
-------------------------

A lane writes every 14.81 ns and never stalls. The write pointer reaches the
core through 12 ns of wire and two core flops, the read pointer returns the
same way, so an entry is seen free about six lane cycles after it was
written. Deskew holds up to 16 symbols of skew. Words are not aligned between
lanes, so the later BS word can come 16 + 7 = 23 symbols (42.6 ns) after the
earlier one. The pointer round trip then ends after lane edge 7, and with 8
entries the slot is needed again at edge 8, so depth 8 can overflow at the
signed-off pointer delay. Depth 10 is the default and the smallest built.
Depth above 10 adds tolerance for wander.

12.4 Latency
------------

Copy selection is one cycle after the later CRC result. Read address to pixel
port is four core cycles. Lane input to the start of a line's read is set by
the deadline of 2,096 cycles after the reference path's line start.

13. Floorplan and clock trees
=============================

13.1 Outline
------------

The die is a 1.6:1 rectangle with its long side east-west. The outline was
sized at the RTL freeze so that the standard cells of the scan-inserted
netlist and the eight SRAMs filled 45% of the core, and it is held at that
size. The utilization must stay between 44% and 46%. At the floorplan stage
of the layout at commit 15a2163 the synthesized netlist at ``EB_DEPTH`` 10
has 0.719 mm2 of cells, which scan flops raise by 0.117 mm2, and the SRAMs
take 2.276 mm2, so that together they fill 45.1% of the core. The outline is
given below.

=====================  ==========================
Item                   Size
=====================  ==========================
Die                    3,377.32 x 2,110.72 um
Core                   3,336.84 x 2,067.20 um
Core margin            20 um
SRAM                   683.10 x 416.54 um
SRAM halo              10 um
Gap between columns    120 um
=====================  ==========================

13.2 Memories and channels
--------------------------

The SRAMs form two columns and four rows against the east edge. Stream 1
takes rows 1 and 2 (south) and stream 0 rows 3 and 4. Rows 1 and 3 are in
orientation R0 and rows 2 and 4 in MX, so the read ports of each stream face
one shared channel, where its bank mux and read register are fenced. The
write ports face the south channel, the middle channel and the north channel,
whose west mouths hold the write registers and which are otherwise kept free
of logic by soft blockages. The channel heights of the 15a2163 layout are
listed below.

==========  ==========  =====================================
Channel     Height      Content
==========  ==========  =====================================
south       66.2 um     stream 1 write pins (row 1)
read_1      94.1 um     stream 1 read pins, bank mux
middle      80.3 um     write pins of rows 2 and 3
read_0      94.1 um     stream 0 read pins, bank mux
north       66.5 um     stream 0 write pins (row 4)
==========  ==========  =====================================

Each SRAM's top edge lies 0.8 um above a multiple of 6.9 um, where the
router reaches its pins.

13.3 Logic and pins
-------------------

The logic takes the west half. The four lane front ends and elastic buffers
lie along the west edge beside their pins, path A's units in the north-west
and path B's in the south-west. The APB registers lie in the south-west near
their pins. The pixel clock loop has no region of its own, and in the 15a2163
layout it was placed in the south of the west half, about 1,500 um west of
its pins. Pins are on met3 on the west edge and on met2 on the north and
south edges, and the east edge has none. The pin groups are given below, and
their coordinates in the integration description, Section 2.

=====================================  =========================================
Pins                                   Edge
=====================================  =========================================
lane_a0, lane_a1, lane_b0, lane_b1     west, A0 at the north end
pix0_*                                 north, above the west SRAM column
pix1_*                                 north, above the east SRAM column
apb_*, pclk, presetn                   south, within 10% to 42% of the width
scan_*                                 south, within 43% to 52% of the width
core_clk, core_rst_n, freq_*           south, within the 300 um that end
                                       40 um short of the south-east corner
=====================================  =========================================

13.4 Power
----------

Rails are on met1. Straps are on met4 (vertical, 1.6 um wide, one of each
net every 54.28 um) and met5 (horizontal, 3.2 um wide, one of each net every
40.8 um). Over each SRAM the met5 straps cross its met4 ``vccd1`` and
``vssd1`` rings and join them. The block's supply pins are its met5 straps,
whose positions and the block's share of the IR drop limit are given in the
integration description, Section 3. Signals are routed on met1 to met4.

13.5 Clock trees
----------------

``core_clk`` enters at the south-east corner, the corner farthest from the
elastic buffers. Its clock mux is fixed beside the pin. A ``clkbuf_16`` root
beside the mux drives a trunk of ``clkinv_16`` stations about 1,200 um apart,
and each tap branches from a station through a ``clkbuf_16`` and
``clkinv_16`` repeaters, with an even number of inversions. Taps lie beside
the four elastic buffers' read sides, the two unpackers, the APB registers,
the two line buffers, the two output units and the pixel clock loop. No tap
drives more than 400 sinks, so a larger unit gets several taps, and taps
that would fall over the SRAM array are moved into the gap between its
columns. The tree builder works below each tap
buffer. Clock gates take their clock from the net ahead of the tap buffer,
so that a gate and its own tree stand against the tap buffer and the tree
below it. The free registers of each tap and the registers behind each gate
are then padded to the latest of these groups. Each SRAM clock pin is driven
by a ``clkbuf_8`` beside the nearest flop, fed from the net ahead of that
flop's leaf buffer. The targets are an insertion of at most 4.0 ns at every
sink, so that the latest sink is judged, and a skew of at most 0.7 ns. Each
lane clock drives a local tree over its front end and the
write side of its elastic buffer, with at most 3.0 ns of insertion and 0.5 ns
of skew. ``pclk`` has a small tree in the south-west. ``scan_clk`` is built
as a balanced tree to the six clock muxes, so that in the shift mode every
domain's registers arrive within 1.0 ns of the mean.

The built trees gave the figures below in the project's clock report at ss
and ff, on estimated wires and without OCV derates, for the layout of
release 1.0 (15a2163) and for the ECO layout of release 1.1. Insertion is
given as the mean and the latest arrival at the registers and SRAM clock
pins. The latest sink of release 1.0 misses the 4.0 ns target, which was
then judged on the mean. The ECO of release 1.1 sizes the drivers of the
two late SRAM clock pins (run record of ECO 1) and brings every sink within
it, also on sign-off's extracted wires (3.845 ns latest at ss).

=================================  ===================  ===================  ==========
Tree                               1.0 ss               1.1 ss               Target
=================================  ===================  ===================  ==========
core_clk mean / latest / skew      3.768 / 4.068 /      3.767 / 3.988 /      4.0 / 0.7
                                   0.424                0.349
core_clk at ff                     1.515 / 1.617 /      1.515 / 1.606 /
                                   0.220                0.210
Lane clocks, latest                2.537 to 2.940       2.539 to 2.943       3.0
Lane clocks, skew                  at most 0.138        at most 0.222        0.5
Scan domains from their mean       -0.179 to +0.066     -0.176 to +0.066     1.0
(shift)
=================================  ===================  ===================  ==========

The arrivals on extracted wires, which the port budgets count from, are
given in the integration description, Section 4.

13.6 Compact outline
--------------------

Release 2.0 lays out the function of release 1.1 from synthesis in an
outline of at most four fifths of release 1's die area (5,702,880 um2), for
floorplans with less room. The edges and order of the pins, the targets and
the modes are those of release 1. The netlist is release 1.1's, synthesized
at ``EB_DEPTH`` 10.

13.6.1 Outline and core
~~~~~~~~~~~~~~~~~~~~~~~

The die is 3,020.16 x 1,887.60 um (5,700,854 um2, 1.6:1). With the 20 um
core margin of release 1, trimmed to whole rows and sites, the core is
2,979.88 x 1,844.16 um. The floorplan stage counts 0.723 mm2 of cells in the
synthesized netlist, which scan flops raise by 0.118 mm2, and 2.276 mm2 of
SRAMs, so that together they fill 56.7% of the core. The floorplan check
holds this figure within two points.

13.6.2 SRAM arrangement
~~~~~~~~~~~~~~~~~~~~~~~

Release 1's arrangement of two columns and four rows needs 4 x 416.54 =
1,666 um of height, which leaves 178 um of the compact core for the five
channels that took 401 um in release 1. Two rows of four SRAMs are used
instead, one along the south and one along the north core edge, with all the
logic in one band between them. The rows take 833 um of the height and
2,732 um of the width.

The arrangement follows the macro's pin edges. In orientation R0 the read
port has its data, clock and two address pins on the top edge, and five
address pins and its select on the east edge. The write port has its data,
mask and two address pins (38) on the bottom edge between 80 and 296 um from
the west corner, and seven address pins, its select, write enable and clock
(10) on the west edge within 185 um of the bottom. Two read address pins
also lie on the bottom edge, 616 um from the west corner. The south row is
placed in R0 and the north row in MX, so that both rows turn their read data
to the band. The write side of each row faces its edge channel, where its
wires run from the strips between the columns.

Stream 0 takes the two western columns and stream 1 the two eastern ones.
Bank b of a stream lies in the south row for b < 2 and in the west column of
its pair for even b. The second and fourth columns are mirrored (MY in the
south row, R180 in the north row), so that the write sides of columns two
and three face one gap and the read address pins of each pair face the gap
between its columns. The bank positions are listed below.

==========  =========  ===========  ==============================
Stream      Bank       Orientation  Lower left corner
==========  =========  ===========  ==============================
0           0          R0           (52.44, 81.06) um
0           1          MY           (797.64, 81.06) um
0           2          MX           (52.44, 1392.06) um
0           3          R180         (797.64, 1392.06) um
1           0          R0           (1540.54, 81.06) um
1           1          MY           (2265.50, 81.06) um
1           2          MX           (1540.54, 1392.06) um
1           3          R180         (2265.50, 1392.06) um
==========  =========  ===========  ==============================

The bank mux and read register of each stream are placed in the band
between its four banks, whose read data pins span 1,139 x 894 um, so that
the farthest pin lies 630 to 1,020 um from the register. The macro drives
its read data after the falling edge of its clock, so the buffered wire and
the bank mux have about 6 ns of the 12.5 ns period. Each read data pin may
drive only 27.56 fF, so each drives a buffer placed at the pin, as in
release 1. The path is judged at ss by sign-off on the SRAM's typical model
with a 10% derate, so its figures are estimates.

13.6.3 Strips and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 247.48 um of width that the columns leave is shared among the west
strip, three gaps and the east strip by the wires that each carries through
a row. A bank has 48 write pins and 7 read address pins on its far half. The
outer strips carry one bank's write pins, the middle gap two banks' write
pins, and the other gaps two banks' read address pins, the APB or test pins
in the south row and a pixel port in the north row. The east strip also
carries the south-east corner's pins and the core clock trunk. Vertical
wires in a strip use met2 and met4, about 3.2 tracks a micron less the met4
straps, and each strip is sized for about 1.6 wires a micron. The widths
between SRAM edges, as placed on the site grid, are given below. Each
includes the SRAM halo of 10 um on each side.

==============  ========  ==============================================
Strip           Width     Wires through the row
==============  ========  ==============================================
West            32.20 um  48 write (bank 0 or 2 of stream 0)
Gap 1           62.10 um  14 read address, 83 APB (south), 21 pix0
                          (north)
Gap 2           59.80 um  96 write (two banks)
Gap 3           41.86 um  14 read address, 47 test (south), 21 pix1
                          (north)
East            51.52 um  48 write, 35 corner pins and the core clock
                          trunk (south)
==============  ========  ==============================================

Each edge channel is 60 um high before its row is moved to the routing grid
(Section 13.2), so the south channel is 59.30 um and the north channel 57.32
um high. A channel carries at most 48 write wires in each direction from a
strip on met1 and met3, about 25 um of tracks, and the rest is halo and room
for the pin groups' jogs. The band is 894.46 um high (497.60 to 1,392.06 um)
and 2.665 mm2 in area, so the cells fill about a third of it before the
clock trees and repair. Soft blockages cover the strips and the edge
channels, so that the placer leaves them to wires and repair buffers.

13.6.4 Pins
~~~~~~~~~~~

The pins keep release 1's edges and layers. The west edge holds the four
lanes beside the band only, in four stretches of 183.6 um with 40 um
between them, lane A0 at the north end. The pixel ports and the APB and
test ports stand at the mouths of the gaps that lead to the band, so that
their wires run straight through a row. The pin groups are given below.

=====================================  =========================================
Pins                                   Edge and span
=====================================  =========================================
lane_a0, lane_a1, lane_b0, lane_b1     west, 517.60 to 1,372.06 um, A0 north
pix0_*                                 north, 736.59 to 796.59 um (gap 1)
pix1_*                                 north, 2,214.57 to 2,274.57 um (gap 3)
apb_*, pclk, presetn                   south, 716.59 to 816.59 um (gap 1)
scan_*                                 south, 2,214.57 to 2,274.57 um (gap 3)
core_clk, core_rst_n, freq_*           south, 2,900.16 to 2,980.16 um
=====================================  =========================================

13.6.5 Power grid
~~~~~~~~~~~~~~~~~

The grid is release 1's (Section 13.4): met1 rails, met4 straps of 1.6 um
every 54.28 um, and met5 straps of 3.2 um every 40.8 um, which cross every
SRAM's ``vccd1`` and ``vssd1`` rings and are the supply pins. The SRAM grid
covers all four orientations. The static drop is estimated from the logic's
power of release 1.1 (about 133 mW without the SRAMs) spread over the band,
2.75e-8 A/um2. A met1 rail between two met4 straps then drops about 7 uV,
and a met4 strap between two met5 straps about 9 uV. Sign-off feeds each
net over the met5 straps along their whole length, so that little more
adds to these. A chip that feeds the block only at the straps' ends adds
the strap itself, about 11.5 mV over the band's width and 3.7 mV across an
SRAM row, together about 1% of 1.60 V, within the 3% per rail of Section
1.1. Sign-off judges the drop with 5 mW for each active SRAM.

13.6.6 Clock, reset and scan-enable trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the south-east corner. Its mux, root and trunk are
those of Section 13.5, but the trunk climbs the east strip from the mux by
about 920 um to the mean height of the taps and runs about 2,240 um west
along the band to the westernmost tap, with an inverter station every
1,200 um. The taps and the tree below them are those of release 1. The write
port clock pin of each SRAM lies on its far side, about 385 um from the
band's nearest register, so it is driven by a ``clkbuf_16``. After the tree,
clock drivers are sized, and a leaf that cannot grow is copied for a gate,
until every clock gate and register clock pin sees at most 0.135 ns at tt on
estimated wires.

The lane clock muxes stand at the west edge beside their pins, and each lane
tree covers its front end and the write side of its elastic buffer. The
``pclk`` mux stands at the south edge below gap 1, and its tree climbs the
gap to the APB registers. ``scan_clk`` is balanced to the six muxes as in
release 1.

Each synchronized reset (the core reset, the four lane resets, the elastic
buffers' read and write side resets and the synchronized ``presetn``) and
``scan_en`` is built as a buffer tree from its source after placement,
before the clock trees. Earlier repair buffers on these nets are removed.
The sinks are split in halves by place until a leaf holds at most 24 sinks
within 200 um, a leaf buffer drives one leaf, and each buffer above drives
four below it from the centre of their group. A load beyond 700 um of its
driver (1,000 um for ``scan_en``) gets a repeater, which keeps each stage's
wire short against coupling. Cells are sized until every load sees at most
0.35 ns at ss, and the tree's nets are kept from later repair. The project's
tree report gives each tree's depth in buffers, its worst slew and its
earliest and latest arrival at ss, and fails on a depth over 12 or a slew
over 0.5 ns.

13.6.7 Spare cells
~~~~~~~~~~~~~~~~~~

Spare cells for a later metal-only change make up about 1% of the placed
standard cells, taps, fill and decap aside, which in the compact layout is
about 850 cells. They stand in clusters on a grid over every part of the
core with rows (the band, the strips and the edge channels), so that every
logic cell has a cluster within 150 um. A tile of the grid is at most
176.8 um on a side, so that no point of it lies more than 125 um from its
centre, and the other 25 um are left for legalization. A tile whose logic
still lies beyond that reach gets a cluster of its own.

The mix follows the cells that the release 1.1 patch needed: 626 gates, 64
inverters, 12 buffers, no multiplexer and 224 flops. Each cluster holds
gates (``a22o_1``, ``a21oi_1``, ``nand2_1``, ``a22oi_1``, ``a221oi_1``,
``o21ai_0`` and ``nor2_1`` in turn), one ``inv_2``, one ``dfrtp_1`` and a
``conb_1`` tie. Buffers, under 5% of the patch, get none. A cluster without
a ``core_clk`` register within 150 um takes a gate in place of its flop.

The clusters are created after global placement, after the scan chains are
stitched. Every input is tied to the cluster's tie, so that a spare flop is
held in reset, and a spare flop's clock pin joins the free ``core_clk`` net
of the nearest register, so that the tree builder gives it a leaf. The
gates and ties are kept from repair, and the flops are left free for the
tree builder. They add no port and no scan chain entry.

A metal-only change connects a spare by moving its inputs from the tie to
the signal nets (an unused input to its non-controlling value, the tie's
high output serving inputs that must be high), connecting its output to the
load, and routing the changed nets on met1 to met4. No cell moves, so the
base layers stay unchanged.

13.7 Release 2.1 metal-only change
----------------------------------

Release 2.1 brings function version 1.2 (Section 9.3) to the routed layout
of release 2.0 in the metal layers alone. Cells, their places, the fill and
every base layer stay as released. The change joins spare cells of Section
13.6.7 to the logic and routes the nets whose pins change.

13.7.1 Change
~~~~~~~~~~~~~

The RTL change is a patch on release 1.1's patched copy. A line with no
passing copy is selected black, so that its copies are freed at selection
as those of a line without a complete copy. A flag for each line entry,
set at selection when the line had a complete copy, keeps the reader from
counting the line as an underflow at its read start. The flag has no reset,
because it is read only for an entry whose selection has set it, so each
new flop takes the high output of its cluster's tie on ``RESET_B``. ID bits
1:0 change from 01 to 10.

Synthesis maps the changed line buffer afresh, so the netlist of release
2.1 shares few gates with the routed one. Copying the input cones of the
changed registers from the new netlist, as release 1.1 did, takes about 700
gates, close to every spare gate of the block. The patch is therefore cut
into the routed logic where the change enters it. Both netlists are
simulated on the same random values of every register, memory output and
port (``flow/eco2_patch.py``). A routed net, or a single load pin of one, is a
point of the patch where some function of it makes the next state of every
register behind it equal to the new netlist's. A load pin serves where the
net also feeds logic that must not change, such as the net that synthesis
made for a line's "no usable copy", which feeds both the black choice and
the error choice. Each point is fed by a gate or two of existing nets, or
by a small cone copied from the new netlist, and the loads of the point
move to that gate. Among the candidate points, those that claim most
targets are built on trial, and the one that claims most targets for each
gate that it adds is taken. The registers that the new netlist adds take the copied
cones of their inputs. Values of further seeds are then applied, and any
register that still differs is mended with those values added, until two
seeds in a row find no difference. The values prove nothing: the sign-off
equivalence check proves the layout's netlist against the release 2.1 RTL.

The patch is mapped by synthesis onto the spare functions alone
(``a22o_1``, ``a21oi_1``, ``nand2_1``, ``a22oi_1``, ``a221oi_1``,
``o21ai_0``, ``nor2_1``, ``inv_2``), and each gate and flop first takes the free
spare of its function nearest to the mean place of what it joins
(``flow/eco2_spares.py``), as Section 13.4 of the integration notes says.
The assignment is then improved: a gate or flop moves to another free spare
that can host it, or swaps spares with one of the same function, while the
sum of the squared half perimeters of the nets that they join falls. The
report prints each spare's distance to its loads and the chain of patch
gates whose net spans add up most. Constants come from the cluster's tie.

13.7.2 Layers and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare's pins are on li1, so its connections need mcon and met1 over the
pins, and the changed nets run on met1 to met4 as every signal does. The
change may therefore alter eight masks: mcon, met1, via, met2, via2, met3,
via3 and met4. The base layers, li1 (the vias' li1 pads lie inside the
pins), via4 and met5 stay as released, and the sign-off's frozen check
holds met5 and via4 together with the base layers.

Only the nets whose pins change are routed again: the nets of the patch,
the nets whose loads move, the nets that gain a spare input and the tie
nets of the used clusters. The router moves other wires to make way, so
while the changed nets are routed every other net is read as special
wiring, whose wires the router treats as fixed (``flow/eco2_def.py``). The
new routing is then put into the layout in place of the changed nets'
wiring, and a layer-by-layer comparison of the two GDS files
(``scripts/gds_layers.py``) lists the masks that differ. No clock, tree or
scan enable net is among the changed nets, and the connection stage stops
if one is.

Where a changed net keeps a marker beside held wiring, the held nets within
0.3 um of it are routed again in a further round, up to three rounds, and
are counted among the rerouted nets; clock, tree, scan enable and supply
nets are never taken. Antenna violations of the new wires are cured with
metal bridges alone, since a diode would add a cell, and vias to pins keep
their li1 pads inside the pins where the router can.

13.7.3 Goals
~~~~~~~~~~~~

The goals of the level are cells added 0, removed 0, resized 0 and moved 0,
and at most 400 nets rerouted. The first three are set by the method. The
bound of rerouted nets was not written before the first layout build. It
was set from that build's connection stage, which counted 396 changed nets
for 152 used spares (the patch's nets, the nets that gain or lose a pin and
the used clusters' tie nets), with 4 nets of margin.

13.7.4 Timing
~~~~~~~~~~~~~

The points lie on paths of the line buffer's selection and reader, whose
worst setup slack in the release 2.0 layout at ss on the layout tool's
extraction is 0.41 ns into ``free_map`` and 0.76 ns into ``reader_mask``,
and at least 1.0 ns into the other changed registers. The points themselves
have 2.0 ns or more of setup slack at ss, which a spare up to 150 um away
(about 0.3 ns of gate and 0.3 ns of wire at ss) keeps. The limiting path of
release 2.0 (``u_line_buffer_0.timing`` to ``u_output_0.h_active_end``,
+0.433 ns) is not touched. Hold at ff only gains from the added delay.

The builds did not bear this out: spares stood up to 547 um from their
loads, and chains of up to nine patch gates lie on paths into ``free_map``,
the copy and reader masks and the underflow events. The run record of
release 2.1 gives the figures.

14. Verification
================

The testbench (``tb/``) is self-checking and drives both links with source
models written from this specification. Each run goes through its scenarios
in order. Each scenario starts from a reset of the whole block, with new
source models and the clocks restarted at the phases of the run's start, so
it sees the same clock phases as when run alone. A run ends with BENCH
PASS. The reference model (``model/``) implements the coding of Sections 3,
6 and 7, the selection of Section 9.3 and the late copies of Section 9.9,
and its cases in ``tests/cases/`` are checked against the testbench's
source models. It also implements the symbol error counts of Section 4.3,
which its own self-test pins rule by rule, and which have no case file.

The runs and their scenarios are listed below.

==============  ==========================================================
Run             Scenarios
==============  ==========================================================
workload        workload
wander          wander
lane_skew       lane_skew
paths_in_step   bank_meet, line0_order_a, line0_order_b
path_join       path_join, late_join
path_drop       path_drop, drop_reuse, restart
copy_selection  crc_errors, selection, lost_vbid
packets         rs_packets, msa_mismatch
segment_limits  overflow, reference_behind, path_skew
resets          reset_core, reset_lane, reset_apb, core_clock_late
apb_regs        symbol_errors, apb_regs
past_deadline   skew_past_deadline, skew_far_behind
==============  ==========================================================

The scenarios are described below. A run takes its clocks from its first
scenario. The scenarios of run paths_in_step need equal lane clock phases on
both paths, so that both paths' words reach the line buffer together.

A code error is injected by sending one code group as ten ones, which is
valid at neither disparity and forms no K28.5 with its neighbours. The
groups after it are the encoder's own, so each such group gives one code
error (Section 3.2) and every symbol error count is known in advance.
Where the pixel ports are checked, these groups are placed in unallocated
slots and never in two adjacent words, so the streams and the lock are not
disturbed.

==================  =========================================================
Scenario            What it shows
==================  =========================================================
workload            sustained traffic on both streams at the timed core
                    period, prints FIGURE pixels_per_cycle
wander              30 lines across a vertical blank, +300 ppm on path A and
                    -300 ppm on path B, 8 symbols of lane skew, half a line
                    of path skew, no overflow and every line correct
lane_skew           0, 8 and 16 symbols of lane skew over every BS phase, a
                    BS of each stream on each lane in one MTP, and a lane
                    that falls 8 symbols further behind, after which path A
                    must lose and find its alignment again
path_join           path A up first and path B up first, the other joining
                    mid-frame
path_drop           one path lost mid-frame and recovered
crc_errors          CRC failures on each path and both, different Mvid on the
                    two paths, and line CRC packets that never arrive on one
                    path
rs_packets          correctable and uncorrectable nibble errors in MSA and
                    CRC packets
msa_mismatch        a timing field that differs between the paths, and an MSA
                    outside the frequency range
reset_core          core_rst_n alone in mid-traffic, an access in the first
                    cycle after it, and commits before and during it, with
                    the symbol error counts of every lane read with PSLVERR
                    in the reset and as zero after it
reset_lane          each lane reset alone in mid-traffic, with every symbol
                    error count kept, the lane's own register read first
                    after the release. Marks on the other lane of the path
                    while the lane is in reset count exactly, and that lane's
                    buffer does not overflow (Section 4.2).
reset_apb           presetn alone after an odd and an even number of
                    commits, with the symbol error counts kept and each of
                    their registers read in the first cycle after a release
core_clock_late     core_clk stopped across the release of core_rst_n while
                    path A's lanes run, with one and then two writes a lane
                    dropped before the third core clock edge, the second
                    after the second edge; FLAGS must show both lanes'
                    overflow after one drop and neither after two (Section
                    4.1), and none after a release with every clock
                    running. A last core reset clears path A's symbol
                    error counts, and both registers read zero from the
                    first access served after its release. The pixel ports
                    are not checked.
symbol_errors       code errors on each lane alone, up to all eight symbols
                    of a word, read exactly in both registers. At the first
                    lock and after a loss, marks after the candidate K28.5
                    and in raw word n + 1 are not counted and those in
                    n + 2 are. The four marked words that end a lock count,
                    and the next word and those while unlocked do not.
                    Every lane is filled to 0xFFFA and held at 0xFFFF by 40
                    more marks with no write dropped, and CLEAR_COUNTERS
                    clears the counts. A second clear is committed while
                    every lane carries marks from its setup phase on, and
                    each count must then lie between the marks sent after
                    BUSY read 0 and those sent from the setup phase
                    (Section 4.3). The pixel ports are not checked.
apb_regs            every register and the ID of release 1.1 (0x50440101),
                    a slot-table switch at ACT to tables of
                    13 slots a stream (the thirteenth ignored), and then test
                    mode (``scan_mode`` 1, ``scan_en`` 0) with every clock
                    from ``scan_clk`` at 50 ns, a lane reset held off and
                    lines checked
bank_meet           both paths' words meeting on one bank, with failures
                    alternating between the paths, every word of both queues
                    arriving
drop_reuse          path A dropped in the middle of a line, every later line
                    from path B, no segment lost
overflow            path B 600 cycles ahead of the reference with no
                    overflow, then 800 cycles ahead with its copies dropped
                    and flagged, and path A's lines shown
reference_behind    path A ahead of reference path B, with B's results late
                    or missing
selection           each rule of Section 9.3 under the release's function
                    version, including black lines counted as underflows
                    and, under version 1.2, lines of rules 4 and 5 shown
                    black and counted in LINE_ERROR alone
lost_vbid           one lost VB-ID on one or both paths, after which no path
                    drops
line0_order_a       both paths admitted in the same cycle, path B's line 0 40
                    cycles late, path A the reference
line0_order_b       as line0_order_a with path A's line 0 late, path A still
                    the reference
restart             both sources stop and both paths drop, black lines
                    follow, and both are admitted again at a new frame half a
                    line off the old one, whose line 0 is checked
late_join           path B primary with a MISC1 that differs from path A's,
                    admitted four lines behind A while A's line 2 waits for
                    its deadline, B the reference in every STATUS read from
                    its admission until A stops, line 2 shown from A, line 3
                    black, and B's frame phase taken after A drops
path_skew           path B 900 cycles behind reference path A, with B's
                    results after the deadline, the lines where A's copy
                    fails or is cut counted in LINE_ERROR and shown as the
                    release's function version gives, no overflow and both
                    paths admitted (Section 9.9)
skew_past_deadline  path B 2,200 cycles behind reference path A, every line
                    shown from A with no flag raised (Section 9.9)
skew_far_behind     path B 3,600 cycles behind reference path A, so that its
                    line starts come after the reader has started the next
                    line too, every line shown from A (Section 9.9)
==================  =========================================================

The RTL was frozen at commit f1b71cb. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, given in its
commit. One change followed, for the failing run past_deadline: a path other
than the reference opens a line entry only for a line that the reader has
not started (Section 9.9). With it and scenario core_clock_late, the
twelve runs of the testbench reach 96.9% of the RTL's lines and 96.1% of its
branches, and the mutation check catches 25 of 30 mutants over all modules,
short of the 26 required, and 18 of 20 in control logic (whole sign-off run
at commit 15ffca6).

Release 1.1 changes the RTL and the testbench by patches applied to copies
(Sections 4.2 and 4.3, and the run record of ECO 1).
The patched testbench keeps every check of release 1.0 and adds scenario
symbol_errors and the symbol error checks of the reset scenarios, within
the same twelve runs. They reach 97.0% of the patched RTL's lines and
96.1% of its branches, and the mutation check catches 25 of 30 mutants
over all modules and 18 of 20 in control logic, with the same five
survivors as release 1.0 (whole sign-off run of the ECO level at commit
e3226c3).

Release 3.0 patches release 1.1's copies again. Its testbench checks the
frequency word against the law of Section 10 at every change, and adds the
scenarios below. The first seven join the twelve runs: late_reference is
run in past_deadline, skew_segments_a and skew_segments_b in segment_limits,
novideo_copy and vbid_code_error in copy_selection, start_meets_free in
lane_skew and shown_word in packets. The last three need most of a frame,
with the sources' lines on their own pixel clock and ``core_clk`` following
the frequency word, so each is a run of its own, made by ``make
rel3_long_runs`` and not by the sign-off's bench, whose gate-level and mutant
runs repeat every run many times.

==================  =========================================================
Scenario            What it shows
==================  =========================================================
late_reference      reference path A misses two BS after a slot table commit
                    that meets its ACT sequence, so its line count falls two
                    lines behind; its late line starts are discarded and
                    every line is shown from path B with no underflow
skew_segments_b     path B 2,533 cycles ahead of reference path A, with
                    copies failing on either path; where the path ahead
                    fails, the reference's passing copy is shown
skew_segments_a     as skew_segments_b with path A 1,806 cycles ahead of
                    reference path B
novideo_copy        no-video flags and VB-ID pair errors on path A, with B's
                    copies of the following lines failing, shown from A
vbid_code_error     one code error in line 0's VB-ID of the path that leads
                    the first frame, after which every line is shown on
                    time from a passing copy
start_meets_free    both links at +300 ppm, path A's line start in the cycle
                    in which its copy of the line two before is freed, with
                    B failing that line, shown whole from A
shown_word          path A the reference with Mvid 4,779, primary B with
                    Mvid 4,781, the trim on B's base and the word changing
                    at most once a line, also over lines where B's copy
                    fails and A's is shown
frame_wrap          the output 35 cycles ahead of the reference at a frame
                    wrap, line 0 shown whole with no underflow
wander_late_leader  the wander conditions with the later path admitted
                    first, no segment overflow and every line correct from
                    line 753 of one frame to line 14 of the next
trim_offset         links at -300 ppm and the pixel clock at +90 ppm, path B
                    656 cycles behind, the read phase within 128 cycles of
                    the deadline on every line and B's passing copies shown
                    where A fails
==================  =========================================================
