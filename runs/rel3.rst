.. ----------------------------------------------------------------------------
.. rel3.rst   Release 3.0: the mended function, laid out anew
.. ----------------------------------------------------------------------------

=======================================
Mended function (release 3.0)
=======================================

1. Cause and plan
=================

Release 2.0 lays out release 1.1's function, and twelve defects of that
function were found by cases worked through the RTL: nine of line selection,
frame phase and the frequency word, two of reset crossings, and one of scan
capture timing. Release 3.0 is function version 1.3 (ID 0x50440103): release
1.1's RTL and testbench patched again (``eco/rtl3.patch``, ``eco/tb3.patch``)
and laid out from synthesis by the compact level's stages, with the level's
settings (``flow/rel3_settings.tcl``) read after the compact ones. A new
layout was chosen over an ECO on release 2.0's database because the mends
change the line table, the trim and four reset domains, about 1,100 lines of
patch. Release 2.1's patch (``eco/rtl2.patch``) touches none of the mended
lines, so it is unchanged, and release 2.1 stays deferred.

The plan changes were reviewed before the layout (design review, Section
7). Finding R30-1 changed the design: the base word follows the primary
path, not the path of the copy shown.

2. Function
===========

Each defect has a scenario written from its case, which fails on release
1.1's RTL with the defect and passes on release 3.0's. The table gives the
failure on release 1.1's RTL, from the runs of the bench before its
frequency word checks were written for the new trim law. With those checks
every one of the twenty runs fails on release 1.1's RTL at its first trim
step.

===================  ==================================================  ======
Scenario             Release 1.1's RTL                                   3.0
===================  ==================================================  ======
frame_wrap           line 0 of frame 2 one DE run of 1,057 cycles, 990   pass
                     of 1,024 pixels wrong, UNDERFLOW 0x00010001
late_reference       stream 0 lines 8 to 11 black, UNDERFLOW 5           pass
skew_segments_b/a    lines shown from the failing copy of the path       pass
                     ahead, LINE_ERROR 7 and 6
novideo_copy         B's failing copies of lines 3, 6, 9 and 12 shown,   pass
                     LINE_ERROR 4
shown_word           freq_word took 3 values in one line period          pass
vbid_code_error      output started at line 1, seven lines a line late,  pass
                     FLAGS 0x10
start_meets_free     stream 0 line 11: 1,024 of 1,024 pixels stale       pass
wander_late_leader   segment overflow by line 480, FLAGS 0x30            pass
trim_offset          read phase -129 at line 343, outside the margin on  pass
                     425 lines, 23 of 23 passing copies of B not shown
===================  ==================================================  ======

The twelve runs of release 1.1 pass on release 3.0, with the frequency word
checked at every change against the law of Section 10 of the specification.
That check fails on a copy of the RTL with the proportional sign turned, and
shown_word fails on a copy whose base follows the path of the copy shown.
The line-slot models follow the 1.3 allocation (messages model 1,519,548
states in 70 s, the take-back case reached; with the old rule the new
invariant fails).

3. Layout builds
================

Each build ran ``make rel3_final``. Figures are from the flow's own stage
report of the finished layout (setup the worst of all modes at ss, hold at
ff).

=====  =================================================  =======  =======  ===============
Build  Change                                             Setup    Hold     Result
=====  =================================================  =======  =======  ===============
1      merged mends, trim restarted by a distant base     +0.962   +0.123   3 slew misses
2      a new base moves the integral                      +0.975   +0.119   6 slew misses
3      reset tree root drivers sized with the trees,      +1.181   +0.080   11 core chains
       base from the primary path                                           of 1,001 flops
4      integral moved by a new base in one registered     +1.057   +0.096   clean, lane A1
       sum (65 flops fewer)                                                 3.093 ns
5      drivers ahead of clock gates sized for late lane   n/a      n/a      1 gcell edge
       sinks                                                                over, not kept
6      as 5, in the ECO stage on the routed database      +1.057   +0.121   clean, lane A1
                                                                            2.980 ns
