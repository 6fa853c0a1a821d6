.. ----------------------------------------------------------------------------
.. compact.rst   Release 2.0: the compact outline
.. ----------------------------------------------------------------------------

=======================================
Compact outline (release 2.0)
=======================================

1. Cause and plan
=================

Release 2.0 is the function of release 1.1 for floorplans with less room,
laid out from synthesis in at most four fifths of release 1's die area
(5,702,880 um2). The netlist is release 1.1's, synthesized from the patched
RTL, and the testbench is release 1.1's. Releases 1.0 and 1.1 are still
built by their own stages, which read the same scripts with their own
settings. The level has its own configuration (``perak_dprx_compact``),
whose limits equal release 1's except the die area.

The plan is the specification's Section 13.6, reviewed once before the
trials (design review, Section 5). The SRAM column of release 1 would leave
178 um for its five channels, so the SRAMs stand in two rows of four along
the south and north core edges, with their read pins turned to one logic
band between them and their write pins to the edge channels. The base layers
also take what a later metal-only change needs (spare cells) and the layout
weaknesses that the release 1.1 review found: the core reset's serial chain
of repair buffers is replaced by planned reset and scan enable trees, and
the views' models are corrected (run record of the views, Section 6).

2. Trials
=========

Each trial ran the compact flow from the floorplan (``make compact_final``
with its own layout folder) and was judged at placement and global route
before its detailed route was looked at. The table lists the trials that
decided something. Placed slack is core_clk setup at ss after the
placement repair, with scan flops, clock gates, 5% OCV and the clock
uncertainty in, on ideal clocks. The global route trial at placement counts
the gcell edges over their adjusted capacity. Clock figures are the
project's clock report on estimated wires of the finished layout.

======  =============================================  ==========  ========  =====================================
Trial   Change                                         Placed      Trial GR  Result
                                                       slack       overflow
======  =============================================  ==========  ========  =====================================
1       plan as reviewed first: strips 40, 60, 62, 40  +0.698 ns   15 edges  routed clean, setup +0.581 ns,
        and 45.48 um, ``clkbuf_8`` at the SRAM clock                         hold +0.092 ns; latest core_clk sink
        pins                                                                 4.067 ns (write port clock pin of
                                                                             stream 0 bank 2, 0.735 ns slew)
2       ``clkbuf_16`` at the SRAM clock pins           as 1        as 1      latest sink 3.943 ns
3       reset and scan enable trees after placement    as 1        as 1      no crosstalk warning (trial 1 had
                                                                             one, 0.64 of the supply); two runs
                                                                             gave the same DEF
5       strips 32, 62, 60, 42 and 51.48 um (review     +0.70 ns    about 15  one gcell edge a track over in the
        finding C2-3)                                                        last global route, stage stopped
6       spare cells after stitching                    +0.70 ns    about 15  lane A1 latest sink 3.096 ns (spare
                                                                             flops on lane clocks); 52 routed
                                                                             cells over 150 um from a cluster;
                                                                             the chain trace missed hold buffers
                                                                             of type ``clkdlybuf``
7       spare flops on the core clock only, the spare  +0.71 ns    6 edges   every check passed but the clock
        grid over every bin with rows                                        gate pins, 0.309 ns at tt
8, 9    clock driver stage after the tree              as 7        as 7      gate pins 0.116 ns at tt; latest
                                                                             sink 4.092 ns (the SRAM write clock
                                                                             pins again)
10      far SRAM clock pins fed a level higher         as 7        as 7      latest sink 3.878 ns; one gcell edge
                                                                             a track over (stream 1 bank 0's read
                                                                             buffers, 1,980 by 552 um)
11      met1 adjustment 0.30 in the last global route  +0.712 ns   6 edges   no overflow, every project check
                                                                             passed on estimated wires
======  =============================================  ==========  ========  =====================================

The picture below shows trial 1 at placement, with the gcell edges of the
placement's global route trial that were over their adjusted capacity in
orange: the crossing of the unpackers' outputs to the line buffers in the
middle of the band, and the test pins' mouth at the foot of gap 3. Both
were a track over with free tracks beside them, and neither changed the
plan.

.. image:: compact_trial1.png
   :width: 100%

Trial 1's whole sign-off run (build of the working tree at commit 4e611a9's
parent state) passed every check but the mutants and the missing record
row, with setup +0.638 ns at ss and hold +0.090 ns at ff.

3. Sign-off
===========

