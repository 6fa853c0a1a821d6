.. ----------------------------------------------------------------------------
.. integration.rst   Perak-DPRX placement in the chip
.. ----------------------------------------------------------------------------

=====================================
Perak-DPRX integration
=====================================

1. Design
=========

Perak-DPRX is delivered as one flat hard block, ``perak_dprx``, in sky130hd.
It holds its standard cells, eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, the clock trees and 22 scan chains. The block is supplied through
its met5 straps (``VPWR`` and ``VGND``) and uses met1 to met4 for signals.
Its function, ports and registers are given in the design specification and
in the interface description (Perak-DPRX ports and registers). The block is
not yet signed off. The whole sign-off run at commit 15a2163 ended open on
the mutation score of the testbench alone (Perak-DPRX, Status).

Every figure in this document names the run that made it. Where a table is
introduced as coming from one run, each figure in it is from that run. The
main figures of the block are listed below, from the whole sign-off run at
commit 15a2163.

===============================  ======================================
Figure                           Value
===============================  ======================================
Die                              3,377.32 x 2,110.72 um (7.129 mm2)
Core                             3,336.84 x 2,067.20 um, origin at
                                 (20.24, 21.76) um
Cells after synthesis            63,413
Registers                        18,589
Cells placed in the layout       84,581
Standard cell area               981,933 um2
SRAM area                        2,276,308 um2
Power, typical corner            171.9 mW (estimate, Section 8)
Worst setup slack, both modes    +0.974 ns (func, ss)
Worst hold slack, both modes     +0.070 ns (func and shift, ff)
===============================  ======================================

2. Outline and pins
===================

The die is a rectangle with its origin at the south-west corner. The logic
lies in the west half and the SRAM array in two columns against the east
edge (design specification, Section 13). The east edge has no pins.

The pins of each group are listed below with the span of their centres along
the edge, in um from the die origin, as placed in the 15a2163 layout. Pins on
met3 are 1.36 um apart, and pins on met2 0.92 um apart. Within a group, bit 0
of a bus lies at the west or south end.

=====  ==========================================  =====  ======================
Edge   Pins, in order from the west or south end   Layer  Span (um)
=====  ==========================================  =====  ======================
west   lane_b1_data[39:0], lane_b1_rst_n,          met3   y 406.30 to 516.46
       lane_b1_clk, lane_b1_data[79:40]
west   lane_b0 group, same order                   met3   y 728.62 to 838.78
west   lane_a1 group, same order                   met3   y 1,095.82 to 1,205.98
west   lane_a0 group, same order                   met3   y 1,592.22 to 1,702.38
south  pclk, presetn, apb_psel, apb_penable,       met2   x 1,250.05 to 1,325.49
       apb_pwrite, apb_pready, apb_pslverr,
       apb_paddr, apb_pwdata, apb_prdata
south  scan_clk, scan_mode, scan_en, scan_in,      met2   x 1,655.77 to 1,698.09
       scan_out
south  freq_word, freq_strobe, core_rst_n,         met2   x 3,037.61 to 3,068.89
       core_clk
north  pix0_rgb, pix0_de, pix0_hs, pix0_vs         met2   x 2,504.93 to 2,523.33
north  pix1_rgb, pix1_de, pix1_hs, pix1_vs         met2   x 2,684.33 to 2,702.73
=====  ==========================================  =====  ======================

Pixel port 0 lies above the west SRAM column and pixel port 1 above the east
column. The core clock group ends 308 um short of the south-east corner.

3. Power
========

3.1 Grid and supply pins
------------------------

The block's supply pins are its horizontal met5 straps. Inside the block,
met1 rails join vertical met4 straps, which join the met5 straps. Over each
SRAM the met5 straps cross the macro's met4 ``vccd1`` and ``vssd1`` rings and
are joined to them. The SRAMs need no other supply connection. The
straps of the 15a2163 layout are listed below, in um from the die origin.

==============  =================  =================
Item            VGND               VPWR
==============  =================  =================
Layer           met5               met5
Width           3.2                3.2
Pitch           40.8               40.8
First centre    y 31.96            y 52.36
Offset          10.2 above the     30.6 above the
                core's south edge  core's south edge
Last centre     y 2,071.96         y 2,051.56
Straps          51                 50
Length          x 20.24 to         x 20.24 to
                3,357.08           3,357.08
==============  =================  =================

The chip's grid joins the block on met5, with chip straps laid over
the block's straps at the same width, pitch and centres. The block's straps
stop 20.24 um inside the die edge at the west and east ends. Inside the
block, the met4 straps are 1.6 um wide, one of each net every 54.28 um.

3.2 IR drop
-----------

Static IR drop is limited to 3% of the supply on each rail. The block's
share, from the whole sign-off run at 15a2163, is listed below. It was
computed with each met5 strap pin of the block taken as an ideal supply. It
therefore covers only the drop from the straps down to the cells.

