.. ----------------------------------------------------------------------------
.. skew_past_deadline.rst   Line starts that come after their line was read
.. ----------------------------------------------------------------------------

=======================================
Path skew past the deadline, RTL change
=======================================

1. Failing run
==============

Section 9.9 of the specification, written for path skews beyond half a
line, requires a line start that comes after its line's deadline to be
discarded as in Section 9.3. Run past_deadline of the testbench puts path B
2,200 cycles behind reference path A, two steps of 1,000 cycles after the
first shown line. On the frozen RTL (f1b71cb) every line from line 6 on was
shown black in both streams, with both paths still admitted::

    BENCH FAIL t=276656250 stream 0 line 6: 1024 of 1024 pixels differ from the clean copy, first at pixel 0 (expected 0b2ef, seen 00000)
    BENCH FAIL t=277156250 stream 1 line 6: 1024 of 1024 pixels differ from the clean copy, first at pixel 0 (expected 07836, seen 00000)
    BENCH FAIL t=339721300 skew_past_deadline FLAGS: 0x014 reads 000000c0, expected 00000000 under mask ffffffff
    BENCH FAIL t=339841300 UNDERFLOW[15:0] is 5, expected 0 to 0

A probe over a whole frame at 2,100 cycles of skew stayed black past the
next vertical blank, with FLAGS 0xF0. One faulty source could so blank both
streams although the other source was sound.

2. Cause
========

A line start looks for an entry of its line number, and opens a free entry
when it finds none. B's start of line N came after the reader had started
line N at its deadline and freed its entry, so B opened a new entry for
line N. The deadline of an entry runs from the reference path's start,
which had passed, so no deadline freed the new entry until line N came
round again in the next frame. Three such starts held all three entries,
and every later line found no entry and was shown black.

3. Change
=========

A path other than the reference now opens an entry only for a line that
the reader has not yet started (``start_ahead`` in the line buffer). A line
up to half a frame past the reader's line counts as ahead, and every line
counts as ahead until the reader has started its first line after the paths
came up. The reference path opens entries as before. A start that finds its
line's entry still held joins it as before, so a copy of the path behind is
still written while its line waits for its deadline.

The change adds one register and two 10-bit comparisons to each line
buffer. It is the only RTL change after the freeze at f1b71cb.

4. Result
=========

The runs of the design's own bench were run with the sign-off command
(``--only lock,design,bench,coverage,mutants``). Run past_deadline gained a
second scenario, skew_far_behind, with path A 3,600 cycles behind reference
path B, so that A's line starts come after the reader has started the next
line too. With the comparison against half a frame taken out of path A's
rule by hand, that scenario shows seven lines black in stream 1 and fails.
The table compares the two RTL versions.

=================================  ==================  ==================
Figure                             f1b71cb             With the change
=================================  ==================  ==================
Run past_deadline                  fails (every line   passes
                                   black from line 6)
Other eleven runs                  pass                pass
Run past_deadline, scenario        not in the bench    passes
skew_far_behind
Runs of the bench, Verilator       27.5 s, eleven      29.0 s, twelve
                                   runs                runs
Lines / branches covered           96.81% / 95.65%     96.83% / 95.96%
Mutants, all / control             24 of 30 / 18 of    24 of 30 / 18 of
                                   20                  20
=================================  ==================  ==================

The control draw took one mutant from the new rule (the half-frame
comparison stuck at 1 in stream 0's path A), which survived until
skew_far_behind was added and is caught by it. The all-modules draw and its
six survivors did not change.

The layout was rebuilt with the changed RTL, and sign-off's electrical
check then failed at ss and tt on the ``scan_mode`` net to the lane clock
muxes (1.374 ns against 0.75 ns at ``rebuffer1811/A``). Case analysis holds
``scan_mode`` constant, so the flow's design-rule repair gave its nets no
slew. The repair now frees ``scan_mode`` as it already freed ``scan_en``,
and the electrical and slack checks pass on the rebuilt layout
(``--only electrical,slack``, setup +1.460 ns, hold +0.098 ns).
