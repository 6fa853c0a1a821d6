# ----------------------------------------------------------------------------
# selection.py   Copy selection of one line
# ----------------------------------------------------------------------------

from collections import namedtuple

PASS    = 0
FAIL    = 1
MISSING = 2

PATH_A = 0
PATH_B = 1
BLACK  = 2

RESULT_NAMES = {PASS: "pass", FAIL: "fail", MISSING: "missing"}
CHOICE_NAMES = {PATH_A: "A", PATH_B: "B", BLACK: "black"}

Copy = namedtuple("Copy", "admitted result complete")
Choice = namedtuple("Choice", "path line_error underflow")

# Core cycles after the reference path's line start
READ_DEADLINE = 2096

# Function versions of the ID register, (bits 15:8, bits 7:0). Release 1.0
# is version 1.0, releases 1.1 and 2.0 are 1.1, and release 2.1 is 1.2.
FUNCTION_VERSIONS = ((1, 0), (1, 1), (1, 2))
FAILED_LINE_BLACK = (1, 2)


def select_copy(primary, copies, timing_differs, version=(1, 1)):
    """Choose the copy of one line.

    primary is PATH_A or PATH_B, copies holds a Copy for path A and path B,
    and timing_differs tells whether the admitted paths' MSA timing fields
    differ. A result that has not come by the deadline is MISSING. version
    is the function version. From version 1.2 on, a line with a complete
    copy but none that passed is shown black, and it is still counted as a
    line error and not as an underflow.
    """
    if version not in FUNCTION_VERSIONS:
        raise ValueError("no function version %r" % (version,))
    for copy in copies:
        if copy.result == PASS and not copy.complete:
            raise ValueError("a passing copy is always complete")
    if timing_differs and not (copies[0].admitted and copies[1].admitted):
        raise ValueError("only two admitted paths are compared")

    other = 1 - primary
    order = [primary] if timing_differs else [primary, other]
    candidates = [path for path in order if copies[path].admitted]

    for path in candidates:
        if copies[path].result == PASS:
            return Choice(path, False, False)
    for path in candidates:
        if copies[path].complete:
            if version >= FAILED_LINE_BLACK:
                return Choice(BLACK, True, False)
            return Choice(path, True, False)
    return Choice(BLACK, False, True)


def lagging_copy(skew, result, result_cycle, last_word_cycle):
    """The copy of an admitted path that runs skew cycles behind the
    reference, as the selection finds it at the deadline.

    result is the CRC result that the path sends, and result_cycle and
    last_word_cycle are the cycles of that result and of the copy's last
    word after the path's own line start. A result after the deadline is
    MISSING, and a copy still being written then is freed, so it is not
    complete. A line start after the deadline is discarded, which leaves no
    copy at all.
    """
    complete = skew + last_word_cycle < READ_DEADLINE
    if not complete or skew + result_cycle > READ_DEADLINE:
        result = MISSING
    return Copy(True, result, complete)
