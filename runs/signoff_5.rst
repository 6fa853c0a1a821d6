.. ----------------------------------------------------------------------------
.. signoff_5.rst   Fifth whole sign-off run, clean rebuild after the bench change
.. ----------------------------------------------------------------------------

==============================================================
Fifth whole sign-off run, clean rebuild after the bench change
==============================================================

1. Run
======

Commit 15ffca6 adds scenario ``core_clock_late`` to run ``resets`` of the
testbench and states the overflow rule of Section 4.1 of the specification
at the ports. The RTL, constraints and layout scripts are those of release
1.0 (15a2163). The repository was cloned at 15ffca6 into a new folder with
an empty build folder, and the block was rebuilt and signed off with::

    make signoff SIGNOFF_ARGS=--record

This ran synthesis, every layout stage to the merged GDS, the whole sign-off
command with ``--record`` and the project's own checks on the same layout.
It took 82 minutes on this host, and DRC was the last check of the sign-off
run to end, 73 minutes after the run began (29 minutes in the fourth run, on
an earlier host). The result was::

    SIGNOFF OPEN perak_dprx (not signed off): 29 passed; open: mutants;
      not applicable: frozen, rebuilt, levels, record
    figures: bench_pixels_per_cycle=1 bench_cycles=24323 synth_cells=63413
      die_area_um2=7.1286e+06 core_area_um2=6.8979e+06 cell_area_um2=9.8193e+05
      wire_length_um=4.0442e+06 power_mw=171.86 period_ns=12.5
      setup_slack_ns=0.97359 hold_slack_ns=0.069931

The mutation check reported::

    OPEN  mutants      1 of 2 items passed, 1158 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
              proved equivalent)

with the control draw passing at 18 of 20. The project's checks all passed,
and ``make signoff`` ended with status 0. ``--record`` rewrote
``runs/signoff.csv`` with the same 15 figures as the fourth run.

2. Against the fourth run
========================

Every figure of the layout equals that of the fourth run
(``signoff_4.rst``, 15a2163), as the unchanged RTL and scripts predict:
the figures line above, the worst slack of each mode and corner (func ss
+0.974 / +0.479 ns, tt +3.662 / +0.178, ff +4.411 / +0.070; shift ss
+19.903 / +0.319, tt +21.369 / +0.160, ff +22.077 / +0.070), the mode and
corner figures that take in recovery and removal (+6.823 ns shift ss setup,
+0.314 ns func ss hold), the worst register clock
pin slew (112.04 ps at tt), and each line of the project's checks (Gray
buses 0.818 / 0.174 ns at ss and 0.258 / 0.045 ns at ff, four-state
simulation over 1,240 core cycles, 22 scan chains of 557 to 962 flops,
core_clk 3.768 / 0.424 ns at ss and 1.515 / 0.220 ns at ff, lane clocks at
most 2.863 / 0.138 ns at ss, scan domains -0.179 to +0.066 ns of the mean at
ss, utilization 0.4517). DRC left no marker, LVS passed, and the five
planted faults were caught. What changed is listed below.

======================================  =====================  =====================
Figure                                  15a2163                15ffca6
======================================  =====================  =====================
Bench runs, scenarios                   12 runs, 25            12 runs, 26
Coverage, lines / branches              96.8% / 96.0%          96.9% / 96.1%
Mutants, all / control (own bench)      24/30, 18/20           25/30, 18/20
Bench time by sign-off, all runs        29 s (earlier host)    75 s (this host)
======================================  =====================  =====================

The twelve runs of 9d7d49b, whose bench equals that of 15a2163, took 65 s
by the sign-off command on this host, run alone, and those of 15ffca6 took
56 s alone and 75 s inside the whole run, where other checks share the
cores. The new scenario adds about 0.4 s to run ``resets`` (6.1 s against
5.7 s, one simulation each, run back to back). The bench's stated time in
``design.json`` is the 75 s of this run, and the 40 s that the sign-off
command asks for is missed on this host.

The fourth run's record gave +6.823 ns and +0.314 ns as the worst recovery
and removal slack. Those are the figures of shift at ss and func at ss in
which recovery and removal are counted with setup and hold, not the worst
of these checks. In this run's items the worst recovery slack is +4.709 ns
(func at ss, from ``u_reset_sync_core`` to a set pin in
``u_line_buffer_1``), and the worst removal slack is +0.098 ns (func at ff,
at ``u_elastic_b0.write_count[4]``), +0.164 ns at tt and +0.314 ns at ss.
Recovery at the reset ports, in shift at ss, is +6.823 ns.

The rtl check passed with the note that 19 of 56,348 compare points rest on
20,000 random cycles (bits of the line buffers' free maps) and not on a
proof.

3. Open
=======

Only the mutation check is open: 25 of 30 over all modules against 26, with
the control draw at 18 of 20, both by the design's own bench. Mutant 12 is
now caught by ``core_clock_late``. The five survivors, 4, 23, 24, 26 and
30, and the proofs and arguments for each are in ``mutants.rst``.
