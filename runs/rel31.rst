.. ----------------------------------------------------------------------------
.. rel31.rst   Release 3.1: three line buffer mends, laid out anew
.. ----------------------------------------------------------------------------

=======================================
Line buffer mends (release 3.1)
=======================================

1. Cause and plan
=================

Release 3.0 left three defects in its line buffer and output timing. The
reference path lost its copy when the segments ran short while the path
ahead sat between two of its lines, since only a copy being written could be
taken back. After both paths dropped and rejoined off the old line grid, the
output's own start of line 0 acted as that line's deadline, so line 0 was
selected before its CRC results, or read twice when the frame start came
after the counters had left it. And the CRC packet of a line that is not
reported was counted as a failing copy. Release 3.1 is function version 1.4
(ID 0x50440104): release 3.0's patched RTL and testbench patched once more
(``eco/rtl31.patch``, ``eco/tb31.patch``) and laid out from synthesis with
release 3.0's scripts and settings. A new layout was chosen over an ECO on
release 3.0's database because the mends touch the line table's allocator,
the frame count and the output counters in both streams, about 2,000 cells
of synthesis, and the flow rebuilds the level from synthesis in about 20
minutes.

The plan changes were reviewed before the second layout (design review,
Section 8). Findings R31-1 and R31-2 changed the design and the plan: the
counters now repeat the blanking line ahead of line 0 with its HS while the
frame start is more than a line away, and the plan states when the awaited
state ends.

2. Function
===========

Each defect has a scenario written from its case. Each fails on release
3.0's RTL and passes on release 3.1's.

======================  ===================================================  ======
Scenario (run)          Release 3.0's RTL                                    3.1
======================  ===================================================  ======
ahead_between_lines     line 1 of both streams shown from B's failing copy   pass
(segment_limits)        (1 of 1,024 pixels wrong), LINE_ERROR 1 in each
                        stream, FLAGS 5:4 set
unreported_crc          CRC_FAIL_B reads 4 in each stream                    pass
(copy_selection)
rejoin_in_line0         line 0 shown 1,240 cycles after the reference sent   pass
(rejoin_line0)          it, against 2,096 to 2,496, and counted in
                        LINE_ERROR
rejoin_after_line0      line 0 in 2 DE runs, the first black, an HS pulse    pass
(rejoin_line0)          of 80 cycles, 2 underflows
rejoin_early_blank      own line 0 read 23,860 cycles early, 21 DE runs      pass
(rejoin_blank)          with 20 black lines, 20 underflows
rejoin_drop_wait        DE while a path is admitted ahead of line 0          pass
(rejoin_blank)
======================  ===================================================  ======

With release 3.1's RTL, line 0 of the two rejoin_line0 scenarios is one DE
run of 1,024 cycles, 2,133 to 2,140 cycles after the reference's line 0
start and 272 cycles after its HS. In rejoin_early_blank the output repeats
the blanking line ahead of line 0 nineteen times, and the last of those is
longer by 1,071 and 1,073 cycles in the two streams (2,383 and 2,385). In rejoin_drop_wait both
paths drop while the output waits, and the output goes on with every HS
period at 1,312 cycles. Two altered copies of the RTL were seen to fail
these checks: one that kept the wait after the drop, and one that held
without repeating the line.

Scenario late_reference of run past_deadline expected CRC_FAIL_A to count
6 to 16 in stream 0, where path A's count runs two lines short. Its later
starts are discarded and its packets judge no copy of A's, so the scenario
now expects 0, which release 3.0's RTL misses at 7. The review runs'
check of line 0 after a rejoin expected the extra time in line 0's own
period, the older rule of Section 9.5. It now expects it in the blanking
line ahead of line 0, with line 0's period and DE start unchanged.

The sixteen bench runs, the five long runs and the four review runs pass on
release 3.1's RTL. The line-slot messages model follows the 1.4 allocation
(1,453,836 states in 55 s, no error). The new case, a reference short while
the other path holds only complete copies, is reached 10,656 times, and the
invariant fails when the reference drops its own copy there. At the model's
sizes the other path never holds two candidate copies at once, so the
choice between two copies is not checked by it.