======  ==========  ========  ===============================================
Rail    Drop        Share     Worst point
======  ==========  ========  ===============================================
VPWR    0.941 mV    0.052%    u_line_buffer_1.u_bank2 at (2,202.25, 806.83)
VGND    0.940 mV    0.052%    u_line_buffer_1.u_bank0 at (2,202.25, 296.23)
======  ==========  ========  ===============================================

The chip keeps the rest of the limit, 2.95% of 1.8 V (53.1 mV) on each rail,
from its supply to the block's met5 straps. That share must also cover the
drop along the straps themselves, which the block's figure takes as zero. In
the same run the block drew 171.9 mW at the typical corner, of which the
SRAMs took 75.5 mW (Section 8).

4. Clocks
=========

Seven clocks enter the block. Each functional clock passes a clock mux
(``u_clock_mux_*``) beside its pin, which selects ``scan_clk`` when
``scan_mode`` is 1, and then drives its tree. The entry points in the 15a2163
layout are listed below.

============  ======  ====================  ==================================
Clock         Edge    Pin centre (um)       Tree
============  ======  ====================  ==================================
core_clk      south   x 3,068.89            trunk and taps over the west half
                                            and the SRAM channels
lane_a0_clk   west    y 1,647.98            lane A0 front end and buffer
lane_a1_clk   west    y 1,151.58            lane A1 front end and buffer
lane_b0_clk   west    y 784.38              lane B0 front end and buffer
lane_b1_clk   west    y 462.06              lane B1 front end and buffer
pclk          south   x 1,250.05            APB registers, south-west
scan_clk      south   x 1,655.77            balanced to the six clock muxes
============  ======  ====================  ==================================

The insertion of each tree is given below, from the whole sign-off run at
15a2163 on extracted wires. Insertion is the mean arrival at the tree's
registers, taken midway between early and late arrival, and skew is the
latest register less the earliest. The port column gives how far the port
registers of the clock lie from that mean, as sign-off reports it. The
SRAM clock pins are not counted. The tree targets themselves are judged on
the project's clock report (design specification, Section 13.5).

============  =========  =======  ========  =========  =======  ========
Clock         ss mean    ss skew  ss port   ff mean    ff skew  ff port
============  =========  =======  ========  =========  =======  ========
core_clk      3.649 ns   0.329    0.110     1.392 ns   0.154    0.062
lane_a0_clk   2.558 ns   0.118    0.052     0.920 ns   0.045    0.010
lane_a1_clk   2.487 ns   0.132    0.010     0.898 ns   0.047    0.012
lane_b0_clk   2.759 ns   0.153    0.023     0.985 ns   0.052    0.007
lane_b1_clk   2.503 ns   0.134    0.013     0.904 ns   0.048    0.012
pclk          2.179 ns   0.117    0.072     0.768 ns   0.048    0.031
scan_clk      4.654 ns   0.563    0.293     1.752 ns   0.302    0.167
============  =========  =======  ========  =========  =======  ========

The scan clock figures are in the shift mode, over all 18,589 registers.

5. Port timing
==============

Each port budget counts from the arrival of its clock at the block's
registers, taken as the register nearest the mean insertion of Section 4 at
each corner, and not from the clock pin. An input may change no earlier than
that arrival and must be stable within its maximum delay after it. An output
changes after that arrival and gives the chip its maximum delay for wire and
capture ahead of the next edge, and the chip's receiver may need no hold
time past the arrival of the launching edge. A source or receiver clocked at
the edge at the clock pin is therefore early by the insertion, which must be
taken from these budgets or balanced in the chip's tree.

The budgets and the worst slack inside the block are listed below, from the
whole sign-off run at 15a2163. Setup slack is the worst at ss and hold slack
the worst at ff.

==================  ===========  ====  ===========  ===========  ========  =======
Ports               Clock        Dir   Max (ns)     Min (ns)     Setup     Hold
==================  ===========  ====  ===========  ===========  ========  =======
lane_X_data         lane_X_clk   in    5.9 (40%)    0.0          +6.206    +0.107
pixN_*              core_clk     out   5.6 (45%)    0.0          +3.638    +0.403
freq_word,          core_clk     out   4.4 (35%)    0.0          +4.878    +0.545
freq_strobe
apb inputs          pclk         in    11.0 (55%)   0.0          +2.596    +0.140
apb outputs         pclk         out   11.0 (55%)   0.0          +5.544    +0.594
scan_in, scan_out   none         both  12.0         not checked  +8.692    n/a
resets              none         in    12.0         not checked  +6.823    n/a
==================  ===========  ====  ===========  ===========  ========  =======

In the functional mode ``scan_in`` and ``scan_out`` are bounded as
asynchronous ports, and each reset is bounded to its synchronizers. The
budgets of the shift mode are in Section 7. Inputs are timed with a
``sky130_fd_sc_hd__buf_4`` as their driver and outputs with 10 fF of load.

