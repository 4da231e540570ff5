# ============================================================================
# secded.py
# Masked frame check word and syndrome decode
# ============================================================================

from .device import FRAME_WORDS, WORD_CODES

CHECK_WORD = 47
CHECK_BITS = 13
COUNT_LSB = 14
COUNT_MASK = 3 << COUNT_LSB
CHECK_MASK = (1 << CHECK_BITS) - 1
WORD_MASK = (1 << 64) - 1

# column of each data bit, for decode
COLUMN_TO_BIT = {}
for _word in range(FRAME_WORDS - 1):
    for _bit in range(64):
        COLUMN_TO_BIT[(WORD_CODES[_word] << 6) | _bit] = (_word, _bit)
for _bit in (COUNT_LSB, COUNT_LSB + 1):
    COLUMN_TO_BIT[(WORD_CODES[CHECK_WORD] << 6) | _bit] = (CHECK_WORD, _bit)


def _parity(value):
    return bin(value).count("1") & 1


def _covered(words, mask):
    """Masked data bits of words 0..46 and the count bits of word 47."""
    covered = [words[w] & ~mask[w] & WORD_MASK for w in range(FRAME_WORDS - 1)]
    covered.append(words[CHECK_WORD] & COUNT_MASK & ~mask[CHECK_WORD])
    return covered


def _columns(covered):
    """XOR of the columns of every covered set bit, and their parity."""
    code = 0
    parity = 0
    for word, value in enumerate(covered):
        if not value:
            continue
        parity ^= _parity(value)
        # each set bit b adds {word_code, b}: the word code part flips once
        # per set bit and the low six bits are the XOR of the bit numbers
        if _parity(value):
            code ^= WORD_CODES[word] << 6
        low = 0
        remaining = value
        while remaining:
            lowest = remaining & -remaining
            low ^= lowest.bit_length() - 1
            remaining ^= lowest
        code ^= low
    return code, parity


def check_bits(words, mask):
    """13-bit check code of a frame (word 47 supplies only its count bits)."""
    code, parity = _columns(_covered(words, mask))
    return code | ((parity ^ _parity(code)) << 12)


def count_of(word47):
    return (word47 >> COUNT_LSB) & 3


def make_check_word(words, mask, count=0):
    """Word 47 for frame words 0..46 with the given correction count."""
    frame = list(words[:CHECK_WORD]) + [count << COUNT_LSB]
    return (count << COUNT_LSB) | check_bits(frame, mask)


def seal(words, mask, count=0):
    """Frame with word 47 replaced by its check word."""
    frame = list(words[:CHECK_WORD])
    frame.append(make_check_word(frame, mask, count))
    return frame


def decode(words, mask):
    """Syndrome decode of a read-back frame.

    Returns ("none",), ("data", word, bit), ("count", bit), ("check", bit)
    or ("double",). A syndrome that names no covered bit or names a dynamic
    bit is a double error.
    """
    code, data_parity = _columns(_covered(words, mask))
    stored = words[CHECK_WORD] & CHECK_MASK
    syndrome = code ^ (stored & 0xFFF)
    parity = data_parity ^ _parity(stored)
    if parity == 0:
        return ("none",) if syndrome == 0 else ("double",)
    if syndrome == 0:
        return ("check", 12)
    if syndrome & (syndrome - 1) == 0:
        return ("check", syndrome.bit_length() - 1)
    located = COLUMN_TO_BIT.get(syndrome)
    if located is None:
        return ("double",)
    word, bit = located
    if (mask[word] >> bit) & 1:
        return ("double",)
    if word == CHECK_WORD:
        return ("count", bit)
    return ("data", word, bit)


def correct(words, mask):
    """Scrub result: (outcome, frame to write back or None, count read, new count).

    The count read is taken after its own correction.
    """
    outcome = decode(words, mask)
    if outcome[0] in ("none", "double"):
        return outcome, None, None, None
    frame = list(words)
    if outcome[0] == "data":
        frame[outcome[1]] ^= 1 << outcome[2]
    elif outcome[0] == "count":
        frame[CHECK_WORD] ^= 1 << outcome[1]
    count_read = count_of(frame[CHECK_WORD])
    count = min(count_read + 1, 3)
    return outcome, seal(frame, mask, count), count_read, count