3. Layout builds
================

Each build ran ``make rel3_final`` from synthesis. Figures are from the
flow's own stage report of the finished layout (setup the worst of all modes
at ss, hold at ff).

=====  =================================================  =======  =======  ===============
Build  Change                                             Setup    Hold     Result
=====  =================================================  =======  =======  ===============
1      the three mends (520f959), 67,787 cells            +0.729   +0.128   clean, whole run
                                                                            stopped
2      the blanking line repeated ahead of line 0         +0.447   +0.123   core_clk skew
       (2366893), 67,505 cells                                              0.722 ns,
                                                                            crosstalk
3      pclk core reset tree inverter at inv_12, SRAM      +0.799   +0.120   clean
       clock pads in the ECO stage (5cd7c65)
=====  =================================================  =======  =======  ===============

Every build routed with no global route overflow, no router, antenna, slew,
capacitance or fanout violation. Build 1's whole run passed every check up
to the equivalence of the RTL, with the mutation check at 25 of 30, and was
stopped in DRC once the review's findings asked for the change of build 2.
Build 2's worst setup path at synthesis runs from a writer's entry register
to the free map, through the new choice of the copy to take back.

Build 2's whole run ended ``SIGNOFF OPEN`` with 29 checks passing and the
mutation check open, but two project checks missed. On sign-off's
extraction at ss, core_clk's skew was 0.722 ns against 0.7 (0.609 ns on
estimated wires). Its latest sinks, the slot table and pair registers of
``u_unpack_a`` at 3.97 to 3.98 ns, lay within 0.01 ns of each other, so no
single late branch set it. The earliest was the write port clock pin of
stream 1's bank 1 at 3.260 ns, 0.19 ns ahead of the earliest register
(3.451 ns). That pin lies beyond the band and is fed a level above its
registers' leaf, and no pad balances it. The crosstalk reading found the
clock tree stage's repair warning that neighbours could move the pclk core
reset tree's inverter net by 0.62 of the supply. It is the net that release
3.0's ECO stage cleared by sizing its inverter to ``inv_12``, but a warning
at the clock tree stage cannot be mended there.

Build 3 therefore starts that tree with an ``inv_12`` inverter
(``tree_inverter_cells``), and its ECO stage pads each SRAM clock buffer
whose pins arrive more than 0.65 ns ahead of the latest core clock sink on
the stage's own extraction (``sram_clock_skew_limit``). That padded the
write port clock buffers of stream 1's banks 1 and 3 with one
``clkbuf_16`` each (0.827 and 0.660 ns ahead). No stage log of build 3
holds a crosstalk warning, and core_clk's skew at ss is 0.597 ns on
estimated wires and 0.580 ns on sign-off's extraction.

::

    clock report, build 2, func at ss, extracted wires
    core_clk      13076     3.260     3.712     3.983     0.722  4.0/0.7   miss
    clock report, build 3, func at ss, extracted wires
    core_clk      13076     3.337     3.614     3.917     0.580  4.0/0.7   pass

4. Sign-off
===========

Three whole runs of ``signoff run signoff/perak_dprx_rel3.toml`` were made in
this machine's build folder, the last two with ``--record``, which writes the
level's rows of ``runs/signoff.csv``. The first, on build 1, was stopped in
DRC with every earlier check passed but the mutation check (25 of 30). Their
ends:

::

    second run, build 2, --record
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  faults       7 of 7 items passed, 27 s
    SIGNOFF OPEN perak_dprx_rel3 (not signed off): 29 passed; open: mutants

    third run, build 3, --record
    OPEN  mutants      1 of 2 items passed, 966 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1635 s
    PASS  faults       7 of 7 items passed, 20 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN perak_dprx_rel3 (not signed off): 29 passed; open: mutants

The draw of the new RTL holds the five survivors of release 1.1's draw and
mutant 0 of the new CRC count, which changes no count (``mutants.rst``,
Section 10). In the first run mutant 0 was set aside, and the draw caught 25
of 30. The row ``perak_dprx_rel3:mutants`` of ``tb/pending`` lists the miss,
so the level is not signed off. The rtl check noted that 97 of 57,914
compare points, in the line buffers' free maps and masks, rest on 20,000
random cycles and not on a proof.