6. Resets
=========

Each reset is released through two-flop reset synchronizers in the domains
that it clears. The synchronizers are listed below with the way in which
each reset is asserted. A lane reset and ``core_rst_n`` are combined ahead of
the synchronizer of the write side of that lane's elastic buffer. The core
side of the buffer takes the lane's synchronized reset as data, so it enters
and leaves a lane reset on ``core_clk`` edges.

==============  =============  ==============================  ===========================
Reset           Synchronized   Clears                          Asserted
                on
==============  =============  ==============================  ===========================
core_rst_n      core_clk       the core units, the frequency   at once
                               word to 626,349,397, the core
                               side of every elastic buffer
core_rst_n      pclk           APB end of the configuration    at once
                               handshake
core_rst_n      pclk           copy of the status snapshot     on ``pclk`` edges
lane_X_rst_n    lane_X_clk     lane X front end                at once
lane_X_rst_n    lane_X_clk     write side of elastic buffer X  at once
or core_rst_n
lane_X_rst_n    core_clk       core side of elastic buffer X   on ``core_clk`` edges,
                                                               from the lane's
                                                               synchronized reset
presetn         pclk           PREADY, PSLVERR, read data      at once
                               register
presetn         pclk           CONTROL, SLOT_TABLE_0 to 3      on ``pclk`` edges
==============  =============  ==============================  ===========================

The resets need no order among themselves, and each may be applied alone
with the others released (design specification, Section 2.2). A release
takes effect at the second rising edge of the synchronizer's clock. The core
side of an elastic buffer enters a lane reset at the second ``core_clk`` edge
after ``lane_X_rst_n`` is asserted, and leaves it two ``core_clk`` edges after
the lane's own synchronizer releases it. A pulse on ``lane_X_rst_n`` must
last at least 40 ns, so that the core side has entered the reset before the
write side leaves it. A shorter pulse can let the write side see the read
pointer step back, and the lane's overflow flag can then be set.

CONTROL and SLOT_TABLE_0 to 3 take their defaults on ``pclk`` edges, so
``pclk`` must run while ``presetn`` is asserted for them to be cleared during
the reset. With ``pclk`` stopped they are cleared at the edges that release
``presetn``. A COMMIT whose setup phase ends at the first ``pclk`` edge after
``presetn`` is asserted is applied whole or not at all (interface
description, Section 3).

At power up the order below is recommended, so that no domain leaves reset
on an unsettled clock:

1. Hold all six resets low. The frequency word takes its reset value as soon as
   ``core_rst_n`` is low, with or without ``core_clk``, and the
   synthesizer can start from it.
2. Release ``core_rst_n`` once ``core_clk`` is stable.
3. Release each ``lane_X_rst_n`` once its PHY's clock is stable, and
   ``presetn`` once ``pclk`` runs.

If ``core_rst_n`` is released while ``core_clk`` is stopped and a locked
lane runs, that lane's elastic buffer fills and drops writes before the core
side leaves reset, and those drops set its overflow flag only when their
number is odd (design specification, Section 4.1). Clear FLAGS after such a
start by a commit with CLEAR_COUNTERS set, or keep to the order above.

An APB access to a core-backed register ends with PSLVERR until the release
of ``core_rst_n`` has reached ``pclk`` (interface description, Section 1.4).
While ``scan_mode`` is 1 the synchronizer outputs are held inactive, and
the resets then have no effect on the registers.

7. Test
=======

7.1 Scan ports and chains
-------------------------

Each ``scan_in`` bit feeds the chain of the same number, which ends at the
``scan_out`` bit of that number. The chains are listed below, with their
lengths from the scan shift simulation of the 15a2163 layout.

=========  ========  ============  ===========================================
Chains     Domain    Flops         Clock mux
=========  ========  ============  ===========================================
0 to 12    core      961 or 962    ``u_clock_mux_core``
13, 14     lane_a0   691 each      ``u_clock_mux_lane_a0``
15, 16     lane_a1   691 each      ``u_clock_mux_lane_a1``
17, 18     lane_b0   691 each      ``u_clock_mux_lane_b0``
19, 20     lane_b1   691 each      ``u_clock_mux_lane_b1``
21         pclk      557           ``u_clock_mux_pclk``
=========  ========  ============  ===========================================

Chains 0 and 6 hold 961 flops and the other core chains 962. The 22
chains hold 18,589 flops, which are all the registers of the block. The
SRAMs are not in any chain. In release 3.0 the ``pclk`` domain holds one
register more than in release 2.0 (the ``presetn`` state of the APB
decode), so chain 21 is one flop longer.

7.2 Entering shift
------------------

Shift is entered and left as follows:

1. With ``scan_clk`` low, set ``scan_mode`` to 1. The six clock muxes then
   pass ``scan_clk`` and the reset synchronizer outputs are held inactive.
