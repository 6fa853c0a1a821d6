.. ----------------------------------------------------------------------------
.. eco2.rst   Release 2.1: the metal-only change
.. ----------------------------------------------------------------------------

=======================================
Metal-only change (release 2.1)
=======================================

1. Cause and plan
=================

Release 2.1 brings function version 1.2 to the routed layout of release 2.0:
a line whose complete copies all failed CRC is shown black, still counted
in LINE_ERROR and not in UNDERFLOW (specification, Section 9.3). The change
is made in the metal layers alone, with the spare cells of release 2.0, as
a chip team would after the base layers were released. The plan is the
specification's Section 13.7, and its review is the design review's
Section 6, which came after the first builds.

The level is ``perak_dprx_eco2``, with release 2.0's limits. Its RTL and
bench are patches on release 1.1's copies (``eco/rtl2.patch``,
``eco/tb2.patch``). The bench's ``failed_lines`` scenario, run inside
``copy_selection``, fails on release 1.1's rule and on a failed line
counted as an underflow. Both are planted faults of the level. The bench
passed the level's ``lock,design,bench`` run, and the mutants check
carried over at 25 of 30 with release 1.1's five survivors, control 18 of
20, after a first version of the scenario had left mutant 21 alive.

The layout is not finished. Its first build stopped after routing with
three router markers, so the level has no whole sign-off run, no project
checks, no views and no release clone yet (Section 5).

2. The patch
============

Synthesis of the changed RTL maps the line buffer afresh, so the new
netlist shares few gates with the routed one. Release 1.1's method, which
copies the input cones of the changed registers from the new netlist, found
257 differing registers and 6 new ones, whose cones held more than 400
gates (173 ``nor2_1`` alone), against 786 spare gates in the whole block. The patch is therefore
cut into the routed logic (``flow/eco2_patch.py``): both netlists are
simulated on the same random values of every register, memory output and
port, and a routed net is a point where some function of it makes every
register behind it equal to the new netlist's.

The derivation runs that decided the method are listed below. Each ran on
the routed netlist of release 2.0 (DEF cc23972f) and the synthesized netlist
of release 2.1.

=========================  ==========================================================
Run                        Result
=========================  ==========================================================
one seed, 4,096 values     every target equal on its own values, 5 differ on a second
                           seed: functions fitted to too few values
one seed, 12,288 values    12 differ on a second seed
seeds mended one by one    each new seed's values replaced the last; still differing
                           after 8 seeds (4 to 21 targets a seed)
seeds kept together        every target equal on seeds 4 and 5 after seeds 1 to 3
                           were mended (the patch of the first build)
=========================  ==========================================================

The patch of the first build holds 27 points, whose 98 load pins move to
the patch, 109 gates and the 6 new flag registers. The registers whose next
state differs are 247 on the kept seeds: the copy masks, copy states, free
map, writer tables, entry states and reader registers of both streams, the
two underflow events and ``prdata[1:0]``, whose ID bits synthesis had folded
into the APB read logic, so no tie could simply move. The values prove
nothing, and the equivalence of the layout against the release 2.1 RTL was
not run yet.

3. Spares
=========

Synthesis mapped the patch onto the spare functions alone: 147 gates, of
which 27 inverters, plus the 6 flops. The assignment (``spares.rpt``) took
152 spares in all, with larger spares standing in for smaller functions
where nearer (the other inputs on the tie):

=============  ====  =============  ====
Function       Used  Function       Used
=============  ====  =============  ====
``nand2_1``    19    ``a22oi_1``    18
``nor2_1``     13    ``a221oi_1``   20
``a21oi_1``    18    ``a22o_1``     7
``o21ai_0``    24    ``inv_2``      27
``dfrtp_1``    6
=============  ====  =============  ====

The farthest spare lies 1,460.9 um from its loads (``spare_97_1``), and
several more lie over 1 mm away, because the patch's points sit in about
550 x 220 um of the band (x 1,900 to 2,460 um) where a handful of clusters
stand. This breaks the reach of Section 13.6.7 and is expected to cost the
change its timing (review item R21-2). The picture of the first build
(``eco2_trial1.png``, from its spliced DEF) marks the 152 used spares in
red, spread over the east half of the band.

4. Routing
==========

The connection stage (``flow/eco2_connect.tcl``) found 396 nets to route
again. Every other net was made special in a copy of the layout, so that
the router could not move it, and the changed nets were routed there
(``flow/eco2_def.py``, ``flow/eco2_route.tcl``). The builds of that stage
are listed below.

==============================  ========  ========================================
Build                           Markers   What it decided
==============================  ========  ========================================
every changed net rerouted      17        the nets of the APB read logic were
                                          held: their names have escaped
                                          brackets in the DEF, which the hold
                                          script did not match
spare_58_1 avoided              17        the markers were not at that spare
nets that only gain pins keep   2         their released wiring reaches the
their wiring                              walled pins that a new route missed
escaped names matched           3         two spacing markers at one load pin
                                          of ``eco2_net_10`` beside
                                          ``_043609_`` (2,372.3, 650.7 um, met1
                                          and met2), one short of ``net18892``
                                          and ``u_apb_regs.snapshot_copy[18]``
                                          (804.0, 518.0 um, met1)
==============================  ========  ========================================

The check of the spliced layout (``final_drc.rpt``) finds the same three
markers, and extraction then stops on the short (RCX-0577), so the finish
stage writes no final database. With a synthetic two-gate patch the same
stages routed clean, and the layer comparison of its GDS against release
2.0's listed mcon, met1, via, met2, via2, met3, via3 and met4 as changed
and every other layer as equal. The same comparison failed on that GDS
with a poly box added (``tests/faults/base_layer_change.py``).

5. Open
=======

* The three router markers of Section 4 (next step: route the two nets
  again from their own guides, or move the load's point to a net with room).
* Spares up to 1,461 um from their loads (R21-2), no load limit per spare
  (R21-3), points chosen without a slack bound (R21-4). A smaller patch or
  points nearer the logic is the next step, not a larger reach.
* Not run on the release 2.1 layout: equivalence against its RTL, the whole
  sign-off run, the Gray bus, four-state and scan shift checks, the clock
  report on both extractions (release 2.0's core_clk skew was 0.692 ns),
  the tree report, the crosstalk reading, the floorplan check, the layer
  comparison, views and their record, and the release clone with ``make
  signoff`` of four levels.
* ``make signoff`` does not build the level yet.
* The integration notes have no release 2.1 section yet.