7      as 6, with the tree driver of a flagged net sized  +1.057   +0.128   clean, lane A1
       a step in the ECO stage                                              2.980 ns
8      as 7, with the lone lane clock trunk buffers       +1.057   +0.128   clean, lane A1
       taken out                                                            2.585 ns
9      as 8, with the far APB inputs buffered at their    +1.057   +0.128   clean, lane A1
       pins                                                                 2.585 ns
=====  =================================================  =======  =======  ===============

Builds 1 and 2 left up to 0.88 ns of slew at the roots of the core reset trees.
Their drivers, the ``nor2_1`` gates of the reset synchronizers' scan bypass,
sit outside the trees, and repair leaves them alone because the tree nets
are kept from it. The tree stage now sizes them where a level asks for it
(``nor2_8``, ``nor2_4`` and ``nor2_4`` in build 4). Build 3's stitch put 11
of the 13 core chains at 1,001 flops against the 1,000 of the requirements,
since the mends add core flops. Two pipeline stages of the trim (65 flops)
were folded into one registered sum, and build 4's core chains hold 995 to
1,000 flops.

Build 6 is the layout of the second whole run (final DEF MD5 bb07dc7b...),
and build 4 that of the first (673f949f...). In both the capture pads went on
seven of the eight Gray buses, one delay cell on each bit, and the stage
check found every bus even.

Lane A1's latest sink arrives at 3.093 ns at ss on estimated wires (3.095
on sign-off's extraction) against 3.0 ns. Its late sinks hang from entry
gates (``sdlclkp_4``) and gated roots (``buf_16``) that are at their largest
size, behind a ``clkbuf_8`` level that drives 0.128 pF at 0.345 ns of slew;
the driver sizing of the clock drive stage stops at the gate. Build 5 let it
size the drivers ahead of the gates: lane A1's latest sink fell to 2.962 ns
at the clock drive stage, but the global route then left one gcell edge over
capacity in stream 1's line buffer region, far from lane A1 (usage 16 of
15). Sizing past the gates for the lane clocks alone gave the same global
route, byte for byte, so the core clock's sizing was not the cause. The build
was not kept. Build 6 sizes the same drivers in the ECO stage instead, on the
routed database with the other cells locked and only the touched nets
routed again (1,439 nets), until every lane sink arrives by 2.95 ns on the
stage's own extraction. Lane A1's latest sink then arrives at 2.980 ns on
estimated wires, but at 3.009 ns on sign-off's extraction, still 9 ps over
the limit, and the layout tool's repair in that stage warned that
neighbours could move the net of the pclk core reset tree's inverter by
0.62 of the supply, which the crosstalk reading counts as a miss.

The warning did not come from the lane driver sizing. A trial repair on
build 6's routed database, without that sizing, gave the same warning. The
ECO stage was the first to run the repair on routed wires, and the tree
nets are kept from it. The net runs 621 um from the inverter (``inv_8``)
beside the reset synchronizer to two branch buffers. In trials on the same
database the warning cleared with ``inv_12`` or ``inv_16`` in its place. Build
7 lets the ECO stage size a flagged tree net's driver a step and run the
repair again (``tree_crosstalk_sizing``), and ``inv_12`` cleared it in the
second round. The checking rounds go to logs of their own
(``eco_crosstalk_N.log``), and the stage's log holds only the last repair.

In build 7 the lane driver sizing again stopped at lane A1's root clock mux
(``mux2_4``), with every buffer on the late path at its largest size. The
late path showed the cause. Lane A1's root buffer stands beside the pin, and
its only load was a second buffer 760 um away, so every lane A1 sink paid one
stage (0.43 ns at ss) that splits nothing. A trial on build 6's database with
that buffer taken out moved every lane A1 sink 0.353 ns earlier on estimated
wires. Build 8 takes out, in the ECO stage, each lane clock buffer that every
sink of its lane lies behind and that is the only load of the repeater
above it. That found one such buffer in each of lanes A1, B0 and B1. A first
try that also took out lone buffers inside the trees raised lane A1's skew
to 0.632 ns and was stopped before routing.

