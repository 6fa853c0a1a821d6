.. ----------------------------------------------------------------------------
.. design_review.rst   Findings of the plan reviews
.. ----------------------------------------------------------------------------

=====================================
Perak-DPRX design review
=====================================

1. Plan review
==============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below changed the plan. The last
column names the test or run that covers it, and Section 3 gives the result
of each at the as-built layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Seven 288-word segments: with path B 656 cycles behind A, CRCs at the
       end of blanking and the output 656 cycles late, all seven segments are
       in use at A's word 288 and A drops every line.
     - serious
     - Fourteen 144-word segments in the same 2,016 words, and a fixed read
       deadline.
     - Bench scenario ``wander`` (overflow flag never set); line-slot models in
       ``model/`` at the deadline.
   * - DR-2
     - Whole MSAs compared: each source measures Mvid against its own link
       clock, so the MSAs differ in most frames and only the primary is used,
       even when it fails its CRC.
     - serious
     - Only the timing fields are compared. A path that is down is left out.
       The pixel clock loop follows the shown path.
     - Bench scenarios ``crc_errors`` (different Mvid, CRC errors on the primary)
       and ``msa_mismatch``.
   * - DR-3
     - A two-word deskew window covers about 2 symbols in the worst phase, so
       8 symbols of skew with the BS last in a word loses alignment.
     - serious
     - Deskew holds back the early lane's buffer reads and shifts only by the
       sub-word offset.
     - Bench scenario ``lane_skew`` (0, 8 and 16 symbols over all eight BS phases).
   * - DR-4
     - The output phase depends on which path came up first, so one join
       order shows black lines and the other overflows.
     - serious
     - Selection at the later result or the deadline. A path is admitted at
       the next vertical blank, where the frame phase is taken from the
       earlier admitted path.
     - Bench scenario ``path_join`` (A first and B first).
   * - DR-5
     - The two ends of the configuration handshake had different resets, so
       ``presetn`` alone faked a commit and ``core_rst_n`` alone lost or
       repeated one.
     - serious
     - Both ends and the transfer register are reset by ``core_rst_n`` only.
       A commit during the core's reset ends with PSLVERR.
     - Bench scenarios ``reset_apb`` and ``reset_core`` (odd and even commit
       counts, access in the first cycle after reset).
   * - DR-6
     - At depth 6 the pointer round trip fills the elastic buffer with no
       ppm offset.
     - moderate
     - Depth 8, 10 or 12 only (raised to 10 and 12 by R2-5 below).
     - Bench scenario ``lane_skew`` at 16 symbols and +300 ppm, no overflow.
   * - DR-7
     - A single core clock tap at the centre of the west half gives 4 to 5 ns
       of insertion at the slow corner and breaks the 0.7 ns skew.
     - serious
     - A placed trunk with taps by each sink group, built from ``clkinv_16``
       stations and repeaters with ``clkbuf_16`` branch starts, and clock
       gates fed ahead of each tap.
     - Trial clock tree at placement and the built tree, reported by the
       project's clock script at ss and ff.
   * - DR-8
     - An unbalanced scan clock fails the sign-off window on port registers
       in shift mode.
     - serious
     - ``scan_clk`` is a balanced tree to the six clock muxes.
     - Sign-off timing in ``shift`` at ss and ff, and the clock script's mean
       arrival per domain.
   * - DR-9
     - One chain per lane holds 1,055 to 1,375 flops against the planned
       1,000.
     - moderate
     - Two chains per lane. The core's 12,500 flops then set 13 core
       chains, 22 in all (12,504 core flops in the 15a2163 layout).
     - Scan shift simulation through all 22 chains, lengths reported.

2. Second review
================