A release run (``--release``, with its own output folder) followed on the
same layout at commit 5afaad4. A release run takes no pending row, so it
failed on the mutation check alone, and its record check passed against the
third run's rows:

::

    FAIL  mutants      1 of 2 items passed, 1640 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  faults       7 of 7 items passed, 24 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL perak_dprx_rel3 (not signed off): 30 passed; failed: mutants

The third run was the level's record until the run of build 5 (Section 8).
Its figures:

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup, func, ss / tt / ff           +1.027 / +3.452 / +4.327 ns
Hold, every mode, worst (ff)        +0.109 ns
Coverage, lines and branches        97.4%, 96.2%
Mutants, all and control            24 of 30, 18 of 20
Power, workload                     176.1 mW
Cells from synthesis                67,497
DRC markers                         0
==================================  ==============================

The worst setup path at ss runs from a frame count register to
``frame_later``, the new signal of the wait ahead of line 0.

5. Project checks
=================

``make rel3_checks`` on build 3, with the third run's parasitics where a
check reads them, passed every check. On build 2 the clock report and the
crosstalk reading missed (Section 3).

=========================  ==================================================
Check                      Result
=========================  ==================================================
Gray buses                 pass, worst bit 2.248 ns and worst skew 0.613 ns
                           at ss (0.718 / 0.174 ns at ff)
Four-state                 pass, 1,240 core cycles
Scan shift                 pass, all 22 chains at their stitched lengths,
                           at most 998 flops
Clock report               pass: core_clk latest sink 3.851 ns estimated and
                           3.917 ns extracted, skew 0.597 / 0.580 ns; lanes
                           at most 2.664 / 2.669 ns, skew at most 0.308 /
                           0.295 ns; shift domains within 0.245 ns of the
                           mean
Tree report                pass, 16 trees, both extractions
Crosstalk reading          pass, no warning in the seven stage logs
Floorplan check            pass, 0 misses
=========================  ==================================================

``make rel3_long_runs`` (frame_wrap, wander_late_leader, trim_offset,
rejoin_line0 and rejoin_blank) and ``make rel3_review_runs`` passed on the
same sources.

6. Hand-off views
=================

``make rel3_views`` wrote release 3.1's views in ``build/rel3/views`` from
build 3 and the third run's parasitics, and ``make rel3_view_record`` timed
them in a fresh session:

::

    Pins: 537 in the LEF, 537 in the DEF, 0 differences.
    GDS pins: 537 LEF pins with 625 rectangles against 625 pin shapes and
    537 labels of the GDS top cell, 0 differences.
    Parasitics: 2 of 2 SPEF views equal sign-off's extraction line for line
    ss  APB in hold   apb_pwdata[27]  1.635  1.635  +0.000  0.002  1.060  1.060
    VIEW RECORD DONE: 0 faults

The four planted faults of ``make rel3_view_plants`` (a shifted hold arc, a
model without the OCV derate, a moved pin and a missing label) each made the
record fail.

7. Review runs
==============

The design review's cases R30-2, 3, 7 and 8 (``eco/tb3_review.patch``,
``make rel3_review_runs``) all pass on release 3.1 and are listed as
passing.

=========================  ===================================================
Run                        Release 3.1
=========================  ===================================================
vbid_lost_crc              pass: neither CRC_FAIL register counts the packets
                           of the two lines whose VB-ID was lost
late_leader_first_frame    pass: every line shown, stream 0 at 14 of 14
                           segments without overflow
rejoin_far_behind          pass: line 0 read at its deadline and shown whole,
                           no line error or underflow, the blanking line
                           ahead of it 898 cycles longer
rejoin_line_skew           pass: FLAGS reads 0 after the counters are cleared
=========================  ===================================================

8. Lines that are not reported (builds 4 and 5)
===============================================

Cause
-----

