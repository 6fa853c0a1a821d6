.. ----------------------------------------------------------------------------
.. mutants.rst   Survivors of the third sign-off's mutant draw
.. ----------------------------------------------------------------------------

==========================
Surviving mutants
==========================

1. Survivors
============

The third sign-off caught 24 of the 30 mutants drawn over all modules, two
short of the 26 needed. The six survivors were studied at their own modules,
with probes bound into a scratch build of the RTL for every run of both
benches, and with model checks of each mutated module against the original.
Two are proved to change nothing up to the unpacker and are argued in it,
three are argued from the RTL alone, and one, mutant 12, shows only when the
core clock stops across a core reset release. Scenario ``core_clock_late``
of run ``resets`` now does that and catches it, so the design's own bench
catches 25 of 30 (Section 4). The verdicts are listed below, with the run or
argument that supports each.

======  =====================================  ===========================  ==================
Mutant  Change                                 Verdict                      Evidence
======  =====================================  ===========================  ==================
4       ``u_deskew_a.restart`` stuck at 0 in   no output changes, proved    Sections 2 and 3
        the logic of ``shift``                 at the deskew, argued in
                                               the unpacker
12      ``u_elastic_a1.u_sync_overflow``       caught by run ``resets``     Section 4
        ``stage_1`` never reset                (``core_clock_late``)
23      ``u_line_buffer_1`` path B's           no output changes, argued    Section 5
        ``stage_discard`` ignores a released
        parity 0 table
24      ``end_valid`` stuck at 0 in the logic  no output changes, argued,   Sections 2 and 6
        of ``collect_length`` of stream 0 of   proof not finished
        ``u_unpack_b``
26      ``u_line_buffer_1`` path A's queue     no output changes, argued    Section 7
        full at 5 words instead of 4
30      ``~group_error[k]`` stuck at 1 in the  no output changes, proved    Sections 2 and 8
        logic of ``u_lane_a0.checked_k``       at the lane, the buffer and
                                               the deskew, argued in the
                                               unpacker
======  =====================================  ===========================  ==================

The RTL change of Section 9.9 (``runs/skew_past_deadline.rst``) left this
draw and its six survivors as they were, with mutants 23 and 26 now at lines
872 and 873 of the line buffer.

The probes counted the cycles in which the condition of each mutant holds,
so that its register can take another value. That of mutant 24 holds in 15
of the 22 runs and that of mutant 23 in the ``overflow`` and ``restart``
runs of the line buffer bench, and both still survive, as their masking
predicts. The conditions of the other four hold in no run.

2. Proofs
=========

Each proof holds the original module and a copy with the one change of the
mutant, made by ``tests/mutants/apply.py``, side by side on the same inputs.
The reset is asserted in the first step and every input is free after it, so
the reset may also return at any time. Registers start at zero, as in the
sign-off's own proofs. SymbiYosys runs ABC's PDR, an unbounded proof, on
every output. Where the mutant is expected to change an output only in
cycles that no consumer reads, that output is compared only in the other
cycles, and a strict task compares it always. The strict task must fail,
which shows that the mutant does change the module's output and that the
harness sees the change. ``tests/mutants/run.sh`` runs the quick set and
``run.sh all`` the long proofs as well. The quick set ended with 13 passed
and 0 failed.

Each proof and its result on the frozen RTL are listed below.

================  =========  ==========================================  ==============  =========
Proof             Task       Claim                                       Result          Time
================  =========  ==========================================  ==============  =========
mutant04_deskew   prove      outputs equal, ``out_lane1`` only while     pass            91 s
                             ``out_valid`` or ``aligned``
mutant04_deskew   strict     ``out_lane1`` equal in every cycle          fails, step 5   \-
mutant30_lane     symbol0-7  outputs equal but for bit 8 of errored      pass, each      20-216 s
                             symbols, which carry byte 0
mutant30_lane     strict     ``word`` equal in every cycle               fails, step 6   \-
related_deskew    prove      related words in, related words and         pass            17 s
                             equal controls out