Build 8's hand-off views failed their record on three APB data inputs
(``apb_pwdata[31]``, ``[25]`` and ``[6]``). Their models differed from flat
timing by 24 to 27 ps at ss, against 20 ps. Repair had left those ports with
no cell near the pin, and their first buffers stood 510 to 525 um inward.
Build 9 buffers at its pin, in the ECO stage, every APB input whose nearest
load is more than 50 um away (six ports, ``buf_4``). Builds 8 and 9 route
clean with the stage report's slack unchanged from build 7.

4. Sign-off
===========

Four whole runs of ``signoff run signoff/perak_dprx_rel3.toml`` and one
release run were made in this machine's build folder. The whole runs were
on build 4 (3,071 s), and with ``--record``, which writes the level's rows
of ``runs/signoff.csv``, on builds 6, 8 and 9.
Their ends:

::

    first run, build 4
    FAIL  faults       5 of 7 items passed
            fail open_scan_link: the command exited with 2 and did not print
                 'pclk          621         0  FAIL'
            error late_clock_leaf: the command fails without the fault
    ERROR record       runs/signoff.csv has no row for perak_dprx_rel3
    SIGNOFF FAIL perak_dprx_rel3 (not signed off): 29 passed; failed: faults, record

    second run, build 6, --record
    OPEN  faults       6 of 7 items passed, 1136 s
            fail late_clock_leaf: the command exited with 0 and did not print
                 '3.0/0.5   miss'
    FAIL  record       nothing fails under the pending row perak_dprx_rel3:record
    SIGNOFF FAIL perak_dprx_rel3 (not signed off): 29 passed; failed: record; open: faults

    third run, build 8, --record
    PASS  faults       7 of 7 items passed, 25 s
    SIGNOFF PASS perak_dprx_rel3: 30 passed; not applicable: frozen, rebuilt, levels, record

    fourth run, build 9, --record
    PASS  drc          3 of 3 items passed, 2327 s
    PASS  faults       7 of 7 items passed, 30 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perak_dprx_rel3: 30 passed; not applicable: frozen, rebuilt, levels, record

The open scan link fault expected chain 21 at 621 flops, one fewer than
release 3.0's, and its text was corrected to 622 after the first run. In the
second run the record check failed only on its own pending row, written
after the first run, which no longer had a failure under it, and the row was
removed. The late clock leaf fault reaches the clock report through release
3.0's make wrapper, which calls the compact level's rule in a second make.
Make does not hand ``-o`` to a second make, so in the sign-off's copy of the
project, which lacks the earlier databases, the second run built the layout
again from the floorplan and reported the clean tree. The wrapper now passes
the files named in ``REL3_OLD`` as ``-o``, and the level's late clock leaf,
turned SRAM and missing spare cluster faults name their old files that way.
The third and fourth runs caught all seven faults in under a minute. In
every run the rtl check noted that 103 of 57,869 compare points, all in the
line buffers' free maps, rest on 20,000 random cycles and not on a proof.

A release run (``--release``, with its own output folder) followed on the
same layout and passed the record check against the fourth run's rows:

::

    PASS  drc          3 of 3 items passed, 2071 s
    PASS  faults       7 of 7 items passed, 30 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS perak_dprx_rel3: 31 passed; not applicable: frozen, rebuilt, levels

The fourth run is the level's record. Its figures:

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup, func, ss / tt / ff           +1.338 / +3.717 / +4.417 ns
Hold, every mode, worst (ff)        +0.119 ns
Coverage, lines and branches        97.5%, 96.3%
Mutants, all and control            26 of 30, 18 of 20
Power, workload                     177.6 mW
Cells from synthesis                65,782
DRC markers                         0
==================================  ==============================

5. Project checks
=================