A second reading of the plan and the requirements gave the cases below. Each
was checked against the specification, and each held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Path A leads B by 100 cycles and B's CRC packets are uncorrectable.
       Both copies of line N are held until the deadline, so at A's fourth
       segment of line N+1 all fourteen are in use and A's good copy is
       dropped.
     - serious
     - A path's result counts as missing, and so failed, at the end of that
       path's horizontal blanking (its next BE). The deadline remains only
       for a path that has stopped.
     - Bench scenario ``crc_errors`` (B's CRC packets never arrive, overflow flag
       never set); message model in ``model/``.
   * - R2-2
     - The frequency word had no reset value or bound, so an MSA of another
       mode, or Mvid 0, could slow or stop the core clock and lock the block
       up through its own clock, and a large Mvid could overspeed it.
     - serious
     - Reset value 626,349,397. The word, trim included, is held from 1%
       below nominal up to 80 MHz, and a word out of range is refused.
     - Bench scenario ``msa_mismatch`` (an out-of-range MSA leaves the word);
       unit test of ``pixel_clock_loop``.
   * - R2-3
     - A deadline timed from the earlier path's CRC result can expire before
       the later path's valid CRC when the sources place their CRC packets at
       opposite ends of the blanking.
     - serious
     - The deadline is timed from the reference path's line start, at 2,096
       cycles, which covers the latest result at 1,968.
     - Bench scenarios ``wander`` and ``crc_errors`` with the CRC packet placed
       at either end of the blanking.
   * - R2-4
     - Deskew sees both streams' BS symbols and can pair stream 0's BS on one
       lane with stream 1's on the other, which is within the tolerance but
       aligns the lanes 11 symbols apart.
     - serious
     - An alignment is accepted only when the next SR symbols of both lanes
       coincide. Otherwise the search starts again from the next BS.
     - Bench scenario ``lane_skew`` (BS of both streams in one MTP, then a lane
       falling 8 symbols further behind, after which path A must lose and
       find its alignment again); unit test of ``path_deskew``.
   * - R2-5
     - With 16 symbols of skew and unaligned words, the later BS word comes
       23 symbols after the earlier one. At the signed-off 12 ns pointer
       delay the freed entry is seen after lane edge 7, so depth 8 overflows,
       while an RTL run without wire delay passes.
     - moderate
     - ``EB_DEPTH`` 10 is the default and the smallest built.
     - Derivation in the specification (elastic buffer depth), and the
       project's Gray-bus check of the 12 ns bound at sign-off. No RTL run
       can show it, because RTL has no wire delay.

3. Status at the as-built layout
================================

The RTL was frozen at commit f1b71cb and changed once after it (design
specification, Section 14), and the layout was built at commit 15a2163. The
result of the run that covers each finding is listed below. The bench runs
are those of the whole sign-off run at 15a2163, and the layout checks were
run on its layout with the parasitics that sign-off extracted.

========  ===================================================  ===================
Item      Result                                               Run
========  ===================================================  ===================
DR-1      ``wander`` passed, overflow flag never set           sign-off at 15a2163
DR-2      ``crc_errors`` and ``msa_mismatch`` passed           sign-off at 15a2163
DR-3      ``lane_skew`` passed                                 sign-off at 15a2163
DR-4      ``path_join`` passed                                 sign-off at 15a2163
DR-5      ``reset_apb`` and ``reset_core`` passed              sign-off at 15a2163
DR-6      ``lane_skew`` passed                                 sign-off at 15a2163
DR-7      core_clk 3.768 ns insertion, 0.424 ns skew at ss     clock report of the
          (1.515 and 0.220 ns at ff)                           built trees
DR-8      scan domains -0.179 to +0.066 ns from the mean at    clock report of the
          ss, shift setup and hold met at every corner         built trees, and
                                                               sign-off at 15a2163
DR-9      22 chains of 557 to 962 flops, each shifting its     scan shift
          pattern through                                      simulation
R2-1      ``crc_errors`` passed, overflow flag never set       sign-off at 15a2163
R2-2      ``msa_mismatch`` passed                              sign-off at 15a2163
R2-3      ``wander`` and ``crc_errors`` passed                 sign-off at 15a2163
R2-4      ``lane_skew`` passed                                 sign-off at 15a2163
R2-5      Gray buses worst bit 0.818 ns, skew 0.174 ns at ss   Gray bus check
          (0.258 and 0.045 ns at ff), against 12.0 and 1.0 ns
