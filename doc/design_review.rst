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
