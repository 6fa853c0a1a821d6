.. ----------------------------------------------------------------------------
.. release_1_0.rst   Release 1.0 run from one clean clone
.. ----------------------------------------------------------------------------

================
Release 1.0 run
================

1. Run
======

Release 1.0 is commit 15a2163. The repository was cloned at that commit into
a new folder, with an empty build folder, and the following were run there
in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which rebuilt the block from
   synthesis to GDS, ran the whole sign-off with ``--record`` and the
   project's checks (``signoff_4.rst``). It ended ``SIGNOFF OPEN`` with only
   the mutation check open, and every project check passed.
2. ``signoff run signoff/perak_dprx.toml --release``, with an output folder
   of its own, which applies the release bars. It took 31 minutes.
3. ``make views``, which wrote the hand-off views from the routed database
   of step 1 in 15 s.
4. ``make view_record``, which timed the views in a fresh session and
   compared them with the layout and with the sign-off of step 1.

The release run ended as below. Under the release bars an open item fails,
and the only failing check is the mutation check of the pending list::

    FAIL  mutants      1 of 2 items passed, 596 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    figures: bench_pixels_per_cycle=1 bench_cycles=24323 synth_cells=63413
      die_area_um2=7.1286e+06 core_area_um2=6.8979e+06 cell_area_um2=9.8193e+05
      wire_length_um=4.0442e+06 power_mw=171.86 period_ns=12.5
      setup_slack_ns=0.97359 hold_slack_ns=0.069931 timed_endpoints=86204
      exceptions=21 excepted_endpoints=2174 max_delays_ns=12
    SIGNOFF FAIL perak_dprx (not signed off): 30 passed; failed: mutants;
      not applicable: frozen, rebuilt, levels

Its figures equal those of step 1, and the record check, which compares them
with ``runs/signoff.csv`` as written by step 1, passed. The block is
therefore not signed off: 30 checks pass at the release bars, and the
mutation check misses 26 of 30 by two (``mutants.rst``).

2. Views
========

``make views`` wrote the nine views below into ``build/views``.

=========================  ====================================================
File                       Content
=========================  ====================================================
perak_dprx.gds             layout, a copy of ``final.gds``
perak_dprx.lef             abstract, li1 to met4 obstructed, met5 supply pins
perak_dprx.v               routed netlist, a copy of ``final.v``
perak_dprx_ss.lib          timing model at ss, from a session of its own
perak_dprx_ff.lib          timing model at ff, from a session of its own
perak_dprx_ss.spef         parasitics of the flow's ss extraction
perak_dprx_ff.spef         parasitics of the flow's ff extraction
perak_dprx_func.sdc        functional constraints, self-contained
perak_dprx_shift.sdc       shift constraints, self-contained
=========================  ====================================================

The view record ended ``VIEW RECORD DONE: 0 faults``. All 537 LEF pins equal
the DEF's in name, direction, use, layer and shape, and every group lies on
its edge (lanes west on met3, pixel ports north on met2, APB in the south
west half and the frequency word at the south-east corner on met2, supply
pins on met5). The model arcs lie within 6 ps of the views' flat timing at
ss and 1 ps at ff.

The constraints of the views name, as each port budget's reference, the
register nearest the mean clock arrival at ss in the flow's parasitics,
while sign-off finds its own register in its own parasitics at each
corner. The worst slack of each check is compared below, for the views in a
fresh session with their own parasitics and again with sign-off's. The
first record of this checkout timed the views in the layout flow's own
timer, as ``make view_record`` at 15a2163 does, and the second in OpenSTA
(``make view_record VIEW_TIMER="sta -no_splash -exit"
VIEW_RECORD_DIR=build/view_record_sta``, the same views), in ns.

=====  ======  ============  ========  =============  =============  =============
Mode   Corner  Check         Sign-off  Flow timer,    OpenSTA,       OpenSTA,
                                       sign-off RC    views' RC      sign-off RC
=====  ======  ============  ========  =============  =============  =============
func   ss      setup         +0.974    +0.974         +0.873         +0.974
func   ss      hold          +0.479    +0.479         +0.486         +0.479
func   ss      output setup  +3.638    +3.420         +3.642         +3.632
func   ss      output hold   +1.353    +1.071         +1.359         +1.359
func   ff      setup         +4.411    +4.411         +4.433         +4.411
func   ff      hold          +0.070    +0.070         +0.063         +0.070
func   ff      output setup  +5.538    +5.440         +5.537         +5.517
func   ff      output hold   +0.403    +0.314         +0.425         +0.422
shift  ss      setup         +19.903   +19.905        +19.909        +19.903
shift  ss      hold          +0.319    +0.357         +0.229         +0.354
shift  ss      output setup  +25.270   +24.890        +25.302        +25.308
shift  ss      output hold   +1.408    +1.086         +1.389         +1.373
shift  ff      setup         +22.077   +22.078        +22.093        +22.077
shift  ff      hold          +0.070    +0.070         +0.063         +0.070
shift  ff      output setup  +27.403   +27.342        +27.462        +27.456
shift  ff      output hold   +0.446    +0.287         +0.409         +0.398
=====  ======  ============  ========  =============  =============  =============

With sign-off's parasitics, OpenSTA gives sign-off's register setup and hold
to the picosecond in both modes, except the shift hold at ss (+35 ps), whose
path starts at an APB input and so counts from the ``scan_clk`` reference
register. The output checks move by 6 to 53 ps for the same cause, the
views' reference registers arriving earlier or later than sign-off's. The
flow's own timer reads the same files with 0.21 ns less latency at each
output budget's reference pin at ss (pix1_vs required at 10.141 ns against
OpenSTA's 10.352 ns) and 0.1 ns less at ff, so its output slacks lie up to
0.38 ns below sign-off's. That timer was therefore replaced by OpenSTA for
the view record after the release commit. With the views' own parasitics
the register setup at func ss is 101 ps below sign-off's and the shift hold
at ss 90 ps below, from the flow's extraction. Every check of the views
meets timing in both timers, and the worst is the hold at ff, +0.063 ns.

3. Not checked
==============

The LEF was not read by a chip-level router, nor compared with the GDS. The
models' hold and minimum clock-to-output arcs, a shift-mode model and a
typical-corner model were not checked. The reference registers of the view
constraints were chosen at ss and serve both corners.