``make rel3_checks`` on build 9, with the fourth run's parasitics where a
check reads them. On build 6 the clock report and the crosstalk reading
missed (lane A1 at 3.009 ns extracted, and the ECO stage's warning). Build
8 passed every check, with the same clock and Gray bus figures as build 9.

=========================  ==================================================
Check                      Result
=========================  ==================================================
Gray buses                 pass, worst bit 2.137 ns and worst skew 0.499 ns
                           at ss (0.687 / 0.142 ns at ff)
Four-state                 pass, 1,240 core cycles
Scan shift                 pass, all 22 chains at their stitched lengths
Clock report               pass: lane A1 latest sink 2.585 ns estimated and
                           2.615 ns extracted, skew 0.253 / 0.272 ns;
                           core_clk 3.943 / 3.996 ns, skew 0.581 / 0.588 ns;
                           shift domains within 0.285 ns of the mean
Tree report                pass, 16 trees, both extractions
Crosstalk reading          pass, no warning in the seven stage logs
Floorplan check            pass, 0 misses, chains at most 1,000 flops
=========================  ==================================================

The layout of build 8 was built a second time in a separate folder, from
its clock tree stage's database through the clock drive, routing, ECO and finish
stages with the committed scripts, and gave the same final DEF (84b66fa5...).
Release 2.0, rebuilt from its clock drive stage with the same scripts, gave
its recorded DEF (cc23972f...). In a clean clone of 7527171 with an empty
home folder, ``make rel3_final`` built build 9's layout from synthesis to
the same DEF (d4b88de1...), and a whole run without ``--record`` then
ended ``SIGNOFF PASS`` with 31 checks, its record check passing against the
fourth run's rows.

6. Hand-off views
=================

``make rel3_views`` wrote release 3.0's views in ``build/rel3/views`` from
build 9 and the fourth run's parasitics, each Liberty model in a session
with one corner loaded, and ``make rel3_view_record`` timed them in a fresh
session:

::

    Pins: 537 in the LEF, 537 in the DEF, 0 differences.
    GDS pins: 537 LEF pins with 625 rectangles against 625 pin shapes and
    537 labels of the GDS top cell, 0 differences.
    Parasitics: 2 of 2 SPEF views equal sign-off's extraction line for line
    ss  APB in hold   apb_pwdata[29]  2.048  2.047  +0.000  0.009  0.991  0.991
    VIEW RECORD DONE: 0 faults

The four planted faults of ``make rel3_view_plants`` (a shifted hold arc, a
model without the OCV derate, a moved pin and a missing label) each made the
record fail. On build 8 the record failed on the APB data inputs (Section
3), by up to 27 ps. Build 9's first views then failed on 24 APB input arcs,
because the view rules copy the netlist and GDS only when the layout's files
are newer, and the level's wrapper marks those old, so build 8's netlist and
GDS had been kept. The copies now also follow the sign-off run's
parasitics. Made again, the views passed, with the APB inputs' largest
difference at 9 ps.

7. Review runs
==============

The design review's cases R30-2, 3, 7 and 8 run on a further copy of the
testbench (``eco/tb3_review.patch``, ``make rel3_review_runs``), each
against its listed outcome. All four fail on release 3.0 and are listed as
misses, and the target fails when an outcome leaves its listing (seen with
``vbid_lost_crc`` listed as passing).

=========================  ===================================================
Run                        Release 3.0
=========================  ===================================================
vbid_lost_crc              miss: CRC_FAIL_A and CRC_FAIL_B each count 1 for a
                           line whose VB-ID was lost, of which no copy exists
late_leader_first_frame    miss on the same count; every line is shown and
                           stream 0 peaks at 14 of 14 segments
rejoin_far_behind          miss: line 0 shown whole but counted in LINE_ERROR
                           in both streams (900 cycles behind)
rejoin_line_skew           miss: FLAGS reads 0x30 after the counters are
                           cleared, from an entry left pending
=========================  ===================================================

The RTL was read for R30-7. The stream parser opens no line after a lost
VB-ID and keeps the last line that ended, the packet decoder reports the
CRC packet of the lost line as failing, and the line buffer counts every
failing result of an admitted path, whether or not that path holds a copy.

8. Not done
===========

* Design review items R30-2, R30-3, R30-5, R30-7 and R30-8 are open.
  R30-2, 3, 7 and 8 have failing review runs (Section 7), and R30-5 has
  none.
* ``make signoff`` of all levels in a clean clone was not run.