2. Set ``scan_en`` to 1 and shift on ``scan_clk`` at up to 20 MHz (50 ns).
   The longest chain takes 962 cycles to load.
3. Set ``scan_en`` to 0 for capture cycles on ``scan_clk`` (Section 7.4).
4. To leave test, stop ``scan_clk``, set ``scan_mode`` to 0 and apply all
   six resets.

The clock muxes are plain cell muxes, and a change of ``scan_mode`` can pass
a short clock pulse. The state held at the entry is therefore lost. The
registers hold scan data after a test, and the block must be reset before
functional use. While ``scan_mode`` is 1 the pixel ports, ``freq_word`` and
``freq_strobe`` carry scan data, and the synthesizer must ignore them.

7.3 Shift timing
----------------

In the shift mode the data ports are timed against ``scan_clk``, counted
from its mean arrival at the registers (Section 4). The budgets are listed
below, with the worst slack from the whole sign-off run at 15a2163.

==========================  ======  =========  ========  ========  =======
Ports                       Dir     Max (ns)   Min (ns)  Setup     Hold
==========================  ======  =========  ========  ========  =======
scan_in, lane data, APB     in      20.0       0.0       +22.427   +0.086
scan_out, pixel ports,      out     20.0       0.0       +25.270   +0.446
freq_*, APB
==========================  ======  =========  ========  ========  =======

7.4 Capture timing
------------------

From release 3.0 on, capture cycles (``scan_mode`` 1, ``scan_en`` 0) are
timed as a mode of their own on ``scan_clk`` at 50 ns, with the port budgets
of Section 7.3, and the block's constraints hold a capture set beside those
of the functional and shift modes. In capture the first stage of each Gray
pointer synchronizer takes the pointer register of the other domain, both
clocked by ``scan_clk``. Where the capture hold of such a bus would fail,
the layout gives every bit of the bus the same delay cell, so that hold can
be met there while the bus keeps its skew within 1.0 ns in the functional
mode. No flop then needs to be masked in capture.

Capture cycles are not timed in releases 1.0 to 2.1. On the routed release
2.0 layout the first stage of the write pointer synchronizers misses hold in
capture by up to 0.052 ns at ss and 0.135 ns at ff (5 and 15 of the 40
first-stage flops, capture timing on the layout flow's own extraction). Up
to release 2.1 the tester must therefore mask the 40 first-stage flops
listed below in every capture cycle. In the netlist each is the scan flop
whose instance name starts with the register name given.

==============  =====================================================================
Buffer          Flops to mask in capture
==============  =====================================================================
u_elastic_a0    ``u_sync_write_gray.stage_1[4:0]``, ``u_sync_read_gray.stage_1[4:0]``
u_elastic_a1    ``u_sync_write_gray.stage_1[4:0]``, ``u_sync_read_gray.stage_1[4:0]``
u_elastic_b0    ``u_sync_write_gray.stage_1[4:0]``, ``u_sync_read_gray.stage_1[4:0]``
u_elastic_b1    ``u_sync_write_gray.stage_1[4:0]``, ``u_sync_read_gray.stage_1[4:0]``
==============  =====================================================================

8. SRAMs
========

The SRAM macro has a timing view at the typical corner only (1.8 V, 25 C).
The assumptions made for it are listed below. Each figure that rests on them
is an estimate.

======================  =====================================================
Item                    Assumption
======================  =====================================================
Timing at ss and ff     the typical view, derated by 10% late and early
Address and mask slew   held to the block's 0.75 ns limit in place of the
                        macro's 0.04 ns, the edge of its tables
Power                   4.44 mW each from the typical view at the workload
                        run, plus 5 mW each added by the block's limits,
                        9.44 mW each and 75.5 mW for all eight
Antenna                 0.06 um2 of gate area taken for each input by the
                        layout's antenna repair, since the macro's LEF gives
                        none
======================  =====================================================

The power figures above are from the whole sign-off run at 15a2163, in which
the worst address slew at an SRAM was 0.622 ns at ss. The SRAM paths must be
checked again with characterized slow and fast views when these exist.

9. Routing over the block
=========================

The block's signals use met1 to met4, and met5 carries only its supply
straps. The abstract obstructs li1 to met4 over the whole outline and leaves
met5 free outside the strap pins, so that the chip's grid can join the
straps. Chip signals must not be routed over the block on met5, because the
straps take most of it and the block's IR figure assumes the chip's straps
lie over its own (Section 3). Chip signals reach the block only at its pins,
from outside the outline.

10. Views
=========

10.1 Files
----------

The views of a level are built from its routed layout and from the
sign-off run that judged that layout, so the sign-off run comes first::

    make final
    make signoff
    make views

Release 1.0's views are written to ``build/views`` and release 1.1's to
``build/eco1/views`` (``make eco1_views``). Another level takes the same
rules with its own ``LAYOUT_DIR`` and ``VIEW_SIGNOFF``. The views of
release 1.0 made at 15a2163 came before these rules. They rest on the
layout flow's own extraction and have nominal delay arcs, and they are made
again by the same commands. The files are listed below.

==========================  ===================================================
File                        Content
==========================  ===================================================
perak_dprx.gds              layout with the SRAM layouts merged in
perak_dprx.lef              abstract: outline, pins on their edges and layers,
                            obstruction over li1 to met4, supply pins on met5
perak_dprx_ss.lib           timing model at ss 1.60 V 100 C, functional mode
perak_dprx_ff.lib           timing model at ff 1.95 V -40 C, functional mode
perak_dprx.v                netlist with scan chains, clock trees and buffers
perak_dprx_ss.spef          sign-off's parasitics at ss, maximum RC
perak_dprx_ff.spef          sign-off's parasitics at ff, minimum RC
perak_dprx_func.sdc,        constraints of both modes, written out by the
perak_dprx_shift.sdc        timer on the built clock trees
==========================  ===================================================

10.2 Timing models
------------------

Each timing model is written in a session of one corner, because with both
corners loaded the fast model took the slow corner's clock-to-output. The
models are written from the functional constraints without their driving
cells, since the driving cell of a clock port would be counted into every
arc and the chip adds its own. Each gate input is timed alone, as sign-off
times it.

Every arc of the models carries the block's 5% OCV (0.95 early and 1.05
late), the setup and hold arcs as well as the clock-to-output and clock
tree arcs. A chip level must therefore not derate the block's model again,
for example with ``set_timing_derate -early 1.0 -cell_delay`` and
``-late 1.0`` on the model's cell, while its own cells keep their derate.
There is no model of the shift mode, and chip-level shift timing must use
the netlist, the parasitics and the shift constraints.

