.. ----------------------------------------------------------------------------
.. runs.rst   Table of layout runs
.. ----------------------------------------------------------------------------

===============
Perak-DPRX runs
===============

1. Layout runs
==============

Each run is named by its build folder, or by the commit that it was built
from where the folder was reused. Timing is from the last stage reached, on
extracted wires after detailed routing and on global routes before it.
Setup is the worst of both modes at ss, hold the worst of both modes at ff,
both from the flow's own stage report. Overflow counts gcell edges over the
adjusted capacity at global route. DRC counts the sign-off DRC markers where
a whole sign-off run was made on the layout, and is n/a elsewhere.

==============  ============  ============  =======  =======  ========  =====  =====  ===========
Run             Netlist       Stage         WNS ns   TNS ns   Hold ns   Over   DRC    Area um2
==============  ============  ============  =======  =======  ========  =====  =====  ===========
route_scratch   scratch       GDS           +1.245   0.000    +0.051    234    n/a    392,348
route_real      full          global route  -3.280   -4.253   +0.101    3,251  n/a    1,004,518
route_real2     full          global route  +0.687   0.000    n/a       77     n/a    994,041
route_real3     full          GDS           +0.871   0.000    +0.060    1      n/a    991,637
95af287         22 chains     global route  +0.843   0.000    +0.103    3      n/a    1,000,451
66dc809         22 chains     GDS           +0.535   0.000    +0.063    0      n/a    989,300
5e08f25         22 chains     GDS           +0.716   0.000    +0.058    0      9      990,760
841f020         22 chains     GDS           +1.137   0.000    +0.096    0      0      997,617
f292876         22 chains     GDS           +1.151   0.000    +0.079    0      0      981,324
0b325f4         22 chains     GDS           +1.090   0.000    +0.103    0      0      999,736
15a2163         22 chains     GDS           +0.872   0.000    +0.063    0      0      981,933
15ffca6         22 chains     GDS           +0.872   0.000    +0.063    0      0      981,933
eco1 b666a6f    ECO 1         GDS           +0.357   0.000    +0.063    n/a    n/a    992,836
eco1 f57939d    ECO 1         GDS           +0.394   0.000    +0.063    n/a    n/a    992,795
eco1 9027c4d    ECO 1         GDS           +0.258   0.000    +0.063    n/a    n/a    992,763
eco1 bc5474b    ECO 1         GDS           +0.273   0.000    +0.063    n/a    0      992,811
compact 1       release 1.1   GDS           +0.581   0.000    +0.092    0      0      1,006,909
compact 5       release 1.1   global route  +1.136   0.000    +0.100    1      n/a    1,013,313
compact 6       release 1.1   GDS           +0.818   0.000    n/a       0      n/a    n/a
compact 7       release 1.1   GDS           +0.917   0.000    +0.125    0      n/a    n/a
compact 10      release 1.1   global route  n/a      n/a      n/a       1      n/a    1,020,519
compact 11      release 1.1   GDS           +0.399   0.000    +0.090    0      0      1,021,868
eco2 1          release 2.1   detail route  n/a      n/a      n/a       0      3      n/a
rel3 1          release 3.0   GDS           +0.962   0.000    +0.123    0      n/a    1,043,196
rel3 2          release 3.0   GDS           +0.975   0.000    +0.119    0      n/a    1,051,516
rel3 3          release 3.0   GDS           +1.181   0.000    +0.080    0      n/a    1,050,474
rel3 a147c8a    release 3.0   GDS           +1.057   0.000    +0.096    0      0      1,052,573
rel3 5          release 3.0   global route  n/a      n/a      n/a       1      n/a    1,057,124
rel3 416c812    release 3.0   GDS           +1.057   0.000    +0.121    0      0      1,055,470
rel3 520f959    release 3.1   GDS           +0.729   0.000    +0.128    0      n/a    1,060,058
rel3 2366893    release 3.1   GDS           +0.447   0.000    +0.123    0      0      1,078,398
rel3 5cd7c65    release 3.1   GDS           +0.799   0.000    +0.120    0      0      1,060,516
rel3 994734a    release 3.1   GDS           +0.926   0.000    +0.103    0      0      1,056,427
rel3 ba0f90f    release 3.1   GDS           +0.708   0.000    +0.122    0      0      1,054,662
==============  ============  ============  =======  =======  ========  =====  =====  ===========

The first routed runs started detailed routing by hand past a global route
whose overflow the router closed. From 66dc809 on, every run was made with
``make final`` in one go. The hold figure of route_real2 was overwritten by
a later trial of its global route and is not given. Records:
``route_scratch.rst``, ``route_real.rst``, ``route_chains22.rst``,
``clock_tree.rst``, ``signoff_1.rst``, ``signoff_2.rst``, ``signoff_3.rst``,
``signoff_4.rst``, ``signoff_5.rst``, ``skew_past_deadline.rst``, ``mutants.rst``,
``views.rst``, ``release_1_0.rst``, ``eco1.rst``, ``release_1_1.rst`` and
``size.rst``. The run at 0b325f4 came
from the changed line buffer with the die still sized from utilization, and
its whole sign-off failed only on the die area goal. The run at 15a2163 is
the clean rebuild of release 1.0, and the run at 15ffca6 the clean rebuild
after the testbench change that followed it, with the same RTL and scripts
and the same figures. The runs named eco1 are the release 1.1 ECO on the
release 1.0 database (``eco1.rst``), each named by the commit of its
scripts. They were routed incrementally on that database, so they have no
global-route overflow of their own. The first ECO trial, with its new cells at their
mean places, stopped in detailed routing with 1,763 violations and is not
listed. The row of bc5474b gives the whole run of the release 1.1
clone at e3226c3, whose scripts build the same ECO layout.

The runs named compact are the trials of the compact outline of release 2.0
(``compact.rst``, Section 2), each in a build folder of its own from the
floorplan on, with release 1.1's synthesized netlist. Trials 2, 3, 8 and 9
were read for their clock and crosstalk figures alone, and their folders
were not kept. The figures left as n/a were not kept either. Trial 11's
scripts are those of release 2.0, and its DRC count is that of the release
clone's whole run, which built the same DEF.

The runs named rel3 are the builds of release 3.0 (``rel3.rst``, Section 3),
one build folder rebuilt by ``make rel3_final`` from its release's netlist.
The rows of a147c8a and 416c812 are the layouts of the level's two whole
runs, and rel3 5 the trial of driver sizing past the clock gates at the
clock drive stage, which stopped at global route. The rows of 520f959,
2366893 and 5cd7c65 are the first three builds of release 3.1 in the same
folder (``rel31.rst``, Section 3), built from synthesis; the whole run of
the first was stopped in DRC. The rows of 994734a and ba0f90f are builds 4
and 5 (``rel31.rst``, Section 8), with the wait mended; build 4 missed the
Gray bus check's skew limit on one bus.

The run named eco2 1 is the first build of release 2.1's metal-only change
(``eco2.rst``), on the routed layout of release 2.0. It stopped after the
routing of the changed nets, whose spliced layout keeps 3 router markers,
so no timing was taken and its cell area is release 2.0's.
