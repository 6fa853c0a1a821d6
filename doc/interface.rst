.. ----------------------------------------------------------------------------
.. interface.rst   Perak-DPRX ports and registers
.. ----------------------------------------------------------------------------

=====================================
Perak-DPRX ports and registers
=====================================

1. Ports
========

Every output but ``apb_prdata`` is driven by a register. ``apb_prdata`` is
its register gated by the PSLVERR register (Section 1.4). Inputs are sampled
by registers of their own clock, and the resets are asynchronous.

1.1 Lanes
---------

The four lanes have the same ports, with X one of a0, a1, b0 and b1. They lie
on the west edge, A0 at the north end, then A1, B0 and B1.

==================  =====  ======  ============  ===============================
Port                Dir    Width   Clock         Description
==================  =====  ======  ============  ===============================
lane_X_clk          in     1       (clock)       recovered lane clock, 67.5 MHz
lane_X_rst_n        in     1       (async)       lane reset, active low
lane_X_data         in     80      lane_X_clk    ten-bit code groups, earliest
                                                 bit in bit 0
==================  =====  ======  ============  ===============================

The code groups are not aligned to the word. The front end finds the
alignment itself (specification, Section 3.3).

1.2 Pixel ports
---------------

The two pixel ports lie on the north edge, port 0 above the west SRAM column
and port 1 above the east column. Stream 0 drives port 0 and stream 1 drives
port 1.

==================  =====  ======  ============  ===============================
Port                Dir    Width   Clock         Description
==================  =====  ======  ============  ===============================
pixN_rgb            out    18      core_clk      R 17:12, G 11:6, B 5:0
pixN_de             out    1       core_clk      data enable, active high
pixN_hs             out    1       core_clk      horizontal sync, MSA polarity
pixN_vs             out    1       core_clk      vertical sync, MSA polarity
==================  =====  ======  ============  ===============================

One pixel is given per core clock while DE is high. The sync pulses follow
the MSA of the reference path, and VS changes in the cycle of an HS leading
edge. After ``core_rst_n``, until a path is first admitted, DE is 0, HS and
VS are at their inactive level (the polarity of the last accepted MSA, 0
before one), and RGB is 0. The output then starts at the first pixel of
line 0 of a frame, so that first line has no horizontal sync and that first
frame no vertical sync ahead of it. The timing then runs on, also while both
paths are down, and follows the frame phase of the reference path, which is
taken again at each vertical blank (Section 9.5 of the specification).
While it waits for that phase ahead of line 0, the output repeats the last
blanking line with its HS and lengthens it by at most 1,440 cycles. A
line without a complete copy, and every line while both paths are down, is
shown with normal DE and sync and RGB 0. In release 2.1, so is a line with a
complete copy but none that passed.

1.3 Frequency word, core clock and reset
----------------------------------------

These ports lie on the south edge, near the south-east corner.

==================  =====  ======  ============  ===============================
Port                Dir    Width   Clock         Description
==================  =====  ======  ============  ===============================
core_clk            in     1       (clock)       core clock from the synthesizer
core_rst_n          in     1       (async)       core reset, active low
freq_word           out    32      core_clk      f_core = word x 540 MHz / 2^32
freq_strobe         out    1       core_clk      one-cycle pulse with a new word
==================  =====  ======  ============  ===============================

The word is 626,349,397 after reset and always lies from 620,085,903 to
636,291,451. It changes at most once a line, and the steps that the
synthesizer must follow are given in the specification, Section 10.
``freq_strobe`` is high for one cycle in the cycle in which ``freq_word``
takes a new value, and once after reset.

1.4 APB
-------

The APB3 slave lies on the south edge, west half.

==================  =====  ======  ============  ===============================
Port                Dir    Width   Clock         Description
==================  =====  ======  ============  ===============================
pclk                in     1       (clock)       APB clock, 50 MHz
presetn             in     1       (async)       APB reset, active low
apb_paddr           in     12      pclk          byte address
apb_psel            in     1       pclk          select
apb_penable         in     1       pclk          access phase
apb_pwrite          in     1       pclk          write
apb_pwdata          in     32      pclk          write data
apb_prdata          out    32      pclk          read data
apb_pready          out    1       pclk          1 outside reset, no wait states
apb_pslverr         out    1       pclk          error, with the access phase
==================  =====  ======  ============  ===============================

Outside reset every access completes in its first access phase. A transfer
takes effect at the end of its setup phase, and the state of the core reset
is judged there, so a transfer whose setup phase falls in the first ``pclk``
cycle after the synchronized release is served normally. The release reaches
the block two ``pclk`` edges after ``presetn`` rises, and an access whose
access phase falls before it waits with PREADY low and is served in the first
cycle after it. PSLVERR is given for an address that is not in the map, a
write to a read-only register, and the cases of Section 3. A failed write changes nothing. A failed read returns 0.

1.5 Test
--------

The test ports lie on the south edge, east of the APB group.

