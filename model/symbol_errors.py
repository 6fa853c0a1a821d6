# ----------------------------------------------------------------------------
# symbol_errors.py   Lane lock, code-error marks and symbol error counts
# ----------------------------------------------------------------------------

import line_code
from line_code import (BITS_PER_CODE, CODE_ERROR, DECODE_TABLE, NEGATIVE,
                       POSITIVE, SYMBOLS_PER_WORD, WORD_BITS)

LOSS_WORDS  = 4
COUNT_LIMIT = 0xFFFF

CODE_MASK = (1 << BITS_PER_CODE) - 1


# ============================================================================
# Running disparity check
# ============================================================================

def check_group(code, running):
    """Decode one group against running disparity, None while unknown.

    Returns (symbol, running after the group).
    """
    valid = [start for start in (NEGATIVE, POSITIVE)
             if (start, code) in DECODE_TABLE]
    if not valid:
        return CODE_ERROR, None

    # The disparity follows the group's own sign whether or not the group
    # was valid here, so it is not taken from line_code.decode, which
    # carries it through sub-blocks of an invalid group.
    symbol = line_code.decode(code, running)[0]
    ones = bin(code).count("1")
    if ones == BITS_PER_CODE // 2:
        return symbol, running
    return symbol, POSITIVE if ones > BITS_PER_CODE // 2 else NEGATIVE


def marks(symbols):
    return sum(1 for symbol in symbols if symbol & CODE_ERROR)


# ============================================================================
# Lane front end
# ============================================================================

class LaneFrontEnd:
    """Takes raw 80-bit lane words, one per lane clock."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.index = -1
        self.previous = 0
        self.locked = False
        self.offset = None
        self.lock_word = None
        self.candidate = None
        self.search_from = 0
        self.errored = 0
        self.running = None

    def step(self, word):
        """Returns the delivered word as (raw word, symbols), or None.

        A delivered word holds the eight groups at the lock offset that
        start in the raw word before this one.
        """
        self.index += 1
        pair = self.previous | word << WORD_BITS
        self.previous = word

        if not self.locked:
            if self.index >= self.search_from:
                self.search(pair)
            return None

        start_word = self.index - 1
        if start_word < self.lock_word + 2:
            return None
        symbols = self.decode(pair)
        self.count_loss(symbols)
        return start_word, symbols

    # Lock search
    def search(self, pair):
        # Groups are found in the word in which they end, so a K28.5 that
        # straddles two words is found in the later one but starts in the
        # earlier one.
        first = WORD_BITS - BITS_PER_CODE + 1
        for start in range(first, first + WORD_BITS):
            if (pair >> start & CODE_MASK) not in line_code.COMMA_CODES:
                continue
            offset = start % BITS_PER_CODE
            if (self.candidate is not None and self.candidate[0] == offset
                    and self.candidate[1] < self.index):
                self.locked = True
                self.offset = offset
                self.lock_word = self.index - 1 + start // WORD_BITS
                self.errored = 0

                # Groups of raw word n + 1 are not decoded, so the first
                # delivered group starts at unknown disparity.
                self.running = None
                return
            self.candidate = (offset, self.index)

    # Aligned decode
    def decode(self, pair):
        symbols = []
        for group in range(SYMBOLS_PER_WORD):
            code = pair >> (self.offset + BITS_PER_CODE * group) & CODE_MASK
            symbol, self.running = check_group(code, self.running)
            symbols.append(symbol)
        return symbols

    # Loss of lock
    def count_loss(self, symbols):
        self.errored = self.errored + 1 if marks(symbols) else 0
        if self.errored == LOSS_WORDS:
            # The old candidate is dropped and the search starts again with
            # the next raw word, so a new lock needs two more K28.5 groups.
            self.locked = False
            self.offset = None
            self.candidate = None
            self.search_from = self.index + 1


def delivered_words(words):
    """Every delivered word of a raw lane as (raw word, symbols)."""
    front_end = LaneFrontEnd()
    delivered = []
    for word in words:
        result = front_end.step(word)
        if result is not None:
            delivered.append(result)
    return delivered


# ============================================================================
# Count
# ============================================================================

class SymbolErrorCount:
    """One lane's count, stepped once per core cycle.

    The marks of a word read in one cycle are added at the end of the next,
    so a clear in that next cycle loses them.
    """

    def __init__(self):
        self.value = 0
        self.pending = 0

    def cycle(self, read=None, clear=False):
        if clear:
            self.value = 0
        else:
            self.value = min(self.value + self.pending, COUNT_LIMIT)
        self.pending = marks(read) if read is not None else 0
        return self.value


def count_lane(words):
    """Count of a lane whose every delivered word is read."""
    count = SymbolErrorCount()
    for _, symbols in delivered_words(words):
        count.cycle(symbols)
    return count.cycle()


# ============================================================================
# Registers
# ============================================================================

def symbol_error_registers(counts):
    """SYMBOL_ERROR_A and SYMBOL_ERROR_B from the counts of A0, A1, B0, B1."""
    if any(not 0 <= count <= COUNT_LIMIT for count in counts):
        raise ValueError("a count is 16 bits")
    a0, a1, b0, b1 = counts
    return a0 | a1 << 16, b0 | b1 << 16


def counts_from_registers(registers):
    symbol_error_a, symbol_error_b = registers
    return [symbol_error_a & COUNT_LIMIT, symbol_error_a >> 16,
            symbol_error_b & COUNT_LIMIT, symbol_error_b >> 16]
