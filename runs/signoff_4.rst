.. ----------------------------------------------------------------------------
.. signoff_4.rst   Fourth whole sign-off run, clean rebuild
.. ----------------------------------------------------------------------------

========================================
Fourth whole sign-off run, clean rebuild
========================================

1. Run
======

The repository was cloned at commit 15a2163 into a new folder with an empty
build folder, and the block was rebuilt and signed off with::

    make signoff SIGNOFF_ARGS=--record

This ran synthesis, every layout stage to the merged GDS, the whole sign-off
command with ``--record``, which rewrote ``runs/signoff.csv``, and the
project's own checks on the same layout with the parasitics that sign-off
extracted. It took 33 minutes, and DRC was the last check of the sign-off
run to end, 29 minutes after the run began. The result was::

    SIGNOFF OPEN perak_dprx (not signed off): 29 passed; open: mutants;
      not applicable: frozen, rebuilt, levels, record
    figures: bench_pixels_per_cycle=1 bench_cycles=24323 synth_cells=63413
      die_area_um2=7.1286e+06 core_area_um2=6.8979e+06 cell_area_um2=9.8193e+05
      wire_length_um=4.0442e+06 power_mw=171.86 period_ns=12.5
      setup_slack_ns=0.97359 hold_slack_ns=0.069931

The project's checks all passed, and ``make signoff`` ended with status 0.

The same sequence had been run first at 0b325f4, and its sign-off ended
``SIGNOFF FAIL`` on the die area goal alone::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 7.1465e+06 (at most 7.1286e+06)

The floorplan then still sized the die to 45% utilization of the netlist,
which the line buffer change of ``skew_past_deadline.rst`` had grown from
62,672 to 63,413 cells. The outline had joined the limits at RTL freeze, so
the floorplan now holds the die at 3,377.32 x 2,110.72 um (15a2163), and
the floorplan check finds 45.17% utilization against 45% +- 1%.

2. Timing
=========

The worst slack of each mode and corner is given below, from sign-off's own
timing with extracted parasitics and 5% OCV, against the third run
(``signoff_3.rst``, f292876).

======  ==================  ===============  ===============  =============  =============
Mode    Corner              Setup f292876    Setup 15a2163    Hold f292876   Hold 15a2163
======  ==================  ===============  ===============  =============  =============
func    ss 1.60 V 100 C     +1.240           +0.974           +0.384         +0.479
func    tt 1.80 V 25 C      +3.675           +3.662           +0.187         +0.178
func    ff 1.95 V -40 C     +4.414           +4.411           +0.094         +0.070
shift   ss 1.60 V 100 C     +19.962          +19.903          +0.204         +0.319
shift   tt 1.80 V 25 C      +21.389          +21.369          +0.181         +0.160
shift   ff 1.95 V -40 C     +22.082          +22.077          +0.094         +0.070
======  ==================  ===============  ===============  =============  =============

The table gives the setup and hold checks of registers and ports. The
reset recovery and removal checks are apart, and their worst slack was
+6.823 ns (recovery, shift at ss) and +0.314 ns (removal, func at ss).
These two are the mode and corner figures that count recovery and removal
with setup and hold, not the worst of these checks; the rebuild of the same
layout at 15ffca6 lists the worst items (``signoff_5.rst``, Section 2).

The worst setup path at ss now runs from ``u_line_buffer_1.timing[40]`` to
``u_output_1.v_active_end[15]``, and the worst hold path at ff from
``u_line_buffer_0.queue_data[43]`` to the scan input of
``u_line_buffer_0.queue_data[11]``, in both modes. Paths through the SRAMs
rest on their typical-only view, derated, and are estimates.

3. Other checks
===============

KLayout's DRC (236 rules) left no marker, with the SRAMs as black boxes and
density not checked. LVS compared 602,531 instances, 85,960 nets and 537
ports with no fault. Antenna, routing, grid, placement, macros,
equivalence, the RTL proof of the layout, gate-level simulation, crossings,
the SDC checks, the clock checks and the five planted faults passed. The
planted faults ran for the first time in a whole run. The figures of both
runs are compared below.

======================================  =====================  =====================
Figure                                  f292876                15a2163
======================================  =====================  =====================
Cells after synthesis                   62,672                 63,413
Cell area, um2                          981,324                981,933
Die area, um2 (goal 7,128,600)          7,128,580              7,128,580
Power at tt, mW                         170.5                  171.9
Static IR drop, VPWR / VGND             0.05% / 0.05%          0.052% / 0.052%
Worst register clock pin slew, tt       140.13 ps              112.04 ps
Coverage, lines / branches              96.8% / 95.6% (both    96.8% / 96.0% (own
                                        benches)               bench)
Mutants, all / control                  24/30, 18/20 (both     24/30, 18/20 (own
                                        benches; own bench     bench)
                                        70% / 70%)
Faults planted and caught               not configured         5 of 5
======================================  =====================  =====================

The IR drop was taken with every met5 strap pin as an ideal supply, and
power with activity from the workload run without cell delays, so both are
estimates. The project's checks gave the figures below, on the built trees
with estimated wires for the clock report and on sign-off's parasitics for
the Gray buses.

==============================  ==============================  ==============================
Check                           f292876                         15a2163
==============================  ==============================  ==============================
Gray buses at ss                worst bit 0.801 ns, skew 0.208  worst bit 0.818 ns, skew 0.174
Gray buses at ff                worst bit 0.252 ns, skew 0.060  worst bit 0.258 ns, skew 0.045
Four-state simulation           1,240 core cycles, pass         1,240 core cycles, pass
Scan shift simulation           22 chains, 557 to 962 flops     22 chains, 557 to 962 flops
core_clk insertion, skew (ss)   3.564 ns, 0.422 ns              3.768 ns, 0.424 ns
core_clk insertion, skew (ff)   1.434 ns, 0.223 ns              1.515 ns, 0.220 ns
Lane clocks (ss), worst         2.691 ns, 0.094 ns              2.863 ns, 0.138 ns
Lane clocks (ff), worst         1.003 ns, 0.053 ns              1.071 ns, 0.047 ns
Scan domains in shift (ss)      -0.176 to +0.058 ns of mean     -0.179 to +0.066 ns of mean
Scan domains in shift (ff)      -0.175 to +0.049 ns of mean     -0.212 to +0.056 ns of mean
Utilization at the floorplan    0.4511                          0.4517
==============================  ==============================  ==============================

core_clk insertion rose by 0.2 ns on the new placement. The taps now take at
most 400 sinks, and at 500 the APB tap of this netlist took 489 sinks and
set the latest group at 4.103 ns against the 4.0 ns target (0b325f4).

4. Open
=======

Only the mutation check is open: 24 of 30 over all modules against 26, with
the control draw at 18 of 20, both by the design's own bench. The six
survivors and the proofs and arguments for each are in ``mutants.rst``.