10.3 Exceptions left out of the models
--------------------------------------

The model writer leaves out every path exception that is given with
``-to`` or ``-through``. Those of the functional constraints are listed
below with the paths that they cover and what the chip must constrain in
their place. Exceptions given with ``-from`` alone are kept, and the six
reset ports and ``scan_in``, whose hold is false from the port, have setup
arcs only.

============================================  =============================  =========================================
Exception                                     Paths covered                  Chip constraint
============================================  =============================  =========================================
``set_max_delay 12.0 -ignore_clock_latency``  the last flop of each of the   bound ``scan_out`` in the functional mode
``-to scan_out*``                             22 chains to its ``scan_out``  as an asynchronous output, or set a false
                                              bit                            path to it. The model gives it a
                                                                             clock-to-output arc of the chain's clock,
                                                                             which must not be timed as a budget.
``set_false_path -hold -to scan_out*``        the same paths                 no hold check on ``scan_out`` in the
                                                                             functional mode
``set_max_delay 12.0 -ignore_clock_latency``  register paths inside the      none. No port path joins two of these
and ``set_false_path -hold``, each            block between core_clk and     clocks, so no arc of the model depends on
``-from`` one clock ``-to`` another           each lane clock and between    them.
                                              core_clk and pclk, both ways
============================================  =============================  =========================================

10.4 Extraction of each view
----------------------------

Each view rests on sign-off's own extraction of the level's layout where it
rests on one at all. The layout flow's own extraction is used by no view.
The extraction of each view and its distance from sign-off are given below,
from the view record of release 1.1 (run record of release 1.1, Section 3).

=====================  ================================  ==============================
View                   Extraction                        Distance from sign-off
=====================  ================================  ==============================
SPEF                   sign-off's files of the corner,   none, the files are equal line
                       copied unchanged                  for line but the date
Liberty models         sign-off's extraction of the      arcs within 6 ps of the flat
                       corner                            timing of the views at ss and
                                                         1 ps at ff, hold within 4 ps
Constraints            reference registers chosen on     flat timing of the views
                       sign-off's ss extraction          within 1 ps of sign-off's
                                                         worst slack at ss and 23 ps
                                                         at ff
GDS, LEF, netlist      none                              none
=====================  ================================  ==============================

On the same layout the flow's own extraction gives the functional setup at
ss as +0.274 ns against sign-off's +0.661 ns, and the shift hold at ss as
+0.151 ns against +0.275 ns.

10.5 Constraints
----------------

The two constraint files source nothing. Each port budget of the design's
constraints counts from the mean clock arrival at the block's registers
(Section 5), which the files give as the name of the register nearest that
mean at ss. The register is looked up on sign-off's ss parasitics and serves
both corners, while sign-off looks up its own at each corner, so the output
checks at ff can move by up to about 20 ps. A fresh timing session that
reads the view netlist, the view parasitics and these files with the cell
and SRAM Liberty reproduces the sign-off slack, as ``make view_record``
shows (record of the views).

11. Not checked
===============

The items below were not checked, or rest on estimates, in the whole
sign-off run at 15a2163:

