.. ----------------------------------------------------------------------------
.. views.rst   Hand-off views against the layout and sign-off
.. ----------------------------------------------------------------------------

==========================================
Hand-off views against layout and sign-off
==========================================

1. Views
========

The views were first made from the routed layout of the third sign-off run
(f292876), and this record describes that layout. The views of release 1.0
(15a2163) and their comparison with its sign-off are in
``release_1_0.rst``. The DEF used equals the one that sign-off read up to the GROUPS
section, where only the order of the fence members differs. The database was
marked old so that make would not rebuild it. The views and the record were
made with::

    make views -o build/layout/final.odb -o build/layout/final.gds
    make -j4 view_record -o build/layout/final.odb -o build/layout/final.gds

``make views`` took 18 s and ``make view_record`` 4.5 minutes. The record
(``build/view_record/record.txt``) fails on a missing file, a line that it
cannot read, a pin difference, a model arc more than 20 ps from its flat
time or a negative slack of the views. The views in ``build/views`` are
listed below.

=========================  ====================================================
File                       Content
=========================  ====================================================
perak_dprx.gds             Layout, a copy of ``final.gds``
perak_dprx.lef             Abstract, written in the ss session
perak_dprx.v               Routed netlist, a copy of ``final.v``
perak_dprx_ss.lib          Timing model at ss, from a session of its own
perak_dprx_ff.lib          Timing model at ff, from a session of its own
perak_dprx_ss.spef         Parasitics of the flow's ss extraction
perak_dprx_ff.spef         Parasitics of the flow's ff extraction
perak_dprx_func.sdc        Functional constraints, self-contained
perak_dprx_shift.sdc       Shift constraints, self-contained
=========================  ====================================================

The changes from the earlier views are given below.

