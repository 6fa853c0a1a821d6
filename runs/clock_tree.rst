.. ----------------------------------------------------------------------------
.. clock_tree.rst   Core clock trunk, gate placement, padding and leaf slew
.. ----------------------------------------------------------------------------

==================================
Core clock tree, insertion closure
==================================

1. Cause
========

At 841f020 the built core clock tree had 4.781 ns of mean insertion at ss
against the 4.0 ns target. Clock paths read at the clock tree stage showed
two causes:

- The trunk of ``clkbuf_16`` stages took 2.4 to 2.8 ns from the core clock
  pin to the far taps. A ``clkbuf_16`` has about 0.2 ns of intrinsic delay
  and 1.0 ns/pF of drive at ss, so each 1,200 um station took 0.5 to 0.75 ns.
- The tree builder hung each clock gate three levels down a tap's tree and
  then padded the tap's free registers to the gate's registers. The tap of
  channel 0 (848 sinks, seven gates) got a tree of seven to eight levels,
  2.2 ns deep, and every other tap was padded up to it.

The clock path to one of the tap's registers, from the clock tree stage:

::

    clock_trunk_station_1/X      clkbuf_16  fo 18   1.527
    clock_trunk_station_2/X      clkbuf_16  fo  8   2.017
    clock_tap_channel_0_0/X      clkbuf_16  fo  1   2.678
    ... seven levels of the builder's tree ...
    clkbuf_leaf_35_clock_tap_channel_0_0_out/X      4.853

2. Changes
==========

Each change was judged at the clock tree stage from the same placed
database: the stage script ran alone with ``LAYOUT_DIR`` set to a folder of
its own that held a copy of ``place_detail.odb``, and the project's clock
report was read at ss. The latest group is the latest mean arrival of a
tap's registers, or of a clock gate's, ahead of padding.

==================================================  ==============  ===========
Change                                              Mean / skew ns  Latest group
==================================================  ==============  ===========
841f020, the built tree                             4.781 / 0.614   4.848
Inverter stations, inverter branch starts, gates    not reported    4.546
on the tap net with the free registers behind a
buffer
Branches start with ``clkbuf_16``                   3.897 / 1.346   4.054
Taps capped at 500 sinks, each gate padded as a     3.959 / 0.374   4.060
group of its own, SRAM clock buffers fed ahead of
the leaf
Leaf clusters of 24 within 80 um, branch length     4.063 / 0.336   4.196
counted 1.5 times
Gates ahead of the tap buffer, even inversions by   3.564 / 0.422   3.691
repeater count, clusters on the tap trees only
==================================================  ==============  ===========

The first change made station 1 slower (0.92 ns), because it drove
seventeen ``clkinv_16`` inputs of 0.038 pF each. With ``clkbuf_16`` branch
starts, station 2's output came at 1.61 ns in place of 2.12 ns. Gates on
the tap net then arrived 0.8 ns early for 32-register gates and 0.4 ns late
for the 192-register MSA gates, and the SRAM clock pins, fed from the leaf
net, came 0.4 ns after the registers, so skew rose to 1.35 ns. Padding each
gate as a group brought skew under 0.7 ns, and the latest group was then the
unpacker's MSA gate behind three tap pads. Larger leaf clusters took one
level off the free trees but gave the gated trees a fourth level, so they
are used on the tap trees only. With the gates ahead of the tap buffer the
gate and its own tree stand against the tap buffer and the tree below it.

3. Result
=========

The layout was rebuilt to GDS with ``make final`` at f292876 with these
changes. The project's clock report on the built trees (``make
clock_report_cts``):

::

    func ss
    core_clk      12517     3.420     3.564     3.842     0.422  4.0/0.7   pass
    lane_a0_clk    1382     2.533     2.581     2.624     0.091  3.0/0.5   pass
    lane_b1_clk    1382     2.314     2.342     2.385     0.071  3.0/0.5   pass
    func ff
    core_clk      12517     1.308     1.434     1.530     0.223  4.0/0.7   pass
    shift ss
    core          12501     4.690     4.817     4.978    +0.058       1.0  pass
    lane_b0        1382     4.552     4.583     4.643    -0.176       1.0  pass
    scan_clk      18586     4.552     4.759     4.978     0.426