Release 2.0 was built in one clean clone (README, Release). The three
levels rebuilt to the DEFs of their records, and the compact level's whole
run ended as below.

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1954 s
    PASS  faults       7 of 7 items passed, 19 s
    SIGNOFF OPEN perak_dprx_compact (not signed off): 29 passed; open: mutants

Its release run ended ``SIGNOFF FAIL`` on the mutants alone, with 30 checks
passing. The project's checks passed on the compact layout: Gray buses
0.850 / 0.191 ns at ss, four-state 1,240 cycles, scan shift on all 22
chains, the clock report on both extractions, the tree report (16 trees,
the core reset 6 repeaters deep at 0.370 ns, ``scan_en`` 10 deep at
0.287 ns), no crosstalk warning in the seven stage logs, and the floorplan
check (176 spare clusters, 880 spares, 1.04%, farthest logic cell
127.5 um). The views' record passed with no fault, and its four planted
faults failed as they must.

4. Against release 1.1
======================

The table gives both levels from the same clone. Slack is the worst item
of each check, in ns, with recovery and removal apart from setup and hold.
Release 1.1's setup, hold and removal items are those of its own record
(run record of ECO 1, Section 6), whose layout this clone rebuilt to the
same DEF. Clock figures are on sign-off's parasitics.

======================================  =====================  =====================
Figure                                  Release 1.1            Release 2.0
======================================  =====================  =====================
Die area                                7,128,577 um2          5,700,854 um2
Core area, sign-off utilization         6,897,916 um2, 48.5%   5,495,376 um2, 60.9%
Utilization at the floorplan            45.17%                 56.82%
Cells placed                            85,298                 85,806
Wire length                             4,133,008 um           4,454,341 um
Power, typical corner                   172.6 mW               174.2 mW
Setup / hold func ss                    +0.661 / +0.390 ns     +0.433 / +0.469 ns
Setup / hold func tt                    +3.532 / +0.127 ns     +3.546 / +0.199 ns
Setup / hold func ff                    +4.329 / +0.053 ns     +4.360 / +0.089 ns
Setup shift ss / tt / ff                +19.628 / +21.239 /    +19.558 / +21.235 /
                                        +21.995 ns             +22.016 ns
Hold shift ss / tt / ff                 +0.275 / +0.127 /      +0.469 / +0.199 /
                                        +0.053 ns              +0.089 ns
Recovery shift ss / tt / ff, ports      +5.201 / +8.278 /      +7.496 / +9.544 /
                                        +9.530 ns              +10.395 ns
Recovery func ss, core synchronizer     +2.424 ns              not recorded
Removal func ss / tt / ff               +0.280 / +0.139 /      not recorded at ss
                                        +0.086 ns              and tt, +0.210 ns
                                                               at ff
core_clk latest / skew, ss              3.845 / 0.349 ns       3.969 / 0.692 ns
Lane clocks, latest, ss                 2.943 ns (estimated)   2.727 ns
Register / gate clock pin slew, tt      133 / 145 ps           114 / 114 ps
Core reset tree                         35 repair buffers      6 repeaters, 0.370 ns
Crosstalk warnings, reset and clock     2 (0.62, 0.67)         none
IR drop                                 0.052%                 0.052%
Global route overflow                   n/a (ECO)              0
DRC                                     0                      0
======================================  =====================  =====================

Recovery is given for two groups of paths. In the shift mode the reset
ports reach their synchronizers, and the worst recovery of release 2.0 is
there, from ``core_rst_n`` to the ``RESET_B`` pin of
``u_reset_sync_write_a0.stage_2``, at +7.496 ns at ss. In the functional
mode the core reset synchronizer reaches its loads. In release 1.1 these
paths run through the serial chain of 35 repair buffers, and its worst,
+2.424 ns at ss, ends at ``u_line_buffer_1.read_black``. Release 2.0's
figure for the reset tree was not recorded apart, nor its removal at ss and
tt. Release 2.0's hold figures at ss and tt are the sign-off's figures by
mode and corner, which count removal with hold.

The clock of release 2.0 is limited by the worst functional setup path at
ss, from ``u_line_buffer_0.timing[104]`` to ``u_output_0.h_active_end[15]``
at +0.433 ns. It is a sum of MSA timing fields, which change once a frame.
A later change that touches this logic must keep that margin.

5. East end of the band
=======================

