.. ----------------------------------------------------------------------------
.. route_scratch.rst   Clock trees and routing on the scratch netlist
.. ----------------------------------------------------------------------------

========================================
Clock trees and routing, scratch netlist
========================================

1. Run
======

The stages from the clock tree to GDS were first run on the layout's
scratch netlist (21,690 cells, 7,135 registers, the eight SRAMs) with its
own copy of the functional constraints, in ``build/route_scratch``::

    make LAYOUT_NETLIST=build/layout_scratch/synth/perak_dprx.v \
         LAYOUT_SDC=build/layout_scratch/func_c.sdc \
         LAYOUT_DIR=build/route_scratch final

The layout settings then took another netlist and SDC from the environment
(``LAYOUT_NETLIST`` and ``LAYOUT_SDC``). Those overrides have since been
removed, and the stages read only the design's netlist and constraints, so
this command stands as the record of how the scripts were first proved.

Global route stopped on 234 gcell edges over the adjusted capacity, every
one with free tracks. The later stages were then run by hand on the saved
database, to prove the scripts, and the router closed in 40 seconds.

2. Core clock insertion
=======================

A station of the placed trunk drove the wires of up to eight tap branches
and took 0.8 to 1.0 ns at ss, so the taps were padded to 4.5 ns. Each branch
now starts at a buffer of its own beside the station, and the stations stand
1,200 um apart. Last, the trunk was made to climb at the SRAM array's west
edge to the mean height of the west taps. The figures below are from the
clock report at ss.

==========================  ===========  ===========  ======
Tree                        Core mean    Core skew    Result
==========================  ===========  ===========  ======
Trial trunk                 4.456 ns     0.404 ns     miss
Branch buffers, 800 um      4.157 ns     0.429 ns     miss
Branch buffers, 1,200 um    3.936 ns     0.412 ns     pass
Trunk at the taps' height   3.802 ns     0.355 ns     pass
==========================  ===========  ===========  ======

3. Gated registers
==================

Built in one call with the trees above them, the trees behind the clock
gates came 0.4 to 0.5 ns late, and lifting the gates up their parent trees
ended at the first buffer. Built in a call of their own first, they are
balanced by the builder. The figures below are the lane skews at ss.

==================  =========  =========
Lane clock          One call   Two calls
==================  =========  =========
lane_a0_clk         0.506 ns   0.043 ns
lane_a1_clk         0.521 ns   0.095 ns
==================  =========  =========

4. SRAM outputs
===============

Every SRAM output may drive 0.03 pF. After detailed routing 255 of the 256
read data pins were over it, by up to 0.13 pF. The ECO's repair then put
1,045 buffers into the read channels, and the router gave up with 4,456
violations left, its count falling too slowly to reach zero. A buffer is
now placed at each loaded SRAM output before routing. The first such
buffers were legalized out of the read channel fences and helped nothing,
so each one joins the fence that it stands in.

==========================  ===========  ========
After detailed route        Before       After
==========================  ===========  ========
Load violations             255          0
Slew violations             35           0
ECO buffers                 1,045        0
==========================  ===========  ========

5. Result
=========

The finished layout meets setup and hold in both modes at both corners on
extracted wires, and the GDS was merged. The figures below are from
``final.rpt``.

==========================  ============
Figure                      Value
==========================  ============
Setup WNS, func at ss       +1.245 ns
Hold WNS, shift at ff       +0.051 ns
Router violations           0
Antenna violations          0
Slew, load, fanout          0
Cell area                   392,348 um2
==========================  ============

Sign-off was not run on this layout, because its configuration names the
real netlist's files.