========  ===================================================  ===================

The unit tests and the line-slot models are not part of the sign-off run,
and no result of theirs at 15a2163 is recorded.

4. Review of ECO 1 (release 1.1)
================================

The symbol error counters of release 1.1 and the ECO plan that adds them to
the routed database of release 1.0 (run record of ECO 1, Sections 1 and 2)
were reviewed against the requirements, the specification change and the
plan alone, by working concrete cases through them. The findings and what
was done about each are listed below. Severity is given as for the plan
review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - Lane A1 held in reset while A0 runs: if the deskew held A0 on a BS
       waiting for A1, A0's buffer would drop every write and its count
       would stop.
     - serious
     - The released deskew reads both buffers freely while either lane is
       not locked. Section 4.2 of the specification now states it.
     - Bench, marks on A0 while A1 is held in reset (run ``resets``).
   * - E1-2
     - "Gated with the buffer's read" left open which read: a read request
       without head valid would add a stale head's marks every cycle.
     - moderate
     - The marks are taken when the deskew removes a valid head word, and
       the specification says so.
     - Bench scenario ``symbol_errors``: after a lock loss the next word and
       the words while unlocked do not count, and every lane reads exactly
       0xFFFA, which a model counting on head valid alone fails.
   * - E1-3
     - A count register without reset adds a word read before
       ``core_rst_n`` at the first edge after release.
     - moderate
     - The mark registers are reset by ``core_rst_n`` and are not cleared by
       CLEAR_COUNTERS.
     - Bench, reads in the first cycle after the core reset (run
       ``resets``).
   * - E1-4
     - The core cycle of a clear cannot be seen at the ports, so "lost in
       the cycle before the clear" cannot be tested.
     - moderate
     - The specification bounds the clear by the commit's setup phase and
       the first read of BUSY as 0.
     - Bench, marks across a commit with CLEAR_COUNTERS.
   * - E1-5
     - The new sentence that ``presetn`` leaves the counts readable rests on
       the ``pclk`` snapshot copy being reset by the core reset alone.
     - moderate
     - The copy and both handshake ends are reset by the core reset, as the
       interface description, Section 2.3, gives for the handshake.
     - Bench, reads in the first cycle after ``presetn`` (run ``resets``).
   * - E1-6
     - A lane reset clears the buffer's head valid at any moment. A register
       behind the popcount can take a glitch of the sum, 15 for a word of at
       most 8 marks.
     - moderate
     - The register takes the eight gated marks, each of which holds its
       mark or 0, and the sum is formed after it.
     - Structure of the RTL change. Not simulated, since no zero-delay run
       shows it.
   * - E1-7
     - A new gate that connects only to new cells has no start cell to
       average, and a mean over clock or reset nets pulls every flop to the
       centre of thousands of sinks.
     - moderate
     - Means are iterated over new and start cells, nets of more than 32
       pins left out, and the new cells are then spread by a global
       placement among the locked start cells.
     - ECO netlist stage log (displacement), slack of the ECO layout.
   * - E1-8
     - A new flop far from its clock peer loads that leaf with a long wire
       and can break the 150 ps clock pin slew.
     - moderate
     - Each new flop takes the leaf of its nearest peer with the same clock
       source, and the stage reports the largest distance.
     - Clock report and sign-off clock checks on the ECO layout.
   * - E1-9
     - A new flop entered just ahead of a synchronizer's second stage puts a
       flop between the two stages in the chain.
     - serious
     - No synchronizer stage is a place of entry.
     - Crossings check and scan shift simulation on the ECO layout.
   * - E1-10
     - The plan's sweep and the moved clock buffer fail a frozen placement
       with no exception, and no goal bounds the ECO.
     - serious
     - The swept cells and the moved and resized clock drivers are listed
       with a reason, and the plan derives goals for cells added, removed,
       resized and moved and for nets rerouted.
     - Sign-off frozen and goals checks of the ECO level.
   * - E1-11
     - A repair that upsizes a locked start cell with no free site beside it
       moves it or overlaps its neighbour.
     - moderate
     - Repair may not touch start cells and buffers their nets instead.
     - Frozen placement, cells_moved goal.
   * - E1-12
     - A new cell under an existing met1 wire makes the router move an
       untouched net, a Gray pointer bit among them.
     - moderate
     - Accepted and counted in nets_rerouted, and the Gray bus check runs
       again on the ECO layout.
     - nets_rerouted goal, Gray bus check on the ECO layout.
   * - E1-13
     - A snapshot packed in address order would shift FREQ_WORD's register
       names; the copied cones duplicate the deskew read logic; copied
       decode gates would load the APB port nets ahead of their buffers.
     - moderate
     - New snapshot fields sit above the old ones, so every kept register
       keeps its function. The duplicated read logic is accepted and
       counted. A port source is taken at its input buffer's output.
     - Sign-off equivalence and RTL checks of the ECO level, cells_added
       goal.
   * - E1-14
     - An antenna diode never drives a load, so a sweep by loads removes
       every diode or none.
     - moderate
     - A diode is removed only with its deleted net. Tap, fill and decap
       cells are never swept.
     - Antenna check on the ECO layout.
   * - E1-15
     - A clock buffer from an inverting trunk station can invert the gate's
       clock, and one clkbuf_16 keeps 150 ps only up to about 133 fF.
     - moderate
     - The new driver copies the branch buffer and takes the branch buffer's
       own input, so the polarity is kept. Its slew is measured.
     - Clock report at tt on sign-off's parasitics.
   * - E1-16
     - The late SRAM clock pins are judged on estimated wires only, and the
       rule's basis is not stated.
     - moderate
     - The clock report gives the latest sink on estimated wires and on
       sign-off's extracted parasitics, and judges both.
     - Clock report of the ECO layout.
   * - E1-17
     - No bench change was named for the new rules, and the release bench
       reads ID 0x50440100.
     - moderate
     - The bench patch adds the checks to the existing runs (Section 14 of
       the specification).
     - Whole sign-off run of the ECO level.
   * - E1-18
     - Crossing entries or exceptions named by a pattern that the new
       snapshot bits miss would leave them unlisted.
     - moderate
     - The crossing entries name the snapshot buses whole.
     - Crossings check of the ECO level.
   * - E1-19
     - Firmware that reads and then clears loses the counts of up to 67
       ``pclk`` cycles.
     - moderate
     - The integration description advises reading differences without
       clearing.
     - None, a usage note.
   * - E1-20
     - "Every delivered word counts" is false for a word delivered while the
       write side is still in reset.
     - minor
     - The rule now counts every word written into the buffer.
     - Specification, Section 4.3.
   * - E1-21
     - The snapshot was cited in the wrong section of the interface
       description.
     - minor
     - Cited as Section 3.
     - None.
   * - E1-22
     - The ``pclk`` chain must take all 64 new ``pclk`` flops.
     - minor
     - Chain 21 goes from 557 to 621 flops, and the integration description
       gives the new lengths.
     - Scan shift simulation of the ECO layout.
   * - E1-23
     - A popcount behind the read strobe lengthens the read path.
     - minor
     - The marks are registered first (E1-6), and the sum is formed from
       registers.
     - Sign-off slack of the ECO level.

