.. ----------------------------------------------------------------------------
.. release_1_1.rst   Release 1.1 run from one clean clone
.. ----------------------------------------------------------------------------

================
Release 1.1 run
================

1. Run
======

Release 1.1 is commit e3226c3. The repository was cloned at that commit into
a new folder, with an empty build folder, and the following were run there
in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which rebuilt release 1.0 from
   synthesis to GDS, then the ECO on its routed database, and ran each
   level's whole sign-off with ``--record`` and the project's checks on
   each layout. It took 3,838 s and exited with an error, because the
   release 1.0 clock report misses its latest core_clk sink (below).
2. ``signoff run signoff/perak_dprx_eco1.toml --release``, with an output
   folder of its own, which applies the release bars to the ECO level. It
   took 1,907 s.
3. ``make eco1_views``, which wrote the hand-off views of the ECO level in
   ``build/eco1/views`` from the routed database of step 1 in 13 s.
4. ``make eco1_view_record``, which timed the views in fresh sessions and
   compared them with the layout and with the sign-off of step 1, in 815 s.
   Its fault and the second record are in Section 3.

The release 1.0 database of the clone gave the DEF of the clean rebuild of
15ffca6 (MD5 c0ab2661a20e919b72b87972c08b7a12), and the ECO on it gave the
DEF of the working build (MD5 0dc895ddd8ea99038481377f7a4d52b6).

2. Sign-off
===========

The release 1.0 level's whole run ended ``SIGNOFF OPEN perak_dprx (not
signed off): 28 passed; open: mutants, faults``. Its figures equal those of
the clean rebuild of 15ffca6 (``signoff_5.rst``). The faults check is open
because the clean run of its late clock leaf fault, the clock report on the
release 1.0 layout, now fails on the latest core_clk sink (4.068 ns at ss on
estimated wires against 4.0), which is also why ``make checks`` failed for
that level. Every other project check of release 1.0 passed.

The ECO level's whole run ended ``SIGNOFF OPEN perak_dprx_eco1 (not signed
off): 30 passed; open: mutants`` (``eco1.rst``, Section 5), and every
project check on the ECO layout passed. The release run ended as below.
Under the release bars an open item fails, and the only failing check is
the mutation check of the pending list::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 17 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_cycle=1 bench_cycles=24323 synth_cells=63419
      die_area_um2=7.1286e+06 core_area_um2=6.8979e+06 cell_area_um2=9.9281e+05
      wire_length_um=4.133e+06 power_mw=172.64 period_ns=12.5
      setup_slack_ns=0.66146 hold_slack_ns=0.053097 timed_endpoints=87260
      exceptions=21 excepted_endpoints=2430 max_delays_ns=12
    SIGNOFF FAIL perak_dprx_eco1 (not signed off): 31 passed; failed: mutants;
      not applicable: rebuilt, levels

Its figures equal those of step 1, and the record check passed against
``runs/signoff.csv`` as step 1 wrote it. Release 1.1 is therefore not
signed off: 31 checks pass at the release bars, and the mutation check
misses 26 of 30 by one.

The twelve runs of the testbench took 36.2 s of simulation in the ECO
level's whole run and 30.4 s in release 1.0's, in the same clone, as the
sign-off command reports them; in the CI run of bc5474b on this host, where
both levels' function checks ran side by side, they took 31.3 s and 29.9 s.

3. Views and their record
=========================

3.1 First record
----------------

``make eco1_views`` wrote the nine views of release 1.0's list (integration
description, Section 10) from the ECO layout. The view record ended
``VIEW RECORD FAILED: 2 faults``:

* All 537 LEF pins equal the DEF's, and the 636 LEF pin rectangles equal
  the 636 pin shapes of the GDS top cell, with 537 labels, each inside its
  pin: no difference.
* The setup and maximum clock-to-output arcs of the models lie within 6 ps
  of the views' flat timing at ss and 1 ps at ff.
* The hold and minimum clock-to-output arcs lie within 4 ps, except the
  APB input hold group at ss, whose largest difference is 28 ps::

      FAULT: ss apb_penable hold: model 0.918 ns against flat 0.890 ns, more than 20 ps apart
      FAULT: ss apb_psel hold: model 0.924 ns against flat 0.896 ns, more than 20 ps apart

  A model hold requirement above flat timing is pessimistic, since it asks
  the chip to hold these inputs 28 ps longer than the block needs. At ff
  their group was within 8 ps.
* With sign-off's parasitics the views reproduce sign-off's register setup,
  hold, recovery and removal to the picosecond in the functional mode at ss
  and ff. With the views' own parasitics the functional setup at ss is
  +0.274 ns against sign-off's +0.661 ns, the figure of the flow's own
  extraction (+0.273 ns), and the shift hold at ss is 85 ps below
  sign-off's.

3.2 Cause of the hold fault
---------------------------