* DRC treated the SRAMs as black boxes, and density was not checked.
* LVS treated the SRAMs as black boxes.
* The antenna rules were not checked at the SRAM inputs.
* Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical view (Section 8).
* The IR drop is static, with ideal supplies at the met5 straps. Dynamic
  drop was not analysed.
* Power was computed with activity from the workload run without cell
  delays, so glitch power is left out.
* The equivalence proofs compared the layout with ``scan_en`` and
  ``scan_mode`` at 0 only. The chains themselves were checked by the scan
  shift simulation.
* The proof of the layout against the RTL left 19 of 56,348 compare points
  (free segment maps of the line buffers) to 64 random runs of 20,000
  cycles.

No chip-level run has used the views. The join of the chip's grid to the
straps, the abstract and the timing models have not been tried in a chip.

12. Release 1.1
===============

Release 1.1 is release 1.0 with the per-lane symbol error counters of the
design specification, Section 4.3, added by a functional ECO on the routed
database of release 1.0 (run record of ECO 1). Ports, pins, outline, grid,
views and the placement of every release 1.0 cell but the clock drivers
listed in that record are those of release 1.0, and the sections above hold
for it except where this section says otherwise.

The differences that a chip team sees are listed below.

================================  ===========================================
Item                              Release 1.1
================================  ===========================================
ID register                       0x50440101 (0x50440100 in release 1.0)
Registers                         SYMBOL_ERROR_A at 0x038 and SYMBOL_ERROR_B
                                  at 0x03C (interface description, Section
                                  2.1); release 1.0 gives PSLVERR there
Scan chains                       0 to 5 and 10 hold 961 to 1,000 flops,
                                  chain 21 (pclk) 621; the 22 chains hold
                                  18,813 flops, and the longest takes 1,000
                                  cycles to load
core_clk insertion                judged at the latest sink, which arrives
                                  within 4.0 ns at ss: 3.988 ns on
                                  estimated wires and 3.845 ns on sign-off's
                                  extracted wires (4.068 and 3.928 ns in
                                  release 1.0); the mean on extracted wires
                                  is 3.659 ns at ss and 1.396 ns at ff, with
                                  0.112 and 0.065 ns port skew (Section 4)
pclk insertion                    2.222 ns at ss and 0.781 ns at ff on
                                  extracted wires (2.179 and 0.768 ns)
Lane clocks                       lane B1's skew on extracted wires grows to
                                  0.249 ns at ss (0.134 ns), from the driver
                                  that one buffer entry gate was given; the
                                  other trees and every lane's mean are as
                                  in Section 4 within 0.01 ns
Clock gate clock pins             within 150 ps at tt on sign-off's
                                  extracted wires (145 ps; 219 ps in
                                  release 1.0)
APB inputs                        worst setup slack +0.776 ns at ss (+2.596
                                  ns), through the widened read decode to
                                  ``prdata``, and hold +0.137 ns at ff
                                  (Section 5 budgets unchanged)
Resets                            recovery +5.201 ns at ss from the reset
                                  ports (+6.823 ns), and +2.424 ns inside
                                  the block from the core reset
                                  synchronizer (+4.709 ns)
Other port groups                 lane inputs and pixel outputs within
                                  0.01 ns of Section 5 in the worst paths
                                  of sign-off's timing reports; the
                                  frequency word and APB outputs were not
                                  taken again
Views                             as Section 10, from the ECO layout and
                                  its sign-off run, in
                                  ``build/eco1/views`` (``make eco1_views``)
================================  ===========================================

Firmware that reads the symbol error counts should read them without
clearing and take differences between reads. A read and then a commit with
CLEAR_COUNTERS loses what was counted between the snapshot that the read
returned and the clear, up to 64 ``pclk`` cycles before the read and three
after the commit, and a clear also zeroes every other counter and FLAGS.


13. Release 2.0, compact outline
================================

Release 2.0 is the function of release 1.1 in a smaller outline, laid out
from synthesis (design specification, Section 13.6, and the run record of
the compact outline). Ports, registers, modes, resets, test entry, the
grid's layers and pitches, the port budgets and the views' kinds are those
of the sections above and of Section 12. The block as built is described
below, with the differences that a chip team sees.

13.1 Outline and pins
---------------------

The outline and the pin groups are given below. Every pin keeps its layer
(met3 on the west edge, met2 on the north and south edges), and the east
edge still has none.

================================  ===========================================
Item                              Release 2.0
================================  ===========================================
Die                               3,020.16 x 1,887.60 um (5.701 mm2)
Core                              2,979.88 x 1,844.16 um, origin at
                                  (20.24, 21.76) um
SRAMs                             two rows of four along the south and north
                                  core edges (specification, Section 13.6.2)
Lane pins                         west, 517.60 to 1,372.06 um, A0 north
pix0 and pix1                     north, 736.59 to 796.59 um and 2,214.57 to
                                  2,274.57 um
