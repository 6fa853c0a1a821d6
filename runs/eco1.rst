.. ----------------------------------------------------------------------------
.. eco1.rst   Release 1.1 ECO: symbol error counters
.. ----------------------------------------------------------------------------

==========================================
ECO 1: symbol error counters (release 1.1)
==========================================

1. Cause
========

A DisplayPort sink reports a symbol error count for each lane to its source,
and the chip's firmware reads the four counts from this block. Release 1.1
adds them as SYMBOL_ERROR_A and SYMBOL_ERROR_B (specification, Section 4.3,
and interface description, Section 2.1), with no port change, and the ID
reads 0x50440101. The change is made as a functional ECO on the routed
database of release 1.0 (commit 15a2163), which stays as it is and is still
rebuilt by ``make``.

Two findings of the release 1.0 review are fixed in the same round. The
clock pins of some clock gates see more slew at tt than the 150 ps that the
register clock pins are held to, and a few core_clk sinks arrive after
4.0 ns at ss although the mean insertion is 3.768 ns.

2. Plan
=======

2.1 RTL
-------

The RTL change is the patch ``eco/rtl.patch``, which make applies to a copy
of the RTL under ``build/eco1``. It touches two files.

* ``apb_regs``: an 8-bit register for each lane takes the code error marks
  of the word read in the last cycle, and a 16-bit saturating counter adds
  their number. The status snapshot grows by 64 bits in its core-side
  register and in its ``pclk`` copy, above the fields of release 1.0, the
  read mux and the address decode gain offsets 0x038 and 0x03C, and the ID
  constant changes.
* ``perak_dprx``: the code error bits of each elastic buffer's head are
  gated with that buffer's read and valid and passed to ``apb_regs``.

This adds 224 registers (32 mark, 64 counter, 64 core snapshot and 64
``pclk`` snapshot bits) and changes the next state of 33 (``prdata`` and
``pslverr``). No other register's next state depends on the change, since
the new snapshot fields sit above the old ones and every old register keeps
its name and function. The sign-off equivalence check proves the patched
layout against the patched RTL's netlist. The marks are registered before
their sum is formed, because a lane reset can clear the head's valid at any
moment, and a register behind the sum could then take a glitch of it
(design review, E1-6).

2.2 Netlist patch
-----------------

Synthesis of the patched RTL maps much of the unchanged logic differently,
so a netlist comparison would find thousands of changed gates. The patch
script (``flow/eco_patch.py``) therefore takes the changed registers from
the RTL change, copies the fan-in cone of each of their data pins and of
every new register from the new netlist, and stops at registers and ports,
which keep their names. A gate whose cone has the same structure in the
release 1.0 netlist (buffers and inverter pairs aside), and which the routed
database still holds, is used in place of a copy. The stage
``flow/eco1_netlist.tcl`` applies the patch to a copy of the routed
database, then sweeps every gate, repeater, tie and antenna diode that no
longer drives a load.

2.3 Placement, clocks and scan
------------------------------

Every start cell keeps its place. The fill is removed and placed again at
the end. Each new cell starts at the weighted mean of the cells that it
connects to (loads twice as heavy as drivers, nets of more than 32 pins
left out), and the means are taken again 40 times, so that chains of new
cells settle between their start-cell anchors. A global placement of the
new cells alone, with every start cell locked and a target density of 0.70,
then spreads them into the free room around those places, and they are
legalized. A source port is joined at the output of its input buffer.

A new register takes its clock from the leaf net of the nearest start
register whose clock pin leads back through repeaters to the same source
(the clock mux of the free core clock, or the gate of a snapshot clock) at
the same polarity, and its reset in the same way from the nearest register
of the same reset source. It is a scan flop, stitched into the chain just
ahead of its clock peer, or ahead of the nearest flop of the same domain
whose chain has room. A synchronizer stage is never the place of entry. No
chain may exceed 1,000 flops, and no port is added.

2.4 Clock fixes
---------------

Clock gate clock pins are held to 150 ps at tt, and every core_clk sink to
4.0 ns at ss. On the release 1.0 database only one gate pin is over the
limit (``u_unpack_b.g_stream[0].u_parser.u_packet.u_gate_msa.u_gate``,
219 ps on sign-off's tt parasitics and 238 ps on estimated wires). It hangs
without a pad on a branch ``clkbuf_16`` that drives 1,139 um of wire and is
already at its largest size, so it gets a copy of that buffer of its own,
fed from the same trunk station net, which keeps the branch's polarity. The
two latest sinks are the clock pins of banks 1 and 3 of line buffer 0
(4.063 and 4.062 ns at ss on estimated wires), behind ``clkbuf_8`` buffers
that drive about 680 um to the far end of the SRAM. Both buffers become
``clkbuf_16``.

The register clock pins are held to the same 150 ps, since the new flops
add load and wire to the leaves that they join. The stage sizes against
estimated wires and aims at 135 ps, because sign-off's extraction read a
leaf of new flops 3 ps slower than the estimate (152.41 ps for 149 ps in a
trial that aimed at 150 ps, 59 register pins over the limit). Every driver
of a gate or register clock pin over that aim is sized up a step in its own
family, and a gate pin whose driver is already at its largest size gets a
copy of that driver of its own. A resized buffer that no longer fits moves
to the nearest free sites. The stage lists what it changed, so its counts
are those of the targets below.

2.5 Repair and route
--------------------

Design rules and timing are repaired on the patched database while every
start cell is locked and may not be touched, so the repair sizes and
buffers new cells and buffers the nets of start cells, moves no cell and
leaves the clock trees alone. Global routing runs incrementally, the wires
of every net whose pins changed or moved are removed and routed again, and
antenna repair and detailed routing follow until no violation is left. The
fill, the checks, the hand-off files and the GDS merge are those of release
1.0.

2.6 Targets
-----------

The sign-off configuration of the ECO level (``signoff/perak_dprx_eco1.toml``)
includes the locked limits and holds the ECO layout to the release 1.0 DEF
with ``[frozen]``: ports, pins, pin order, outline and the placement of
every start cell. Its exceptions are generated by ``flow/eco1_except.py``
from the stages' own cell reports: the 480 start cells that the sweep
removed and the start cells that the clock stage moved. The bounds of its
goals are derived below from the counts of the stages.

==================  =====  ===================================================
Figure              Bound  Derivation
==================  =====  ===================================================
cells_added         1,325  926 patch cells and 2 clock buffers, and one repair
                           or antenna cell for every five of the 1,989 nets
                           that the stages touch (397)
cells_removed       480    the sweep, which the exceptions list by name
cells_resized       13     the clock drivers that the clock stage sized up
cells_moved         11     the resized drivers that outgrew their place
nets_rerouted       2,984  the 1,989 touched nets and half as many again for
                           neighbours that the router moves (review, E1-12)
==================  =====  ===================================================