5. Review of the compact outline (release 2.0)
==============================================

The plan of the compact outline (specification, Section 13.6) was reviewed
against the requirements, the derivative's requirements and the plan alone,
with the SRAM macro's LEF and Liberty and the kit's technology LEF, by
working concrete cases through it. The findings and what was done about each
are listed below. Severity is given as for the plan review. The figures of
the covering runs are given in the run record of the compact outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C2-1
     - At a 212 um grid the band alone takes 75 clusters, and the strips and
       edge channels about 32 more. With the five kinds of cell that the
       release 1.1 patch used in each cluster, 1% of the cells cannot meet
       the 150 um rule. The plan gave no count, pitch, metric or mix, and
       put spare flops in the edge channels, far from any tap.
     - serious
     - The placed block holds about 85,000 cells, so 1% is about 850
       spares. The pitch is derived as 176.8 um (the diagonal of a tile
       within 125 um of its centre, 25 um left for legalization), and every
       bin with free rows is covered, strips and channels too. The mix is
       derived from the patch (gates, one inverter, one flop with reset).
       Buffers and multiplexers, each under 5% of the patch, get none. A
       cluster holds a flop only where a ``core_clk`` register lies within
       150 um, and a gate otherwise.
     - Floorplan check of the compact layout: cluster count, mix, share,
       farthest logic cell, and the planted missing cluster.
   * - C2-2
     - The read data pins of a stream's four banks span 1,139 x 894 um, so
       the bank mux lies 630 to 1,020 um from the farthest pin, not within
       450 um. Each pin may drive only 27.56 fF.
     - moderate
     - The distance is restated. Each SRAM output drives a buffer placed at
       its pin, as in release 1, and the path from the falling edge to the
       read register is judged at ss by sign-off, on the typical SRAM model
       derated by 10%.
     - Sign-off slack and electrical checks of the compact level.
   * - C2-3
     - The east strip holds 73 wires at the plan's density and carries 83
       and the core clock trunk. Gap 1 is 59.8 um against 60.6 um needed,
       while the west strip and gap 2 have room to spare.
     - moderate
     - The widths are derived again from the wire counts: west 32, gap 1
       62, gap 2 60, gap 3 42 and east 51.48 um.
     - Floorplan check (strip widths against the plan). Global route
       without overflow.
   * - C2-4
     - The trunk's length was given as 2,600 um, and no insertion estimate
       was made for the new outline, while release 1.1 met the latest sink
       by 12 ps.
     - moderate
     - The trunk as built climbs 920 um to the taps' mean height and runs
       2,240 um west, with two inverter stations. The latest sink is judged
       on estimated wires and on sign-off's parasitics.
     - Clock report of the compact layout at ss, both extractions.
   * - C2-5
     - The drop was said to lie in the vias, while a met5 strap fed at its
       ends drops 11.5 mV over the band's width, 0.8% at 1.60 V.
     - moderate
     - Sign-off feeds each net over the block's supply pins, its met5
       straps, along their whole length. The estimate now adds the strap
       for a chip that feeds the block at its edges, which stays within
       3%.
     - Sign-off IR drop of the compact level.
   * - C2-6
     - The plan gave no measure against crosstalk on clock, reset and scan
       enable nets, which run beside dense buses in the strips, and release
       1.1 had reset nets that a neighbour could move by 0.62 and 0.67 of
       the supply.
     - moderate
     - The reset and scan enable trees limit a buffer's reach to 700 um
       (resets) and 1,000 um (scan enable), and every stage log's crosstalk
       warnings are read for these nets and the clocks against a third of
       the supply. No shielding is drawn, because the layout tool has no
       shielding command.
     - Crosstalk reading of the compact layout.
   * - C2-7
     - The 6.9 um row rule does not put the SRAMs' met3 side pins on the
       met3 grid: the north row's 16 side pins lie 0.05 um off their
       tracks.
     - moderate
     - No change. The rule is the one that routed in release 1, and the
       router reaches every SRAM pin off the track.
     - Router and sign-off routing check without a marker.
   * - C2-8
     - Strip widths, the far-side write pin count (38 on the far edge and
       10 on the side edge), the write clock pin's distance (about 385 um)
       and the lane pin spans did not match the coordinates or the LEF.
     - minor
     - Corrected in Section 13.6.
     - Floorplan check, which prints the strip widths.