==================  =====  ======  ============  ===============================
Port                Dir    Width   Clock         Description
==================  =====  ======  ============  ===============================
scan_clk            in     1       (clock)       scan shift clock, 20 MHz
scan_mode           in     1       (static)      1 in test: clocks from scan_clk,
                                                 resets held inactive
scan_en             in     1       scan_clk      1 shifts the chains
scan_in             in     22      scan_clk      chain inputs
scan_out            out    22      scan_clk      chain outputs
==================  =====  ======  ============  ===============================

In functional use ``scan_mode`` and ``scan_en`` must be 0. Chains 0 to 12 are
on ``core_clk``, chains 13 to 20 on the lane clocks (two each, A0 first), and
chain 21 on ``pclk``. Bit n of ``scan_in`` starts chain n, which ends at bit
n of ``scan_out``. The chain lengths, the way into shift and the port budgets
are given in the integration description (Perak-DPRX integration), Sections
5 and 7, and the pin positions in its Section 2.

2. Registers
============

2.1 Map
-------

The registers are 32 bits wide at word-aligned addresses. Fields not listed
read 0 and ignore writes.

=======  ==============  =====  ============  ===================================
Offset   Name            Type   Reset         Content
=======  ==============  =====  ============  ===================================
0x000    ID              RO     per release   block identifier 0x5044 (31:16),
                                              function version (major 15:8,
                                              minor 7:0), values of each
                                              release in the table below
0x004    CONTROL         RW     0x00000006    bit 0 PRIMARY (0 path A, 1 path B),
                                              bit 1 PATH_A_ENABLE, bit 2
                                              PATH_B_ENABLE
0x008    COMMIT          RW     0x00000000    write: bit 0 COMMIT, bit 1
                                              CLEAR_COUNTERS; read: bit 0 BUSY
0x010    STATUS          core   0x00000000    see Section 2.2
0x014    FLAGS           core   0x00000000    see Section 2.2
0x020    CRC_FAIL_A      core   0x00000000    path A copies failing CRC, stream 0
                                              bits 15:0, stream 1 bits 31:16
0x024    CRC_FAIL_B      core   0x00000000    path B, as CRC_FAIL_A
0x028    LINE_ERROR      core   0x00000000    lines with a complete copy and
                                              none passing, stream 0 15:0,
                                              stream 1 31:16
0x02C    UNDERFLOW       core   0x00000000    lines without a complete copy,
                                              as LINE_ERROR
0x030    RS_CORRECTED    core   0x00000000    corrected codewords, path A 15:0,
                                              path B 31:16
0x034    PACKET_DROPPED  core   0x00000000    dropped packets, as RS_CORRECTED
0x038    SYMBOL_ERROR_A  core   0x00000000    symbols with a code error, lane
                                              A0 bits 15:0, lane A1 bits 31:16
0x03C    SYMBOL_ERROR_B  core   0x00000000    lane B0 15:0, lane B1 31:16
0x040    FREQ_WORD       core   0x25555555    frequency word in use
0x100    SLOT_TABLE_0    RW     0xAA555554    slots 0 to 15, slot s in bits
                                              2s+1:2s
0x104    SLOT_TABLE_1    RW     0x00002AAA    slots 16 to 31
0x108    SLOT_TABLE_2    RW     0x00000000    slots 32 to 47
0x10C    SLOT_TABLE_3    RW     0x00000000    slots 48 to 63
=======  ==============  =====  ============  ===================================

Type "core" is a read-only register whose value comes from the core clock
domain. The counters are 16 bits and stop at 0xFFFF. FREQ_WORD reads as
0x25555555 (626,349,397) after ``core_rst_n``. The symbol error counts are
taken as the specification, Section 4.3, gives them.

The ID that each release reads is listed below.

=======  ==========  ================  =====================================
Release  ID          Function version  Change of function
=======  ==========  ================  =====================================
1.0      0x50440100  1.0               first release
1.1      0x50440101  1.1               SYMBOL_ERROR_A and SYMBOL_ERROR_B
                                       added
2.0      0x50440101  1.1               none, compact outline
2.1      0x50440102  1.2               lines of selection rules 4 and 5
                                       shown black
3.0      0x50440103  1.3               line selection and frame phase
                                       (specification, Sections 5.4 and
                                       9), frequency trim (Section 10) and
                                       reset crossings (Sections 2.2 and
                                       11)
3.1      0x50440104  1.4               segments taken back from any
                                       unselected copy of the other path
                                       (Section 9.2), wait ahead of line 0
                                       (Section 9.5), and no CRC_FAIL_A
                                       or CRC_FAIL_B count for a line that
                                       is not reported (Section 9.3)
=======  ==========  ================  =====================================

In release 1.0 an access to offset 0x038 or 0x03C ends with PSLVERR, as for
any address outside the map.

A line that has a complete copy but none that passed (rules 4 and 5 of the
specification, Section 9.3) is counted in LINE_ERROR. Under every function
version but 1.2 it is shown from that copy. Under function version
1.2 it is shown black, and it is still counted in LINE_ERROR alone, so
UNDERFLOW and FLAGS 7:6 keep to lines without a complete copy under every
version.