================================  ===============  ===============
Figure                            841f020          f292876
================================  ===============  ===============
core_clk insertion / skew, ss     4.781 / 0.614    3.564 / 0.422
core_clk insertion / skew, ff     1.864 / 0.277    1.434 / 0.223
Lane insertion, ss                2.507 to 2.856   2.342 to 2.691
Lane skew, ss                     at most 0.091    at most 0.094
Scan domains from their mean, ss  not reported     -0.176 to +0.058
Setup, both modes at ss           +1.137           +1.151
Hold, both modes at ff            +0.096           +0.079
================================  ===============  ===============

Setup and hold are from the flow's final stage report. The shift part of
the clock report is new. Run on the trial tree's database,
whose scan clock is not balanced, it failed as it must, with five domains
between 1.09 and 2.49 ns from the mean.

4. Global route
===============

The first ``make final`` with the new tree stopped at global route on one
gcell edge over capacity (usage 14, capacity 12), at the west edge of the
gap between the SRAM columns just south of the stream 1 read channel. There
fourteen nets from the channel's west mouth turn south to the stream 1
write registers against a met4 strap column. A met2 adjustment of 0.10 left
the same edge a track over (capacity 13), and an adjustment of 0 on met2
over the gap alone left three edges over. With 0.05 on met2 everywhere the
global route closed, and detailed routing ended with no violations.

5. Trial tree
=============

The trial tree at placement (``make clock_report``) then took its core
clock from the same script as the clock tree stage, ahead of port buffers,
SRAM output buffers, the scan clock and repair. The layout built after that
change was the same as before (equal DEF checksums at the clock tree stage
and at the end), and the trial reported:

::

    ss
    core_clk      12517     3.421     3.565     3.843     0.422  4.0/0.7   pass
    lane_b1_clk    1382     2.816     2.849     2.887     0.071  3.0/0.5   pass
    ff
    core_clk      12517     1.308     1.434     1.531     0.223  4.0/0.7   pass

6. Leaf clock slew
==================

The whole sign-off run of the layout in section 3 read a worst register
clock pin slew of 140.13 ps at tt against the 150 ps limit, at
``u_unpack_b.g_stream[1].u_parser.queue[131]$_DFFE_PP_/CLK``. It had been
101.84 ps before the leaf clusters grew to 24 registers within 80 um.

6.1 Cause
---------

The slews were read at tt on the routed database with the sign-off
parasitics, and each register clock pin was listed with the buffer that
drives it. The 18,586 pins hang from 1,893 leaf nets. The 493 nets driven
by ``buf_8``, ``buf_12`` or ``buf_16`` stay under 70 ps. The other 1,400
are driven by ``clkbuf_8`` (1,182), ``clkbuf_4`` (216) or ``clkbuf_16``
(2), and the worst of them lie below the unpacker taps. The table lists
the worst leaf nets of the routed layout.

=========  ============  =========  ==============  ==========  ===========
Slew, ps   Leaf cell     Registers  Half-perimeter  Wire, um    Tap
                                    um
=========  ============  =========  ==============  ==========  ===========
140.7      ``clkbuf_8``  23         111             229         unpack_b_2
136.8      ``clkbuf_8``  24         117             205         unpack_b_2
134.4      ``clkbuf_8``  22         111             225         unpack_b_2
134.1      ``clkbuf_8``  23         103             212         unpack_b_2
132.8      ``clkbuf_8``  24         115             194         unpack_a_2
129.6      ``clkbuf_4``  14         59              99          unpack_b_2
128.5      ``clkbuf_4``  13         74              110         unpack_b_2
=========  ============  =========  ==============  ==========  ===========

The edges at the inputs of these buffers were 49 to 63 ps, so the slow edge
is made in the leaf stage alone. The tree builder filled the clusters with
20 to 24 registers on a ``clkbuf_8`` or 9 to 14 on a ``clkbuf_4``, and the
full clusters on about 200 um of wire reached 130 to 141 ps. In all, 540
pins were over 120 ps and 1,286 over 110 ps.

6.2 Change
----------

After the trees and the SRAM clock buffers are placed, and ahead of the
tap and gate padding, every ``clkbuf_4`` or ``clkbuf_8`` leaf buffer whose
registers see more than 0.18 ns at ss on estimated wires is replaced by the
next size up, for at most two rounds (``clock_leaf_slew`` and
``clock_leaf_rounds`` in ``flow/settings.tcl``). The limit follows from two
ratios read on the built layout. For the pins over 110 ps, the estimated
slews at ss were 1.50 to 1.58 times those at tt, and the routed slews at tt
were 0.85 to 0.98 times the estimated ones, so 0.18 ns stands for about
115 ps at tt once routed. The trial tree at placement runs the same script
and takes the same step.