6. Review of the metal-only change (release 2.1)
================================================

The plan of the metal-only change (specification, Section 13.7) was
reviewed against the requirements, the change request and the plan alone.
The review came after the first layout builds of the change, not before
them, so its findings act on the builds that follow. Each finding and what
was done about it is listed below. An item marked open has no fix in the
layout yet and is listed in the run record of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
   * - R21-1
     - The plan gave no bound of rerouted nets before the first build.
     - high
     - The bound (400) is stated in Section 13.7.3, with the plain note
       that it was set from the first build's 396 changed nets. The third
       build routed 275 nets again.
     - The frozen check of the level's whole run on the third build (8 of 8
       items passed) and its goals.
   * - R21-2
     - A function is in about 75 of the 176 clusters, so its nearest spare
       can lie about 230 um away, and a point needs a leg into the spare and
       one out to its loads, about 2 ns for two gates in series at ss.
     - high
     - Open. The first assignment took spares up to 1,461 um from their
       loads, because the 152 spares that the patch needs exceed the
       clusters near the line buffers. Points at single load pins cut the
       patch to 97 spares, and an assignment that moves and swaps spares
       while the squared net spans fall brought the farthest to 547 um
       (third build), still beyond 150 um; setup at ss then missed by
       9.043 ns in the whole run.
     - Assignment report (``spares.rpt``) and sign-off setup at ss.
   * - R21-3
     - A spare takes a point's whole fanout, up to ten loads and 250 um of
       wire on an x1 cell, which can break the slew limit.
     - high
     - Open. No load limit per spare is set yet. The whole run on the third
       build found 397 pins over the slew limit and 49 over the capacitance
       limit at ss, the worst on spare outputs (``spare_62_1/Y`` 112.8 fF
       against 26.56 fF).
     - Sign-off slew, capacitance and setup on the release 2.1 layout.
   * - R21-4
     - Points are chosen by function alone, and ``free_map`` has 0.41 ns of
       setup slack at ss in release 2.0.
     - high
     - Open. The chosen points have 2.0 ns or more at ss on the layout
       tool's extraction, but the search does not require it. In the third
       build three spares in series on the path into ``free_map`` (0.41 ns
       of slack in release 2.0) take 4.77 ns at ss on the layout tool's
       extraction; three gates at about 0.3 ns each would still exceed
       that slack, so such a point needs a slack bound, not only nearer
       spares.
     - Sign-off setup into ``free_map`` and ``reader_mask``.
   * - R21-5
     - A flag that is only set, or that is read before any selection after
       reset, would hide an underflow or read unknown.
     - high
     - No fault. The flag is written at every selection (1 when the line
       had a complete copy, 0 otherwise), and a read start finds an entry
       only when it is pending or selected, in which case the selection
       happens in the same cycle or earlier.
     - Bench scenario ``failed_lines`` and the four-state simulation.
   * - R21-6
     - core_clk skew had 8 ps of margin, a patch wire beside a leaf adds
       coupling, and new or lightened paths can lose hold at ff.
     - medium
     - Open until the level's clock report and whole run.
     - Clock report on both extractions, sign-off hold at ff.
   * - R21-7
     - The new flops join no chain and have no reset, so their state is
       unknown in every scan capture.
     - medium
     - Open. The integration notes must state the untested logic.
     - Scan shift simulation through every chain.
   * - R21-8
     - The mapping list held no flop function, and the proof must pair the
       spare flops with the RTL's flags.
     - medium
     - Each new register takes a spare ``dfrtp_1`` with ``RESET_B`` on the
       cluster tie's high output (``flow/eco2_spares.py``). The equivalence
       proof of the whole run on the third build failed on 42 registers
       (Section 5 of the run record), so the pairing is not shown yet.
     - Equivalence of the release 2.1 layout against its RTL.
   * - R21-9
     - The ID bits are folded into the APB read logic, so no tie can move.
     - medium
     - Confirmed. The patch rewires both read data bits (``prdata[1:0]``)
       through copied cones, in the pclk domain. In the third build those
       cones were wrong for other addresses (SLOT_TABLE at 0x10c read
       0x5a5a595a for 0x5a5a5958 in the gate-level bench), because random
       address words seldom read a given register.
     - Bench ID read (0x50440102) and APB output timing at ss.
   * - R21-10
     - Rerouting the whole of a net that gains a spare input moves the wires
       to its other loads, and antenna repair by diodes would add cells.
     - medium
     - A net that only gains pins keeps its wiring, and only the new branch
       is routed. No diode is inserted: antenna violations of the new wires
       (40 in the third build) are cured with metal bridges, and the whole
       run's antenna check passed.
     - Sign-off antenna check and setup of the limiting path.