Both inputs reach ``u_apb_regs.pslverr`` through one ``o32a_1``
(``eco1__082684_``), two of whose inputs carry the same signal from
``eco1__045740_``. The layout tool, which writes the models, times such
inputs as switching together and takes 29 ps off that gate's early delay.
Sign-off and the views' flat timing time each input alone. The data path
of the model session is therefore 27.5 ps faster after the 0.95 derate,
and its hold requirement 28 ps higher. Clock latency, library hold time,
derates and parasitics agree between the two sessions, and only one
corner was loaded. The delay of the gate in each timer, at ss on the
views' parasitics, is given below::

    layout tool  B2 ^ -> X ^  Table value = 0.3481
                              Inputs that switch together: delay -0.0290, slew -0.0047
                 eco1__082684_/X (sky130_fd_sc_hd__o32a_1)  0.3032
    OpenSTA      B2 ^ -> X ^  Table value = 0.3481
                 eco1__082684_/X (sky130_fd_sc_hd__o32a_1)  0.3307

With the joint inputs turned off, the layout tool's hold slack of the
``apb_penable`` path is +1.1645 ns, against +1.1612 ns in OpenSTA.

3.3 Changes
-----------

The model sessions now time each gate input alone, through a settings file
of the layout tool kept with the tools. The models, the SPEF views and the
constraints rest on sign-off's own extraction of each corner, and the SPEF
views are sign-off's files. Every delay arc of the models carries the 5%
OCV that their check arcs already held, so the chip-level session of the
record no longer derates the model. The record also checks that the SPEF
views equal sign-off's files, and a planted fault times the model with
nominal delay arcs, which must fail.

3.4 Second record
-----------------

The views and the record were made again on the same ECO layout, with the
sign-off run of Section 2 as ``VIEW_SIGNOFF`` (the same DEF, and its SPEF
files equal line for line to those in ``build/signoff/perak_dprx_eco1``).
The layout and synthesis files of the work tree are newer than the build,
so ``make eco1_views`` would have rebuilt both layouts, and the view rules
were run directly, with the ECO's ``final.*`` files marked old by ``-o``
(written ``OLD`` below) and the clone's sign-off folder as ``RUN``::

    RUN=/var/cache/perak/rel11_e3226c3/build/signoff/perak_dprx_eco1
    make views LAYOUT_DIR=build/eco1/layout VIEW_SIGNOFF=$RUN $OLD
    make view_record LAYOUT_DIR=build/eco1/layout VIEW_SIGNOFF=$RUN $OLD
    make view_plants LAYOUT_DIR=build/eco1/layout VIEW_SIGNOFF=$RUN VIEW_OLD="$OLD" $OLD

The layout tool's settings file of the model sessions,
``tools/views_hook.tcl``, which holds only the command that turns the
joint inputs off, is not yet in the repository. These runs were given a
copy of it outside the repository through ``VIEW_MODEL_HOOK``, and until
the file is added ``make views`` stops at the first model session.

The views took 24 s and the record 815 s. The record ended ``VIEW RECORD
DONE: 0 faults``, and each of the four planted faults failed it (hold 1
fault, nominal delay arcs 218, moved pin 3, renamed label 2). The figures
that changed are listed below.

===================================  ============  =============  =========
Figure                               First record  Second record  Sign-off
===================================  ============  =============  =========
apb_penable hold at ss, model        0.918 ns      0.887 ns       -
apb_penable hold at ss, flat         0.890 ns      0.887 ns       -
APB input hold group at ss,          28 ps         1 ps           -
largest difference
Setup and clock-to-output arcs,      6 / 1 ps      6 / 1 ps       -
largest difference at ss / ff
Hold and minimum clock-to-output     28 / 8 ps     4 / 2 ps       -
arcs, largest difference at ss / ff
func setup at ss, views              +0.274 ns     +0.661 ns      +0.661 ns
func recovery at ss, views           +2.279 ns     +2.424 ns      +2.424 ns
shift hold at ss, views              +0.190 ns     +0.276 ns      +0.275 ns
Largest slack difference from        0.388 ns      0.023 ns       -
sign-off, any check
Faults                               2             0              -
===================================  ============  =============  =========

The remaining slack differences, up to 23 ps on the output checks at ff,
come from the reference registers of the view constraints, which are chosen
at ss and serve both corners. At ss the views now name sign-off's register
for lane_a1_clk, lane_b0_clk and lane_b1_clk, another bit of sign-off's
register for core_clk, lane_a0_clk and pclk, and another register for
scan_clk, and every check at ss lies within 1 ps of sign-off's. The layout's own
extraction, timed in the same way, still gives the functional setup at ss
as +0.274 ns and the shift hold at ss as +0.151 ns.

4. Known weakness of the layout
===============================

The core reset reaches the far set and reset pins of the block through a
serial chain of 35 repair buffers on the worst recovery path of the ECO
layout, 13 more than release 1.0's 22, added by the ECO's repair for the
reset loads of the new flops. Recovery still meets timing, at +2.424 ns at
ss. The layout tool warned, on estimated wires, that switching neighbours
could move one net of that chain (after ``load_slew31323``) by 0.62 of the
supply and another by 0.67. No check of the sign-off judges crosstalk, and
these nets were not analysed. This is a known weakness of the release 1.1
layout. It was not traced past the chain (run record of ECO 1, Section 7).

5. Not checked
==============

The LEF was not read by a chip-level router. A shift-mode model and a
typical-corner model were not made. The reference registers of the view
constraints were chosen at ss and serve both corners.
