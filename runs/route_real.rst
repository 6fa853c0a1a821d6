.. ----------------------------------------------------------------------------
.. route_real.rst   Clock trees and routing on the full netlist
.. ----------------------------------------------------------------------------

=====================================
Clock trees and routing, full netlist
=====================================

1. Run
======

The first synthesized netlist of the full RTL (62,950 cells, 18,564
registers, area 2,989,596 um2 with the SRAMs) was taken through every layout
stage in its own build folders. The functional constraints were those of the
layout trial, which add an input delay on ``scan_in`` to the committed SDC.
With the committed SDC the scan stitch stage stops on 16 unconstrained chain
heads. The die came out 3,377 x 2,111 um at 47.3% utilization after
placement. The final run was made with::

    make LAYOUT_NETLIST=build/route_real3/netlist/perak_dprx.v \
         LAYOUT_SDC=build/route_real3/netlist/func_c.sdc \
         LAYOUT_DIR=build/route_real3 route_global

The layout settings then took another netlist and SDC from the environment
(``LAYOUT_NETLIST`` and ``LAYOUT_SDC``). Those overrides have since been
removed, and the stages read only the design's netlist and constraints, so
this command stands as the record of how the scripts were first proved.

Global route stopped on one gcell edge over its adjusted capacity. The global
router reported free tracks on every such edge, so the router, the ECO, fill
and the GDS merge were started by hand on the saved database, in that order.

2. Read channel fences
======================

The first run overflowed by 3,251 gcell edges, and setup missed by 3.28 ns
on the SRAM read path. The global router found 2,435 gcell edges short of
free tracks, with demand up to 382% of capacity at the west mouth of both
read channels, near (1890.6, 1476.6) and (1890.6, 500). The placement trial
had shown the same places at 315%.

The read channel fences named every cell with ``bank`` or ``read`` in its
name. In the full RTL that caught the write registers (``bank_write_data``,
``bank_write_row``, ``bank_write_enable``) and the reader's control, 257
cells a channel, whose nets then ran out of the read channel to the write
pins. The fences now name the read path registers alone, 47 cells a channel.
The gap between the SRAM columns was then the only crowded place, and it was
widened from 90 to 120 um. The routing stages were given adjustments of
their own. The table below gives the global route at each step, with the
overflow counted in gcell edges over the adjusted capacity.

==================================  =========  ==========  ==============
Step                                Overflow   Setup WNS   Short of tracks
==================================  =========  ==========  ==============
Fences on every bank or read name   3,251      -3.280 ns   2,435
Read path fences, gap 90 um         77         +0.687 ns   0
Gap 120 um, adjustments 0.40/0.30   13         +0.919 ns   0
Gap 120 um, adjustments 0.35/0.20   1          +0.948 ns   0
==================================  =========  ==========  ==============

3. Clock trees
==============

The lane clocks meet their targets, and the scan clock brings every
domain's registers in shift within 0.21 ns of each other. The core clock
missed its insertion target by 0.73 ns with the trunk along the mux's row.
Run up to the mean height of the west taps, it misses by 0.42 ns. Its latest
taps are the unpackers' and the read channel's, whose trees below the tap
take 1.7 to 1.8 ns, because the clock gates of the MSA and slot table
registers (up to 250 registers a gate) sit four levels down. Larger buffers
in the gated trees changed nothing. The figures below are from the clock
report at ss.

==============  ===========  =========  ======
Clock           Insertion    Skew       Result
==============  ===========  =========  ======
core_clk, row   4.729 ns     0.468 ns   miss
core_clk        4.420 ns     0.412 ns   miss
lane_a0_clk     2.458 ns     0.066 ns   pass
lane_a1_clk     2.486 ns     0.086 ns   pass
lane_b0_clk     2.512 ns     0.083 ns   pass
lane_b1_clk     2.642 ns     0.065 ns   pass
==============  ===========  =========  ======

4. Result
=========

The router closed in under a minute with no violation. Hold then had 35 ps
in shift at ff, under the ECO's 50 ps, and two nets were over the slew
limit, so the ECO put in 1,036 hold buffers and routed 1,927 nets again. The
figures below are from the stage reports.

============================  ===========  ===========  ===========
Figure                        Routed       After ECO    Final
============================  ===========  ===========  ===========
Setup WNS, func at ss         +0.872 ns    +0.871 ns    +0.871 ns
Hold WNS, worst scene         +0.035 ns    +0.060 ns    +0.060 ns
Router violations             0            0            0
Antenna violations            0            0            0
Slew, load, fanout            2            0            0
Cell area                     986,293 um2  991,637 um2  991,637 um2
============================  ===========  ===========  ===========

The GDS was merged from the final DEF. Sign-off was not run, because the
netlist was synthesized from a working tree that held RTL not yet committed,
and the scan chains of the core hold 1,787 flops against the plan's 1,000.