related_deskew    strict     ``out_lane0`` equal in every cycle          fails, step 4   \-
related_buffer    \-         related words through the elastic buffer    pass            36 min
mutant24_decoder  \-         outputs equal                               not finished    56 min
unpacker_inputs   cut4       parser inputs equal when words differ       not finished    30 min
                             only while neither valid nor aligned
unpacker_inputs   mutant4    outputs equal when words differ only        not finished    36 min
                             while neither valid nor aligned
unpacker_inputs   mutant30   outputs equal for related words             not finished    26 min
================  =========  ==========================================  ==============  =========

The elastic buffer, the packet decoder and the unpacker hold clock gates.
Their proofs run with free clocks (``multiclock on``) and a latch model of
the kit's gate in ``tests/mutants/clock_gate_model.sv``. The unpacker's
proofs use the gate's sampled form instead, which takes the enable at the
falling edge, because a gated register that feeds its own enable forms a
loop through the latch model. They assume that every input changes only with
the rising clock, which makes the two forms equal. The ``cut4`` and
``cut30`` tasks replace both stream parsers by
``tests/mutants/parser_ports.sv``, which shows on its MSA port what reaches
a parser's pair queue. That queue reads its pairs and masks only with
``in_valid`` high and ``restart`` low, which is read from the RTL. The
decoder's proof and the unpacker's ``mutant4`` and ``mutant30`` tasks ran
from scratch copies of these harnesses, equal but for their names.

3. Mutant 4
===========