The change was judged first at the clock tree stage, with the stage script
run alone on a copy of ``place_detail.odb`` as in section 2. The first
round sized 73 leaf buffers up (37 ``clkbuf_8`` and 36 ``clkbuf_4``), and
the second found none left. The padding added 105 pads, as before. The
table compares the stage with that of section 3.

==========================================  ===============  ===============
Figure at the clock tree stage              Section 3        Leaf sizing
==========================================  ===============  ===============
Worst clock pin slew, tt, estimated wires   147.07 ps        119.20 ps
core_clk insertion / skew, ss               3.564 / 0.422    3.562 / 0.422
core_clk insertion / skew, ff               1.434 / 0.223    1.433 / 0.223
Trial tree core_clk, ss                     3.565 / 0.422    3.563 / 0.422
==========================================  ===============  ===============

6.3 Result
----------

The layout was then built from the same placement to GDS with ``make
final``, and sign-off was run for clocks and slack alone (``signoff run
signoff/perak_dprx.toml --only clocks,slack``). Built a second time with
the final text of the scripts, it gave the same DEF checksum after the
clock tree stage and at the end. The worst pin is now
``u_unpack_a.split_fill[1]$_DFF_P_/CLK`` at 113.05 ps, on a ``clkbuf_8``
that was left as it was, with 21 registers on 150 um of wire. No pin is
over 120 ps, and 178 are over 110 ps. The table compares the two layouts.
Insertion and skew are from ``make clock_report_cts``, and slack is the
worst that sign-off reported in each mode at each corner, in ns.

==========================================  ======================  ======================
Figure                                      Section 3               Leaf sizing
==========================================  ======================  ======================
Worst register clock pin slew, tt           140.13 ps               113.05 ps
core_clk insertion / skew, ss               3.564 / 0.422           3.562 / 0.422
core_clk insertion / skew, ff               1.434 / 0.223           1.433 / 0.223
Lane insertion, ss                          2.342 to 2.691          2.342 to 2.691
Lane skew, ss                               at most 0.094           at most 0.094
Scan domains from their mean, ss            -0.176 to +0.058        -0.174 to +0.057
Setup func, ss / tt / ff                    1.240 / 3.675 / 4.414   1.274 / 3.675 / 4.417
Hold func, ss / tt / ff                     0.316 / 0.157 / 0.094   0.314 / 0.156 / 0.095
Setup shift, ss / tt / ff                   7.219 / 9.332 / 10.211  7.227 / 9.333 / 10.212
Hold shift, ss / tt / ff                    0.204 / 0.181 / 0.094   0.274 / 0.188 / 0.095
Overflowing gcell edges, global route       0                       0
Router violations                           0                       0
Cell area, um2                              981,324                 981,382
==========================================  ======================  ======================

The figures of section 3 are from its whole sign-off run. Only this one
trial was run, and it was kept.

6.4 Open points
---------------

The slew limit counts register clock pins only. Clock gates' own clock
pins are slower, and the leaf sizing leaves them as they are, since it
reads register pins alone. The table lists the worst gate clock nets, at
tt on the routed layout after the change. Before the change each was
within 4 ps of the value shown.

==============================================  =============  =====  ==============  ==========
Net                                             Driver         Loads  Half-perimeter  Slew, ps
                                                                      um
==============================================  =============  =====  ==============  ==========
``clknet_leaf_0_u_elastic_b0_g_entry_0__...``   ``clkbuf_8``   13     592             258.5
``clknet_leaf_0_u_elastic_a0_g_entry_0__...``   ``clkbuf_16``  16     861             235.4
``clock_branch_unpack_a_5_out``                 ``clkbuf_16``  6      1,089           221.4
``clock_branch_unpack_a_4_out``                 ``clkbuf_16``  7      1,004           215.4
``clknet_leaf_0_u_elastic_b1_g_entry_0__...``   ``clkbuf_16``  14     444             145.8
==============================================  =============  =====  ==============  ==========

The other sign-off checks were not run on this layout. The setup figure
moved from 1.240 to 1.274 ns, 2.7% off the value in ``runs/signoff.csv``
and more than the 2% that the record check allows, so that file needs the
new run's figures.