7. Review of the mended function (release 3.0)
==============================================

The plan changes of function version 1.3 (specification, Sections 2.2, 2.3,
5.4, 9.2 to 9.9, 10 and 11) were reviewed against the requirements and the
plan alone, by working concrete cases through them. The review recomputed
the figures of the trim (natural frequency 1/86.4 rad per line, damping
0.741, peak error 35.3 cycles near line 94 for a base 700 ppm off, a base
step of 810 ppm peaking at 41 cycles), the deadline margin, and the segment
counts of Section 9.8 for skews of 0 to 656 cycles, and found them to hold.
It also found the leader of the first frame and the numbering after a lost
VB-ID as stated, for the skews and orders it tried. Its findings and what was
done about each are listed below. R30-3, R30-7 and R30-8 are mended in
function version 1.4 (release 3.1), and an item marked open has no fix. The
review runs (``make rel3_review_runs``) play the cases of R30-2, 3, 7 and 8
on a further copy of the testbench (``eco/tb3_review.patch``), and all four
pass on release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
   * - R30-1
     - In the wander run the two sources send Mvid 4,777 and 4,780, 628 ppm
       apart. With the base taken from the path of the copy shown, one
       failed copy of the primary moves the word by 628 ppm, and a primary
       that fails every other line moves it by about 630 ppm every line.
     - moderate
     - The base follows the primary path while it is admitted, and the
       reference otherwise. A copy taken from the other path for a failed
       line does not move it (Section 10).
     - Bench run ``shown_word``, whose primary fails some lines, and the
       bench's check of every word step against the law of Section 10.
   * - R30-2
     - In the first frame after the paths come up, the path ahead loses line
       0's VB-ID. The later path's line 0 then starts the count and that
       path leads the frame, so the path ahead holds each copy for its skew
       plus the deadline. At 656 cycles of skew all 14 segments are in use.
     - moderate
     - Open. The reference's copies are kept, since it takes segments back
       from the path ahead (Section 9.9), so each line is still shown from
       the reference's copy, but the other path's copies are dropped for
       that frame.
     - Review run ``late_leader_first_frame`` (656 cycles of skew). Every
       line is shown whole with no underflow, and stream 0 peaks at 14 of 14
       segments without overflow.
   * - R30-3
     - Both paths drop and are admitted again on a frame whose line 0 lies
       more than about 784 cycles behind the output's own. The output's own
       line 0 start then selects line 0 before the reference's copy is
       complete, and line 0 is shown black and counted as an underflow.
     - moderate
     - Counters that would reach line 0 more than 128 cycles ahead of an
       awaited frame start wait ahead of it, so line 0 is read at its
       deadline (Section 9.5).
     - Review run ``rejoin_far_behind`` (900 cycles behind), and bench run
       ``rejoin_line0`` (900 and 1,120 cycles behind), which checks one DE
       run per line, whole HS pulses and no line error or underflow.
   * - R30-4
     - An access whose access phase falls before the synchronized release of
       ``presetn`` waits with PREADY low, which the port table's "no wait
       states" did not allow for.
     - moderate
     - The interface description, Section 1.4, gives the outcome.
     - Bench run ``resets`` (scenario ``reset_apb``) makes an access in the
       first cycle after the release. No scenario holds an access phase
       across the release.
   * - R30-5
     - ``presetn`` is asserted within the setup window of the ``pclk`` edge
       that ends a COMMIT's setup phase. The single flop that records the
       reset state for the transfer decode can resolve late, and the commit
       request and the load of the transfer register could then disagree.
     - moderate
     - Open. A second flop would close it, but would also delay the decode
       after the release, which the first access after a release needs.
     - None. A zero-delay run cannot show it, and no other check was made.
   * - R30-6
     - A lane reset pulse of 2 ns. The write side of the buffer can leave
       reset before the core side enters it, and then sees the read pointer
       step back.
     - minor
     - The integration notes, Section 6, require a pulse of at least 40 ns.
     - None.
   * - R30-7
     - A line with a lost VB-ID is not reported, but its CRC packet is still
       judged against the last line that ended, so it would count in
       CRC_FAIL_A or CRC_FAIL_B for a copy that never existed.
     - minor
     - A failing result is counted only for a line of which the path holds
       a copy, or for one of the last two lines that it reported (Section
       9.3).
     - Review run ``vbid_lost_crc``, and scenario ``unreported_crc`` of bench
       run ``copy_selection`` (no-video flag and VB-ID pair errors).
   * - R30-8
     - In R30-3's rejoin with the other path 1,312 cycles behind, its line 0
       start comes after line 0 was selected, but inside the window in which
       every line counts as ahead (Section 9.9), so an entry opens that only
       the next frame's line 0 frees.
     - minor
     - Mended with R30-3. Line 0 is read at its deadline, after B's line 0
       start, which joins the entry of the line.
     - Review run ``rejoin_line_skew``, which checks that FLAGS reads 0
       after the counters are cleared.