APB, pclk, presetn                south, 716.59 to 816.59 um
Test port                         south, 2,214.57 to 2,274.57 um
core_clk, core_rst_n, freq_*      south, 2,900.16 to 2,980.16 um
================================  ===========================================

The exact coordinates of every pin are those of the LEF view. The band
between the SRAM rows holds all the logic, so the chip may route over the
SRAMs only on met5, as in Section 9.

13.2 Power
----------

The grid is that of Section 3.1 over the compact core: met5 straps of 3.2 um
every 40.8 um are the supply pins, above met4 straps every 54.28 um. The
block's own static drop, with the supplies fed along every met5 strap, is
given in the run record of the compact outline (Section 3). A chip that
feeds the block only at the ends of its met5 straps adds the drop along the
straps, estimated at about 1% of 1.60 V (specification, Section 13.6.5).

13.3 Reset and scan enable trees
--------------------------------

Each synchronized reset and ``scan_en`` is distributed by a buffer tree
built from its source, in place of repair buffers. The trees' cells and nets
are named ``tree_<name>_*`` and are kept from later repair, so a metal-only
change must not resize them. Their depth, slew and arrivals at ss are given
by the tree report (``make compact_tree_report``) and in the run record.

13.4 Spare cells
----------------

The block carries spare cells for metal-only changes in clusters on a grid
over every part of the core with rows. The figures of the release 2.0
layout are given below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Clusters                    176 (119 on the grid, 57 added for reach)
Grid pitch                  175.3 um by 167.7 um (at most 176.8 um)
Reach                       every logic cell within 150 um of a cluster
                            (farthest 127.5 um in the routed layout)
Cluster contents            3 gates, 1 ``inv_2``, 1 ``dfrtp_1`` and a
                            ``conb_1`` tie; 82 clusters with no
                            ``core_clk`` register within 150 um hold a
                            fourth gate in place of the flop
Spares                      880 cells (1.04% of the routed layout's
                            logic cells), 94 of them flops
==========================  ==========================================

Gates are taken in turn from ``a22o_1``, ``a21oi_1``, ``nand2_1``,
``a22oi_1``, ``a221oi_1``, ``o21ai_0`` and ``nor2_1``. Cells are named
``spare_<cluster>_<n>`` and the tie ``spare_<cluster>_tie``, and
``build/compact/layout/spare_cells.rpt`` gives each cluster's centre and
cells. Every spare input is tied to the cluster's tie net
``spare_<cluster>_low``, so a spare flop is held in reset. A spare flop's
clock pin is on a ``core_clk`` leaf. Gates, inverters and ties are kept from
repair, and flops are not, because the tree builder must be free to
connect them.

A spare is connected as follows:

1. Choose the nearest cluster with a cell of the needed function.
2. Clear its dont_touch, since a dont_touch cell refuses new connections.
3. Move its inputs from ``spare_<cluster>_low`` to the signal nets, and tie
   each unused input to its non-controlling value. The tie's high output
   serves inputs that must be high, and ``RESET_B`` of a flop that needs no
   reset.
4. Connect its output to the load net, and set dont_touch again.
5. Route the changed nets incrementally on met1 to met4. No cell moves, so
   the base layers stay as they are.

13.5 Views
----------

The views are those of Section 10, built from the compact layout and its
sign-off run in ``build/compact/views`` by ``make`` (or ``make
compact_views``), with their record in ``build/compact/view_record``. Each
rests on the extraction of Section 10.4.

13.6 Differences from release 1.1
---------------------------------

The differences are listed below. Figures are from the whole sign-off run
of the compact level in the release 2.0 clone, and clock figures from the
project's clock report on sign-off's extracted wires there.

================================  ===========================================
Item                              Release 2.0 (release 1.1)
================================  ===========================================
Die                               5,700,854 um2 (7,128,577 um2)
Scan chains                       core chains of 974 and 975 flops, lane
                                  chains 691, chain 21 (pclk) 621
core_clk on extracted wires, ss   mean 3.699 ns, latest 3.969 ns, skew
                                  0.692 ns (3.659, 3.845, 0.349)
Lane clocks, latest, ss           2.419 to 2.727 ns, skew at most 0.160 ns
Clock pins at tt                  gate 114 ps and register 114 ps (145 and
                                  133 ps)
Setup and hold, func              +0.433 / +0.469 ns at ss, +4.360 / +0.089
                                  ns at ff (+0.661 / +0.280, +4.329 /
                                  +0.053)
Recovery, func, ss                +7.496 ns (+2.424 ns)
Power, typical corner             174.2 mW (172.6 mW, estimates)
Static IR drop                    0.052% (0.052%)
================================  ===========================================


14. Release 2.1, metal-only change (not released)
=================================================