The routed picture of release 2.0 (``compact_routed.png``) shows no logic in
the east end of the band, only spare clusters. The band lies between the
SRAM rows, from y 497.60 to 1,392.06 um (894.46 um) over the core width of
2,979.88 um, which is 2.665 mm2. The layout was measured in
``build/compact/layout/final.def``, rebuilt with ``make compact_final`` to
the release's DEF (MD5 cc23972fb4b8844699c6699c95fe302c), from the
placements of its components and the cell sizes of the kit's LEF. Logic
below means every placed standard cell except taps, fill, antenna diodes and
spares, with the clock, reset and scan enable trees included. Utilization is
the area of these cells over the band's area in each 100 um column, and the
columns are listed below.

==================  ===========  ===========  ===========
Column x, um        Logic cells  Spare cells  Utilization
==================  ===========  ===========  ===========
20.24 to 100        1,265        7            19.3%
100 to 200          2,602        35           21.3%
200 to 300          3,810        42           35.6%
300 to 2,600        1,863 to     0 to 42      33.2% to
                    4,391 each   each         48.8%
2,600 to 2,700      1,972        0            36.5%
2,700 to 2,800      231          42           3.5%
2,800 to 2,900      14           10           0.1%
2,900 to 3,000.12   54           32           0.5%
==================  ===========  ===========  ===========

The band holds 83,889 logic cells of 1,008,916 um2, 37.9% of its area. Half
of them lie west of x 1,384.8 um, 99% west of 2,665.5 um and 99.9% west of
2,768.7 um. The global placement (``place_global.def`` of the same build)
already left the east end empty, at 4.4% in the column from 2,700 to 2,800
um and 0.3% or less east of it. The empty part is about 250 um wide, 0.22
mm2 or 8% of the band.

Global placement spreads the cells only until the share of their area in
bins above the target density falls to a tenth (final overflow 0.0988). The
target is 0.50 (``place_density``, which the compact settings keep), and the
log of the stage gives the density that the cells need::

    [INFO GPL-1002] Placed Cell Area           935784.9867
    [INFO GPL-1003] Available Free Area       2561416.3577
    [INFO GPL-1004] Minimum Feasible Density        0.3653 (cell_area / free_area)

At 0.50 the logic needs about 73% of the band's free area, and the columns
between 300 and 2,600 um are filled to 33% to 49%. The room left over lies
where the nets pull least. In the DEF every pin group but one lies west of x
2,260 um: the lanes on the west edge, the pixel ports (at most 2,233.53 um),
the test port (2,257.45 um) and the APB (815.81 um). The SRAM pins along the
band's edges end at x 2,804.9 um (stream 1, banks 1 and 3).

The east end is reached by the corner group of ``core_clk``, ``core_rst_n``
and ``freq_*`` (35 pins at x 2,900.53 to 2,931.81 um on the south edge), by
the write side pins of stream 1's banks 1 and 3, which face the east strip,
and by the core clock trunk, which climbs the east strip to the band. These
are long wires with few loads, and they draw only their own buffers east. Of
the 230 logic cells east of x 2,750 um (87 in the band, 143 in the east
strip and the edge channel), every one is a buffer, an inverter, a tie or
the core clock mux. Traced through buffers, 139 of them lie on the nets from
``u_line_buffer_1`` to the write pins of banks 1 and 3 (ten ties among
them), 74 on the ``freq_word`` and ``freq_strobe`` nets, 10 on the read data
of the same banks, and 7 on the core clock, scan clock and core reset nets.

The width of the band is set by the SRAM rows and their strips, four 683.1
um macros and 247.48 um of strips, and not by the logic. The room at the
east end therefore cannot be taken out by a narrower outline with this
array. A smaller outline would have to take it from the band's height or
from another SRAM arrangement, with the logic placed at a higher density or
spread to the east end, and the corner pins' nets, the east banks' write
pins and the trunk would still cross the east strip. No smaller outline was
placed, so the band height at which the logic reaches the east end, and the
routing and timing of such a band, were not measured. Nor was the placement
repeated with another density target or with the corner pins elsewhere.

6. Open items
=============

* Mutants 25 of 30 (26 needed), the same five survivors as release 1.1.
* core_clk skew 0.692 ns against 0.7 ns on sign-off's parasitics at ss.
* The recovery of the reset tree paths, and the removal at ss and tt, were
  not recorded apart (Section 4).
* The simulation inside the whole run took 54.1 s (48.0 s for the ECO level)
  with the view record running beside it, over the 40 s that the sign-off
  command aims at; the bench check passed.
* No stage places each input port's first buffer at its pin (view record
  faults of 22 to 24 ps in trial 1's views, not in the release's).
