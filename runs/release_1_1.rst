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

  The model is 28 ps optimistic on the hold requirement of these two
  inputs at ss; at ff their group is within 8 ps. The cause was not traced
  in this round, and the item is open.
* With sign-off's parasitics the views reproduce sign-off's register setup,
  hold, recovery and removal to the picosecond in the functional mode at ss
  and ff. With the views' own parasitics the functional setup at ss is
  +0.274 ns against sign-off's +0.661 ns, the figure of the flow's own
  extraction (+0.273 ns), and the shift hold at ss is 85 ps below
  sign-off's.

4. Not checked
==============

The LEF was not read by a chip-level router. A shift-mode model and a
typical-corner model were not made. The reference registers of the view
constraints were chosen at ss and serve both corners.