8. Review of function version 1.4 (release 3.1)
===============================================

The plan changes of function version 1.4 (specification, Sections 9.2, 9.3,
9.5 and 9.9) were reviewed against the requirements and the plan alone. The
review recomputed the segment counts of Section 9.8 for skews of 0 to 656
cycles with the new take-back (at most 12 in use, 13 with 256 cycles of
extra delay, so the take-back never acts in the sized range), the trim's
response to the read phase of a line 0 held back by the wait, and the CRC
counts around lines that are not reported, and found them to hold. Its
findings and what was done about each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
   * - R31-1
     - Path A alone is admitted after both paths dropped, and the output's
       own line 0 comes while A is in its vertical blank. A then drops, or
       loses its line 0's VB-ID. The plan gave the frame start as the wait's
       only end, so the output would stop its sync.
     - serious
     - The frame start is awaited only while a path is admitted and the
       reference stays in its vertical blank, or the frame count runs, and
       the counters go on at once when it is no longer awaited (Section
       9.5).
     - Bench run ``rejoin_blank``, scenario ``rejoin_drop_wait``.
   * - R31-2
     - A path is admitted at the start of its vertical blank and the
       output's own line 0 comes one cycle later. The counters would hold
       for 44,079 cycles, a blanking line 33.6 line periods long with a
       single HS.
     - moderate
     - The counters repeat the blanking line with its HS while the frame
       start is more than a line period and 128 cycles away, so the last
       blanking line grows by at most 1,440 cycles (Section 9.5).
     - Bench run ``rejoin_blank``, scenario ``rejoin_early_blank``.
   * - R31-3
     - Counters that would reach line 0 exactly 128 cycles ahead of the
       frame start fell under neither of the two rules of Section 9.5.
     - minor
     - 128 cycles or less falls under the older rule.
     - None. No run places line 0 at exactly 128 cycles.
   * - R31-4
     - A packet of a line that is not reported could be read as a result
       for the last line that ended, one of the path's last two reported
       lines, and counted.
     - minor
     - Section 8 states that a result carries its packet's line number.
     - Scenario ``unreported_crc`` of bench run ``copy_selection``, and
       review run ``vbid_lost_crc``.
   * - R31-5
     - Path B is the reference and A runs 1,600 cycles ahead. A's copy of
       line N has failed and its copy of N+1 waits for its result when B
       runs short. The take-back drops A's copy of N+1 and keeps the failed
       one, so a failure of B's copy of N+1 then shows a failing line.
     - minor
     - Open. It needs skews beyond the 656 cycles that the sizes cover and
       two failures, and Section 9.9 accepts lost copies there.
     - None.
   * - R31-6
     - Figures outside the changes: the stream rate of Section 12.1, the
       977 cycles of Section 9.4 given at 80 MHz, and the pair rate of
       Section 8.
     - minor
     - Corrected to 138.3 MB/s, 977 cycles at 78.75 MHz (993 at 80 MHz)
       and 12 pairs per eight lane words. The conclusions hold.
     - None needed.