===================  ======================================  ==========================================
Item                 Before                                  Now
===================  ======================================  ==========================================
Obstructions         Whole die on li1 to met5                Whole die on li1 to met4, met5 free
Constraints          Copies of ``constraints/*.sdc``, which  Written by the timer after reading each
                     source a file of the build machine      mode on the routed tree, no file sourced
Model constraints    Read before the parasitics              Read after the parasitics
===================  ======================================  ==========================================

Both models came out byte for byte the same as before, and the abstract
differs only in its met5 obstruction.

2. Abstract
===========

The abstract writer obstructs every layer in use over the whole die. On met5
that obstruction covered the supply pins, which are the met5 straps, so a
chip-level router could not join them. met5 carries nothing else, and its
obstruction is now taken out of the abstract. The stage fails if it finds
none to take out.

The record compares every pin of the LEF with the DEF (name, direction, use
and each shape) and checks each pin group against the floorplan of Section
13.3 of the specification. All 537 pins agree, with no difference. The
groups are summarised below, with each span measured from the south-west
corner along the edge.

===========  ====  ======  =====  ===============
Group        Pins  Edge    Layer  Span along edge
===========  ====  ======  =====  ===============
lane         328   west    met3   19.3% to 80.7%
pixel        42    north   met2   74.2% to 98.5%
apb          83    south   met2   36.8% to 39.0%
scan         47    south   met2   49.1% to 50.4%
core corner  35    south   met2   89.9% to 90.9%
supply       2     straps  met5   -
===========  ====  ======  =====  ===============

The core clock group (``core_clk``, ``core_rst_n``, ``freq_*``) lies 308 to
340 um from the south-east corner. The floorplan gives it the 300 um that
end at the 40 um corner keepout, so the check allows 340 um. The LEF still
obstructs nwell and pwell over the die, as the writer gives it. The writer's
own LEF, run through the same check, fails on met5. A pin moved by 10 um
fails on its shape and its edge.

3. Timing models
================

Each model is written from the functional constraints with the
``set_driving_cell`` lines taken out, in a session that holds one corner's
cell library. The stage fails if it finds no such line to take out. No model
is written for the shift mode.

Each model was timed in a chip-level session. That session holds one instance
of the model, the ``sky130_fd_sc_hd__buf_4`` drive and the 10 fF load of the
view constraints, clocks at the ports and the design-wide derate of 0.95 and
1.05, with every port budget at zero. The views were timed flat in a fresh
session (Section 4). A clock-to-output time is the arrival at the port after
the clock edge at the clock port. A setup time is how long before the
capturing edge the data must reach the port, without the clock uncertainty.
Each group's worst port is shown below, with the largest difference over all
of its ports.

======  ====================  ================  =======  ======  ==========  ========  ==========  ==========
Corner  Arc                   Port              Model    Flat    Difference  Largest   Flat        Sign-off
                                                ns       ns      ns          ns        slack ns    slack ns
======  ====================  ================  =======  ======  ==========  ========  ==========  ==========
ss      lane_a0 data setup    lane_a0_data[57]  -0.452   -0.450  -0.003      0.003     6.256       6.284
ss      lane_a1 data setup    lane_a1_data[49]  -0.419   -0.415  -0.003      0.003     6.154       6.166
ss      lane_b0 data setup    lane_b0_data[77]  -0.258   -0.255  -0.003      0.003     6.184       6.187
ss      lane_b1 data setup    lane_b1_data[24]  -0.230   -0.227  -0.004      0.004     6.255       6.260
ss      pix0 clock to out     pix0_vs           5.798    5.792   +0.006      0.006     4.283       4.311
ss      pix1 clock to out     pix1_rgb[10]      6.560    6.557   +0.004      0.007     3.518       3.447
ss      freq clock to out     freq_word[8]      6.511    6.507   +0.003      0.006     4.767       4.790
ss      APB in setup          apb_paddr[3]      3.758    3.760   -0.002      0.003     2.459       2.537
ss      APB out clock to out  apb_prdata[3]     4.871    4.867   +0.004      0.004     5.714       5.744
ff      lane_a0 data setup    lane_a0_data[57]  -0.269   -0.269  +0.000      0.000     7.796       7.790
ff      lane_a1 data setup    lane_a1_data[49]  -0.242   -0.242  -0.000      0.000     7.759       7.750
ff      lane_b0 data setup    lane_b0_data[77]  -0.193   -0.193  -0.000      0.000     7.768       7.762
ff      lane_b1 data setup    lane_b1_data[24]  -0.187   -0.187  -0.000      0.000     7.792       7.778
ff      pix0 clock to out     pix0_vs           2.087    2.087   +0.000      0.000     5.772       5.765
ff      pix1 clock to out     pix1_rgb[10]      2.374    2.374   +0.000      0.000     5.485       5.448
ff      freq clock to out     freq_word[8]      2.365    2.365   +0.000      0.001     6.694       6.684
ff      APB in setup          apb_paddr[3]      1.129    1.129   +0.000      0.000     6.515       6.522
ff      APB out clock to out  apb_prdata[6]     1.626    1.625   +0.001      0.001     7.531       7.542
======  ====================  ================  =======  ======  ==========  ========  ==========  ==========

The models follow the flat timing of the views within 7 ps at ss and 1 ps
at ff, at every port of these groups. The cause of the few picoseconds at ss
was not traced. The two slack columns tie the flat timing to sign-off at the
same ports, and they differ for the reasons of Section 4.

Note that the models' check arcs already hold the block's 5% on-chip
variation, while their delay arcs are nominal and take the derate of the
level that reads them. Without the chip-level derate, the clock-to-output
times of the four ports tried at ss read 4.9% short of the flat ones
(``pix0_rgb[0]`` 5.065 against 5.313 ns), and such a model fails the record
at 109 ports. A chip level must therefore derate the block's cell delays
as this block does its own. The model writer also leaves out exceptions
given with ``-through`` or ``-to``. In the functional constraints these are the 12 ns bound
and the hold false path on ``scan_out``, so the model times ``scan_out``
without them.

4. Constraints and slack
========================

Each mode's constraints are read on the routed tree, after the ss
parasitics, so that each port budget counts from the register nearest the
mean clock arrival, as at sign-off. The timer then writes them out. Each
register so found stands in the written file as a ``-reference_pin``, whose
latency the timer takes at each corner. The stage fails if any line still
calls the arrival procedures or sources a file. Once the reference pins are
masked and the loads are put in pF, both files equal sign-off's own written
constraints at ss, line for line.

The registers differ from sign-off's, because sign-off looks them up in its
own parasitics, one corner at a time. They are listed below.

===========  ==================================================  =========================================
Clock        Views (ss, both corners)                            Sign-off ss
===========  ==================================================  =========================================
core_clk     u_unpack_b.g_stream[1].u_parser.blank_end_delay[2]  u_unpack_b.g_stream[1].u_parser.u_packet
                                                                 .crc_line[6]
lane_a0_clk  u_elastic_a0.g_entry[3].data[10]                    u_elastic_a0.g_entry[3].data[2]
lane_a1_clk  u_elastic_a1.g_entry[1].data[64]                    u_lane_a1.word[49]
lane_b0_clk  u_elastic_b0.g_entry[0].data[12]                    u_elastic_b0.g_entry[3].data[66]
lane_b1_clk  u_elastic_b1.g_entry[1].data[24]                    u_lane_b1.previous_word[47]
pclk         u_apb_regs.g_slot_table[3].table_word[19]           u_apb_regs.prdata[28]
scan_clk     u_unpack_b.g_stream[0].u_parser.u_packet            u_elastic_a1.u_sync_write_gray.stage_1[0]
             .result_line[4]
===========  ==================================================  =========================================

The fresh session is OpenSTA with the kit's cell Liberty and the SRAM's
Liberty, the view netlist, the view parasitics and the view constraints, and
nothing else. It fails if a constraint matches nothing, as it did for a
reference pin renamed on purpose. The same session was run a second time
with sign-off's parasitics in place of the views'. The worst slack of each
check is given below. The typical corner has no views and is not compared.

=====  ======  ============  ========  =======  ==========  ===========  ==========
Mode   Corner  Check         Sign-off  Views    Difference  Sign-off RC  Difference
                             ns        ns       ns          ns           ns
=====  ======  ============  ========  =======  ==========  ===========  ==========
func   ss      setup         +1.240    +1.152   -0.088      +1.240       +0.000
func   ss      hold          +0.384    +0.465   +0.081      +0.384       +0.000
func   ss      recovery      +3.713    +3.609   -0.105      +3.713       +0.000
func   ss      removal       +0.316    +0.331   +0.016      +0.316       +0.000
func   ss      output setup  +3.447    +3.518   +0.071      +3.442       -0.005
func   ss      output hold   +1.402    +1.408   +0.006      +1.406       +0.004
func   ff      setup         +4.414    +4.434   +0.020      +4.414       +0.000
func   ff      hold          +0.094    +0.097   +0.003      +0.094       +0.000
func   ff      recovery      +9.145    +9.162   +0.016      +9.145       +0.000
func   ff      removal       +0.096    +0.101   +0.005      +0.096       +0.000
func   ff      output setup  +5.448    +5.485   +0.037      +5.448       -0.000
func   ff      output hold   +0.422    +0.425   +0.003      +0.422       +0.000
shift  ss      setup         +19.962   +19.931  -0.031      +19.962      +0.000
shift  ss      hold          +0.204    +0.111   -0.093      +0.255       +0.051
shift  ss      recovery      +7.219    +7.194   -0.026      +7.219       +0.000
shift  ss      output setup  +25.347   +25.434  +0.087      +25.404      +0.057
shift  ss      output hold   +1.390    +1.378   -0.011      +1.338       -0.051
shift  ff      setup         +22.082   +22.096  +0.014      +22.082      +0.000
shift  ff      hold          +0.094    +0.084   -0.009      +0.094       +0.000
shift  ff      recovery      +10.211   +10.224  +0.013      +10.211      +0.000
shift  ff      output setup  +27.371   +27.458  +0.087      +27.428      +0.056
shift  ff      output hold   +0.423    +0.382   -0.041      +0.372       -0.051
=====  ======  ============  ========  =======  ==========  ===========  ==========

With sign-off's parasitics the views give sign-off's setup, hold, recovery
and removal to the picosecond in both modes, except the shift hold at ss.
That hold path runs from ``apb_pwdata[27]``, whose budget counts from the
``scan_clk`` reference register. The shifts show the views' register
arriving about 51 ps later than sign-off's, which moves every shift port
check by 51 to 57 ps. The
functional port checks move by 5 ps or less for the same reason.

The rest of each difference comes from the parasitics. The views carry the
flow's own extraction, and sign-off extracts the layout again with its own
tool. At ss the flow's parasitics put the functional setup 88 ps and the
recovery 105 ps below sign-off's, and the hold 81 ps above. Every check of
the views meets timing at both corners. The worst is the shift hold at ff,
at +0.084 ns.

5. Later changes
================

The view rules were changed for release 1.1 (run record of release 1.1,
Section 3), and the figures above are those of the first views. The
changes are listed below.

======================  ==========================  ===============================
Item                    First views                 Release 1.1
======================  ==========================  ===============================
SPEF views              flow's own extraction       sign-off's files, unchanged
Models timed on         flow's own extraction       sign-off's extraction
Joint gate inputs       switching together          each input alone, as sign-off
Model delay arcs        nominal, derated by the     5% OCV in the model, which the
                        chip level                  chip level must not derate
Reference registers     looked up on the flow's ss  looked up on sign-off's ss
                        extraction                  extraction
Second timing run       sign-off's parasitics       the layout's own extraction
Record checks           pins, arcs, slack           also the SPEF views against
                                                    sign-off's files
======================  ==========================  ===============================

6. Open points
==============

The following were not checked:

- The LEF and GDS against each other, and a chip-level router reading the
  LEF.
- The models' hold and clock-to-output minimum arcs. Only setup arcs and
  maximum clock-to-output times were compared.
- A shift-mode model, a typical-corner model and the models' power data.
- The reference registers at ff. They were chosen at ss, and sign-off
  chooses its own at ff.
