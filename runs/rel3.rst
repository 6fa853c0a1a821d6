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

4. Sign-off
===========

Two whole runs of ``signoff run signoff/perak_dprx_rel3.toml`` were made in
this machine's build folder: the first on build 4 (3,071 s), the second on
build 6 with ``--record``, which wrote the level's rows of
``runs/signoff.csv``. Their ends:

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

The open scan link fault expected chain 21 at 621 flops, one fewer than
release 3.0's, and its text was corrected to 622 after the first run; a run
of the faults alone then passed 6 of 7, and the second run passed it. In the
second run the record check failed only on its own pending row, written
after the first run, which no longer had a failure under it; the row is
removed. The late clock leaf fault reaches the clock report through release
3.0's make wrapper, which calls the compact level's rule in a second make.
Make does not hand ``-o`` to the second make, so in the sign-off's copy of
the project, which lacks the earlier databases, it built the layout again
from the floorplan (14 stages) and reported the clean tree. The wrapper must
pass the files marked old. The rtl check noted that 103 of 57,869 compare
points, all in the line buffers' free maps, rest on 20,000 random cycles and
not on a proof. Figures of the second run:

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup, func, ss                     +1.338 ns
Hold, every mode, worst (ff)        +0.115 ns
Mutants, all and control            26 of 30, 18 of 20
Power, workload                     177.8 mW
Cells from synthesis                65,782
DRC markers                         0
==================================  ==============================

The first run gave setup +1.338 / +3.717 / +4.417 ns at ss / tt / ff, hold
+0.440 / +0.194 / +0.090 ns in every mode, coverage 97.5% of lines and 96.3%
of branches, and 177.6 mW.

5. Project checks
=================

``make rel3_checks`` on build 6, with the second run's parasitics where a
check reads them (on build 4 every check passed but the clock report, whose
lane A1 read 3.093 ns estimated and 3.095 ns extracted):

=========================  ==================================================
Check                      Result
=========================  ==================================================
Gray buses                 pass, worst bit 2.084 ns and worst skew 0.468 ns
                           at ss (0.655 / 0.106 ns at ff)
Four-state                 pass, 1,240 core cycles
Scan shift                 pass, all 22 chains at their stitched lengths
Clock report               miss: lane A1 latest sink 2.980 ns estimated
                           (pass) but 3.009 ns extracted, against 3.0 ns;
                           core_clk 3.943 / 3.996 ns, skew 0.581 / 0.588 ns
Tree report                pass, 16 trees, both extractions
Crosstalk reading          miss: one warning in the ECO stage's log, the
                           pclk core reset tree's inverter net at 0.62 of
                           the supply against 0.333
Floorplan check            pass, 0 misses, chains at most 1,000 flops
=========================  ==================================================

6. Not done
===========

* Lane A1's insertion on sign-off's extraction (3.009 ns), the crosstalk
  warning of the ECO stage and the late clock leaf fault's wrapper
  (Sections 3 and 4) are open, with their pending rows.
* No release run, and the hand-off views and their record were not built
  for release 3.0.
* Design review items R30-2, R30-3, R30-5, R30-7 and R30-8 are open.
* ``make signoff`` of all levels in a clean clone was not run. The flow
  changes of this release are kept behind settings that only release 3.0
  sets, and ``make compact_final`` with them (at 416c812) rebuilt release
  2.0 to its recorded DEF (cc23972f...) in this machine's build folder.