In builds 1 to 3 the wait for a frame start from an admission (design
specification, Section 9.5) held while the line buffer's flag of the
reference's vertical blank stayed set, and that flag changed only on line
starts reported to the buffer. A reference that left its vertical blank on
lines with the no-video flag, a VB-ID pair error or a frame error, none of
which is reported, kept the output repeating its last blanking line until a
later line was reported, or for a whole frame when no line of it was.

Each stream parser now marks every line that it finds active, by a VB-ID
with the vertical blanking flag clear or by a BE, whether or not it reports
the line, five cycles after the action as the line reports come. The line
buffer keeps the stream's own flag from these marks, and the wait from an
admission ends on it (``eco/rtl31.patch``, commit 994734a). The flag of
reported lines still starts the vertical blank, lets the other path's line
0 start the frame count and finds a lost line 0. A first version that moved
the frame count's start to the new flag as well made review run
late_leader_first_frame show no line at all: the reference's line 0 with a
lost VB-ID then ended its vertical blank by its BE, ahead of the other
path's line 0, so no count started. That version was not laid out.

Function
--------

Long run ``rejoin_novideo`` (``eco/tb31.patch``) drops both paths after
line 3 and admits them again off the old line grid, with lines 0 to 9 of
the new frame sent with VB-ID 0x08 on both paths and streams. Each port is
captured from three line periods ahead of the output's own line 0 up to
line 16's HS, and the checkers take over from there.

====================  =====================================  ================
Scenario              Release 3.1 before the mend            Mended
====================  =====================================  ================
rejoin_novideo_near   line 0 13,120 cycles after the         line 0 on the
(frame start 935      output's own line 0 time, 6 DE runs    output's own
cycles after it)      up to line 16's HS                     time, 16 DE runs
rejoin_novideo_far    line 0 14,432 cycles after it, 6 DE    one blanking
(2,666 cycles)        runs up to line 16's HS                line repeated,
                                                             line 0 1,312
                                                             cycles after it
====================  =====================================  ================

On the mended RTL both scenarios keep every HS period at 1,312 cycles and
every HS pulse at 96, send no VS, and show lines 0 to 9 black, each counted
as an underflow. In the near scenario lines 10 and 11 are shown whole and
right, and LINE_ERROR ends at 2 in each stream: the output reads them 935
cycles ahead of their deadlines, when their copies are complete but their
CRC packets, sent at the end of each line, have not come, so rule 4 of the
specification's Section 9.3 applies. Every later line is black, and in the
far scenario every captured line is. The twelve bench runs, the six long runs and the four review
runs pass on the mended RTL.

Layout
------

Both builds ran ``make rel3_final`` from synthesis (67,773 cells). Figures
from the flow's own report of the finished layout, as in Section 3:

=====  =================================================  =======  =======  ===============
Build  Change                                             Setup    Hold     Result
=====  =================================================  =======  =======  ===============
4      the mend (994734a)                                 +0.926   +0.103   Gray bus skew
                                                                            1.014 ns
5      Gray buses padded whole under 0.25 ns of capture   +0.708   +0.122   clean
       hold (ba0f90f)
=====  =================================================  =======  =======  ===============

Build 4's whole run with ``--record`` ended ``SIGNOFF FAIL`` with 28 checks
passing: the faults check could not run its Gray bus fault, because the fault's clean command,
the project's Gray bus check, failed on the layout itself. On sign-off's
extraction at ss the read pointer bus of stream B0's elastic buffer had a
skew of 1.014 ns against 1.0. Its capture hold at ff after the tree was
0.12 to 0.16 ns, above the repair's 0.10 ns margin, so it got no pads, and
hold repair on routed estimates then buffered each of its bits on its own:
bit 0 with three small buffers, bit 2 with two, bits 1 and 4 with a
``dlygate4sd1_1`` each and bit 3 with a ``dlygate4sd3_1``, whose path came
out about 0.7 ns slower than the others'. The level now sets ``gray_bus_hold_margin`` to 0.25 ns, so
the tree and global route stages pad every bus under that capture hold with
one cell a bit ahead of repair. In build 5 all eight buses carry one pad a
bit. With no such setting, release 2.0's stages are unchanged, and ``make
compact_final`` rebuilt release 2.0 from synthesis to its recorded DEF
(cc23972f...) with these scripts.