2.2 Status and flags
--------------------

STATUS shows levels and FLAGS sticky events. The fields are listed below.

=========  ======  ===========================================================
Register   Bits    Field
=========  ======  ===========================================================
STATUS     3:0     lane locked: A0, A1, B0, B1
STATUS     5:4     path aligned (deskew): A, B
STATUS     7:6     path framed (MTP): A, B
STATUS     9:8     path up: A, B (lanes locked, aligned, framed, and an
                   MSA of either stream accepted since then)
STATUS     11:10   stream 0 admitted paths: A, B
STATUS     13:12   stream 1 admitted paths: A, B
STATUS     14      stream 0 reference path (0 A, 1 B)
STATUS     15      stream 1 reference path
STATUS     17:16   MSA timing fields differ: stream 0, stream 1
FLAGS      3:0     elastic buffer overflow: A0, A1, B0, B1
FLAGS      5:4     line segment overflow: stream 0, stream 1
FLAGS      7:6     underflow (line without a complete copy): stream 0,
                   stream 1
=========  ======  ===========================================================

FLAGS and the counters, the symbol error counts among them, are cleared by
``core_rst_n`` and by a commit with CLEAR_COUNTERS set. ``presetn`` does not
clear them, and neither does a lane reset.

At path skews above 656 cycles a copy whose CRC result comes after its
deadline counts as missing, so LINE_ERROR also counts lines whose reference
copy failed while the other path's copy passed. The segment overflow flag is
then set when a copy of the path ahead of the reference is dropped for lack
of a free segment. No field reports the skew itself (specification, Section
9.9).

2.3 Configuration commit
------------------------

CONTROL and SLOT_TABLE_0 to 3 are held in the ``pclk`` domain and take no
effect until they are committed. Writing COMMIT with bit 0 set copies them
into a transfer register and starts a toggle handshake to the core. BUSY reads
1 until the core has taken the copy. The core then uses the new CONTROL from
the next vertical blank of each stream, and the new slot table from the next
ACT sequence of each path (specification, Section 5.2). CLEAR_COUNTERS acts
only together with COMMIT and takes effect when the core takes the copy. An
event in the same cycle as the clear is lost. A write to COMMIT with bit 0
clear is accepted and does nothing. At the nominal clocks BUSY reads 1 for
three ``pclk`` cycles after the commit's setup phase.

Both ends of the handshake and the transfer register are reset by
``core_rst_n``, synchronized into ``pclk``, and never by ``presetn``. A
``presetn`` alone therefore never loses a commit, and the core keeps the last
committed configuration while CONTROL and SLOT_TABLE return to their
defaults. These registers and the transfer decode follow ``presetn`` on
``pclk`` edges, so a commit is always decided from a whole, stable table
(Section 3).

3. Requests that meet
=====================

The outcome of each case in which two requests can meet on one address or
resource is given below.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Both path writers address one bank in one   Path A writes in that cycle, path
cycle                                       B in the next. No word is lost.
Both path writers request a segment in      Path A is served first, path B in
one cycle                                   the next cycle.
A commit while ``core_rst_n`` is asserted   PSLVERR. Nothing is sent, and the
or its release has not reached ``pclk``     commit is not applied later.
A commit while BUSY is 1                    PSLVERR. The earlier commit goes
                                            on.
A commit that completes while an ACT        The order is free. The table that
sequence is under way                       is pending at the fourth ACT
                                            header is used. A commit whose
                                            BUSY cleared before the first ACT
                                            header is always used.
A read of a core-backed register while      PSLVERR, read data 0.
the core is in reset
A read of a core-backed register whose      The whole value of the last
setup phase ends as ``core_rst_n`` is       snapshot, or PSLVERR with read
asserted                                    data 0.
A read of a core-backed register while      The value of one recent snapshot
its value changes                           of the whole status block is
                                            returned. All core-backed
                                            registers come from the same kind
                                            of snapshot, taken at most 64
                                            ``pclk`` cycles before the read.
A write to CONTROL or SLOT_TABLE during a   The write is kept in ``pclk`` and
commit                                      is not part of the commit under
                                            way.
An access while ``presetn`` is asserted     Not accepted. PREADY is 0 while
                                            the APB logic is in reset, so no
                                            transfer completes. CONTROL and
                                            SLOT_TABLE are set to their
                                            defaults on the ``pclk`` edges
                                            that follow, so no write is kept.
A commit whose setup phase ends at the      The commit is applied whole, with
first ``pclk`` edge after ``presetn`` is    the values written before
asserted                                    ``presetn``, or not at all. PREADY
                                            is 0 in its access phase, so the
                                            transfer does not complete. After
                                            the release CONTROL and
                                            SLOT_TABLE read their defaults,
                                            and values that are still needed
                                            must be written and committed
                                            again.
==========================================  ==================================