The change lies in the search block's reset branch, but only in the logic of
``shift``. A restart no longer holds ``shift``, so when the lanes lose lock
in the same cycle in which both lanes hold a BS (``held`` is 2'b11),
``shift`` takes the new offset that the original keeps out. The
``blind_count`` registers are in another block and are not changed. The
restart clears ``lockstep`` and ``aligned`` in both designs, and the next
pair found writes ``shift`` in both before ``lockstep`` can rise again. The
different ``shift`` therefore reaches only ``out_lane1`` while ``out_valid``
and ``aligned`` are low, as the proof shows.

The unpacker reads ``in_lane0`` and ``in_lane1`` only through its pair
classification, whose results act only with ``in_valid`` and ``aligned``
high. The SR checks sit behind ``!aligned`` and ``in_valid``, the words move
on with ``word_accept``, and the stream parser writes its pair queue only
with its own ``in_valid``, which ``word_accept`` drives two cycles earlier.
The registered pairs and masks are passed on in every cycle but are not read
without it. The deskew's lane words feed nothing else. The realignment time
after a lock loss does not depend on this mutant, so the specification and
the model were left as they are.

4. Mutant 12
============

Both sides of each elastic buffer are reset by the lane and core resets
together, asserted at once and released through each side's own reset
synchronizer. The assertion clears ``overflow_toggle`` in the same instant
as it resets the core side, so with a running core clock the synchronizer's
first flop samples 0 at every core edge of the reset, as its reset would
give. The first flop can differ only when the write side leaves reset, fills
the buffer and drops writes while the read side still waits for its second
core edge. That takes at least 13 lane clocks with no more than one core
edge (two for the write side's reset synchronizer, ten writes and one
dropped write), so the core clock must stop for about 190 ns across the
release of ``core_rst_n`` while lane A1 keeps sending. Even then the mutant
shows only if the last dropped write turns the toggle from 1 to 0 between
the last core edge in reset and the first edge after it, and no write is
dropped afterwards. The mutant then sets ``FLAGS`` bit 1 and the original
does not.

Scenario ``core_clock_late`` of run ``resets`` (Section 4.1 of the design
specification) parks ``core_clk`` low, releases ``core_rst_n`` 2 ns after an
edge of lane A1, and restarts the core clock so that its second edge falls
between the lane's 13th and 14th edges after the release and its third edge
9.5 ns after the 14th; the lane clocks are then parked until FLAGS has been
read. Lane A1 drops its 13th and 14th writes, so the original reports
nothing, while the mutant's first flop holds the 1 taken at the second core
edge and sets ``FLAGS`` bit 1. A scratch copy of the RTL with only this
change failed the run with "two drops, overflow flags: 0x014 reads 00000002,
expected 00000000", and the mutation check at the same commit counted the
mutant caught. The same scenario with one drop a lane, where both designs
set the flags, and a release with every clock running, where neither does,
pass on the RTL.

Section 4.1 of the specification said that every dropped write sets the
lane's overflow flag, and states that drops before the third core clock edge
after a release set it only when their number is odd, as the RTL does.

5. Mutant 23
============

Path B's staged word is written to its bank even when the table of its line
parity 0 was released while the word waited in the stage. A word waits there
one cycle, or two when path A writes the same bank. The row it then writes
belongs to a segment of the released copy, which is freed in the same
update. A freed segment can be written by its next owner no earlier than
three cycles later (free map, grant, table valid, stage), and a copy is
shown only when it is complete, so every row of it has been written after
the stray word. A released copy is never the chosen one, because the reader
releases only the copies it does not show. The stray write is therefore
overwritten before any read of its row.

6. Mutant 24
============

After an end without a start in the same cycle, ``collect_length`` takes the
next length instead of keeping its value. It is used only through
``decode_end_length`` in the length check of the next packet end. A start
loads ``collect_length`` afresh, and a packet end with no start since the
last one finds ``packet_type`` at ``TYPE_NONE``, because ``decode_end``
clears the type and only a first codeword, which needs an open collection,
sets it again. Such an end is dropped whatever its length, so the counts,
the MSA and the CRC results are the same. The probes saw the changed length
in most runs, and no output moved. The proof of the decoder was stopped
after 56 minutes without a result.

7. Mutant 26
============

Path A has the first grant and the first bank write in each line buffer, so
a word pushed with its part's boundary (offset 0) gets its segment in the
same cycle and leaves the queue in the next one. Path A's queue then never
holds more than one word. It can grow only when words of a part arrive
without the part's first word, for example after a lost BE that follows a
short line, since the parser's word count restarts only at a BE. Such a part
never gets a segment, the copy cannot complete, and at the line's end its
table is released and the whole queue is discarded. The mutant changes only
which queued word is overwritten and in which cycle ``writer_damaged`` is
set, and the copy is incomplete in both designs. No run pushed a word into
path A's queue while it held four.

8. Mutant 30
============

An errored K symbol of lane A0 keeps its K bit (bit 8) next to its error bit
(bit 9), and its byte is 0 in both designs. The lane and deskew proofs show
that this difference stays confined to bit 8 of errored symbols. The elastic
buffer only stores and returns the word (``write_data`` is read in one
place, the entry register), and its proof confirms that the relation holds
through it with both clocks free. The deskew's BS and SR masks compare whole
10-bit codes with bit 9 clear. In the unpacker an errored symbol gives
``error`` set and ``control`` clear whatever bit 8 holds, and its SR, ACT
and fill tests compare byte 0 with nonzero codes, so the pairs passed on are
equal.

9. What is open
===============

The proofs of the decoder (24) and the unpacker (4 and 30) were stopped
without a result, and their parts of Sections 3, 6 and 8 rest on reading.
The line buffer mutants (23 and 26) were not modelled, because its four
SRAMs make the state too large for the model checker. With mutant 12 caught,
the design's own bench stands at 25 of 30, one short of the 26 needed, and
the five left change no output by the proofs and arguments above.

10. Release 3.1's draw
======================

The draw of release 3.1's RTL holds the five survivors above, numbered 4,
24, 25, 27 and 30 there, and one more, mutant 0, in the CRC count of
function version 1.4. It reads one copy in entry 0 of stream 1's line
table as empty where the copy is being written, in the term that counts
a failing result for a line of which the path holds a copy. Only the copy
of the path's current line is ever being written: a line start marks the
earlier one incomplete, and a drop, a selection or a take-back ends it. That
line is the path's last reported one, whose failing result the count's
other term counts already, so the count is the same in both designs. The
whole runs of release 3.1's builds 2 and 3 caught 24 of the 30
(``rel31.rst``, Section 4). In the whole runs of builds 4 and 5, whose RTL
adds the mark of lines found active to the parser and the line buffer
(``rel31.rst``, Section 8), the draw again holds the five survivors and
mutant 0, and the check proved mutant 0 equivalent itself, so it caught 25
of the 30.