::

    gray bus check, build 4, ss, sign-off's extraction
    u_elastic_b0   read_gray      5     2.039     1.006  miss
    gray bus check, build 5, ss, sign-off's extraction
    u_elastic_b0   read_gray      5     2.099     0.353  pass

Sign-off of build 5
-------------------

The whole run of build 5 with ``--record`` is the level's record, and
rewrote its rows of ``runs/signoff.csv``:

::

    OPEN  mutants      1 of 2 items passed, 1231 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2158 s
    PASS  faults       7 of 7 items passed, 31 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN perak_dprx_rel3 (not signed off): 29 passed; open: mutants

The draw holds the five survivors of release 1.1's draw (4, 24, 25, 27 and
30), and the check itself now proves mutant 0 of the CRC count equivalent,
so it caught 25 of 30, one short of 26 (``mutants.rst``, Section 10). The
row ``perak_dprx_rel3:mutants`` of ``tb/pending`` lists the miss.

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup, func, ss / tt / ff           +0.931 / +3.582 / +4.306 ns
Hold, every mode, worst (ff)        +0.113 ns
Coverage, lines and branches        97.4%, 96.3%
Mutants, all and control            25 of 30, 18 of 20
Power, workload                     176.2 mW
Cells from synthesis                67,773 (67,420 logic cells)
Clock pin slew, tt                  119 ps
DRC markers                         0
==================================  ==============================

Project checks of build 5
-------------------------

``make rel3_checks`` on build 5, with the whole run's parasitics where a
check reads them, passed every check:

=========================  ==================================================
Check                      Result
=========================  ==================================================
Gray buses                 pass, worst bit 2.267 ns and worst skew 0.639 ns
                           at ss (0.724 / 0.180 ns at ff)
Four-state                 pass, 1,240 core cycles
Scan shift                 pass, all 22 chains at their stitched lengths,
                           at most 1,000 flops
Clock report               pass: core_clk latest sink 3.702 ns estimated and
                           3.812 ns extracted, skew 0.552 / 0.604 ns; lanes
                           at most 2.879 / 2.830 ns, skew at most 0.320 /
                           0.316 ns; shift domains within 0.391 ns of the
                           mean; clock gate pins 120 ps at tt
Tree report                pass, 16 trees, both extractions
Crosstalk reading          pass, no warning in the seven stage logs
Floorplan check            pass, 0 misses
=========================  ==================================================

``make rel3_long_runs`` (the six long runs, rejoin_novideo included) and
``make rel3_review_runs`` (all four passing, as listed) passed on the same
sources.

Hand-off views of build 5
-------------------------

``make rel3_views`` wrote the views from build 5 and the whole run's
parasitics, one corner a session, and ``make rel3_view_record`` timed them
in a fresh session:

::

    Pins: 537 in the LEF, 537 in the DEF, 0 differences.
    GDS pins: 537 LEF pins with 625 rectangles against 625 pin shapes and
    537 labels of the GDS top cell, 0 differences.
    Parasitics: 2 of 2 SPEF views equal sign-off's extraction line for line
    ss  APB in hold   apb_pwdata[1]   1.730  1.730  +0.000  0.010  0.955  0.954
    VIEW RECORD DONE: 0 faults

The four planted faults of ``make rel3_view_plants`` each made the record
fail, as planted.

Release run of build 5
----------------------

A release run (``--release``, with its own output folder) followed on
build 5 at commit d37b958. A release run takes no pending row, so it
failed on the mutation check alone, and its record check passed against
the rows of build 5's whole run:

::

    FAIL  mutants      1 of 2 items passed, 1982 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2798 s
    PASS  faults       7 of 7 items passed, 26 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL perak_dprx_rel3 (not signed off): 30 passed; failed: mutants

9. Not done
===========

* The mutation check is open at 25 of 30 (Section 8).
* Design review items R30-2, R30-5 and R31-5 are open, and R31-3 has no
  run.
* ``make signoff`` of all levels in a clean clone was not run. Build 5 was
  not rebuilt in a second folder.
* Release 3.1 is not signed off. The release run on build 5 (below)
  fails on the mutation check alone.