Release 2.1 is to bring function version 1.2 of the design specification
(Section 9.3: a line whose complete copies all failed CRC is shown black,
and counted in LINE_ERROR, not in UNDERFLOW) to the release 2.0 layout in
the metal layers alone, with the spare cells of Section 13.4. ID is to read
0x50440102. **It is not released**: no layout of it has passed sign-off,
and a chip team should integrate release 2.0. The figures below are those
of the third layout build and its whole sign-off run (run record of release
2.1), and show what the change costs, not what a chip team gets.

================================  ===========================================
Item                              Third build of release 2.1
================================  ===========================================
Spares used                       97 of 880 (a21oi_1 10, a221oi_1 16,
                                  a22o_1 7, a22oi_1 11, dfrtp_1 6, inv_2
                                  16, nand2_1 11, nor2_1 8, o21ai_0 12) in
                                  36 clusters; 783 left
Farthest spare from its loads     546.6 um (reach of Section 13.4: 150 um)
Nets routed again                 275
Masks changed                     mcon, met1, via, met2, via2, met3, via3
                                  and met4; base layers, li1, via4 and met5
                                  as in release 2.0
Base layers                       frozen check passed: cells, places, fill,
                                  ports, pins and outline as in release 2.0
New flops                         6 line flags on spare ``dfrtp_1`` cells,
                                  on ``core_clk`` leaves, ``RESET_B`` on
                                  the tie's high output, in no scan chain:
                                  scan neither loads nor observes them, and
                                  the logic behind them is not covered by
                                  scan tests
Open                              not equivalent to the release 2.1 RTL (42
                                  registers), setup -9.043 ns at ss, slew
                                  and capacitance misses on spare outputs
================================  ===========================================

The procedure of Section 13.4 was followed with two changes that a chip
team making its own metal-only change should know. The nearest spare of
each gate in turn strings a patch's gates across the band; moving and
swapping spares while the squared net spans fall nearly halved their sum
here (21.59 to 11.87 mm2). And a change of this size in the line buffers
needs more spares near them than release 2.0 carries: its points sit in
about 550 x 220 um of the band, where a handful of clusters stand, and the
patch needed 97 spares.


15. Release 3.0
===============

Release 3.0 is function version 1.3 of the design specification, laid out
anew from synthesis in the outline and floorplan of release 2.0 (Section 13).
Ports, pins, the grid, the port budgets, test entry and the views' kinds are
those of release 2.0. The differences that a chip team sees are listed below.

================================  ===========================================
Item                              Release 3.0
================================  ===========================================
ID register                       0x50440103, function version 1.3
                                  (0x50440101 in release 2.0)
Registers                         map, fields and reset values unchanged
                                  (interface description, Section 2.1)
Function                          line selection, frame phase and frequency
                                  trim of the design specification,
                                  Sections 5.4, 9 and 10. The synthesizer
                                  must follow the line-to-line steps of the
                                  word given in its Section 10.
apb_prdata                        its register gated by the PSLVERR register
                                  (interface description, Section 1)
Lane resets                       the core side of each elastic buffer
                                  enters and leaves a lane reset on
                                  ``core_clk`` edges (Section 6)
presetn                           CONTROL and SLOT_TABLE take their defaults
                                  on ``pclk`` edges, so ``pclk`` must run
                                  while ``presetn`` is asserted for them to
                                  clear in the reset (Section 6)
Transfers that meet a reset       a COMMIT that meets ``presetn`` is applied
                                  whole or not at all, and a core-backed
                                  read that meets ``core_rst_n`` returns the
                                  whole value or PSLVERR with 0 (interface
                                  description, Section 3)
Constraints                       a capture set, ``constraints/capture.sdc``,
                                  beside those of the functional and shift
                                  modes
Test                              capture is timed and no flop is masked in
                                  capture (Section 7.4), and chain 21 is one
                                  flop longer (Section 7.1)
Views                             written by ``make rel3_views`` in
                                  ``build/rel3/views``, and timed against the
                                  layout by ``make rel3_view_record``
Port arcs                         every APB input has a buffer within 50 um
                                  of its pin, and the trees of lanes A1, B0
                                  and B1 have one trunk stage fewer, so these
                                  ports' arcs differ from release 2.0's
================================  ===========================================


16. Release 3.1
===============

Release 3.1 is function version 1.4 of the design specification, laid out
anew from synthesis with release 3.0's scripts and settings. Everything in
Section 15 holds for it except the items listed below.

================================  ===========================================
Item                              Release 3.1
================================  ===========================================
ID register                       0x50440104, function version 1.4
Function                          segment take-back, the wait ahead of line
                                  0 and the CRC_FAIL counts of the design
                                  specification, Sections 9.2, 9.3 and 9.5
Pixel port timing                 after a rejoin off the old line grid, the
                                  blanking line before line 0 can be
                                  repeated with its HS and then lengthened
                                  by up to 1,440 cycles, so the panel's
                                  timing controller must accept extra
                                  blanking lines and one long one in that
                                  frame
Views                             the same targets as release 3.0, with
                                  their own record of this layout
================================  ===========================================
