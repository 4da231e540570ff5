#!/usr/bin/env python3
# ============================================================================
# review_cases.py
# Writes the bench cases of the mutant review draws
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import device  # noqa: E402
from model import engine  # noqa: E402
from model import gen_cases  # noqa: E402
from model import packets  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent / "cases"
GENERATOR = "tests/review/review_cases.py"

# cycles between two lone verifies, longer than one verify at these params
VERIFY_GAP = 260

# last IV word: a type 1 FDRI header, as the parser would decode it
IV_FRAME_WORD = packets.type1(packets.OP_NOP, packets.REG_FDRI, 0)

# key word offered this many cycles after the CBLK word, and its index
KEY_DELAY = 1
KEY_INDEX = 2


# ----------------------------------------------------------------------------
# Stream pieces
# ----------------------------------------------------------------------------
def grant_walk(start):
    """Rows in an order that passes from every row L to every row but L + 1.

    The verify grant's round robin then meets each row alone at every offset
    from 1 to 7 after the row it last granted.
    """
    left = {row: [r for r in range(device.ROWS) if r != (row + 1) % device.ROWS]
            for row in range(device.ROWS)}
    stack = [start]
    walk = []
    while stack:
        row = stack[-1]
        if left[row]:
            stack.append(left[row].pop())
        else:
            walk.append(stack.pop())
    walk.reverse()
    return walk[1:]


def short_frame(case, start, head_words=4):
    """FAR write and one frame of random head words and a zero tail."""
    data = [case.random.getrandbits(64) for _ in range(head_words)]
    return (packets.far(start)
            + packets.write(packets.REG_FDRI, packets.split_words(data))
            + packets.write(packets.REG_ZRUN, [device.FRAME_WORDS - head_words]))


def zero_frame(start):
    return packets.far(start) + packets.write(packets.REG_ZRUN, [device.FRAME_WORDS])


def scrub_addresses():
    """SCRUB0 and SCRUB1 values on both sides of every column table limit."""
    columns = [0, 1, 4, 6, 31, 32, 33, 34, 36, 38, 62, 63, 64, 96, 255]
    addresses = []
    for kind in range(device.CLASSES):
        for column in columns:
            frames = device.column_frames(kind, column)
            writer = (kind + column) % device.ROWS
            if frames:
                addresses.append(device.make_far(kind, writer, column & 0xFF, frames - 1))
            addresses.append(device.make_far(kind, writer, column & 0xFF, frames))
    addresses.append(device.make_far(3, 2, 32, 0) | (4 << 15))
    addresses.append(device.make_far(0, 5, 7, 0) | (16 << 15))
    for kind in (5, 6, device.BLOCK_TYPE_MASK):
        addresses.append(device.make_far(kind, 1, 32, 0))
    return addresses


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_review_rows():
    """Lone verifies after every row, readback errors and same-address holds."""
    case = gen_cases.Case("review_rows", 201, (16, 10, 1, 0))
    case.start(0)
    case.send(gen_cases.mask_stream(range(device.CLASSES)) + packets.command(packets.CMD_LFRM))
    case.finish()
    case.quiet()

    # One zero frame of class 1 at a time, each verified before the next is
    # sent. The grant's round robin starts after row 7 at reset.
    frames = 0
    used = set()
    case.resync()
    for row in grant_walk(device.ROWS - 1):
        while True:
            start = case.address(1, row)
            if start not in used:
                break
        used.add(start)
        case.send(zero_frame(start) + packets.command(packets.CMD_LFRM))
        case.idle(VERIFY_GAP)
        frames += 1
    case.crc_check()
    case.finish()
    case.quiet()

    # a static bit of each row's frame differs in the fabric
    stream = []
    for row in range(device.ROWS):
        kind = case.random.choice([0, 2, 4])
        start = case.address(kind, row)
        # each row's word passes through a different entry of its mask FIFO
        word = 8 * case.random.randrange(5) + row
        case.upset(1, start, word, case.static_bit(kind, word))
        stream += gen_cases.frames_stream(case, start, 1)
    case.mark(1)
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + stream + packets.command(packets.CMD_LFRM))
    case.finish()
    case.quiet()
    case.check_events()
    frames += device.ROWS

    # Same address twice in each row, first from slot 0, then from slot 1
    # behind another frame of the row.
    case.resync()
    case.send(packets.command(packets.CMD_RCRC))
    stream = []
    for row in range(device.ROWS):
        start = case.address(0, row)
        stream += short_frame(case, start) + short_frame(case, start)
    case.send(stream + packets.command(packets.CMD_LFRM))
    frames += 2 * device.ROWS
    for rows in (range(0, 5), range(5, device.ROWS)):
        stream = []
        for row in rows:
            first = case.address(0, row, span=2)
            second, _ = device.next_far(first)
            stream += short_frame(case, first) + short_frame(case, second) + short_frame(case, second)
            frames += 3
        case.send(stream + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {engine.EV_VERIFY: device.ROWS}, frames


def case_review_stream():
    """Staging full behind one slow row, parser checks and a CBLK beside a key word."""
    case = gen_cases.Case("review_stream", 202, (64, 10, 1, 0))
    case.start(0)
    case.send(gen_cases.mask_stream([0]) + packets.command(packets.CMD_LFRM))

    # Forty frames of row 5 and fifteen copies, far faster than the row
    # verifies them, so staging fills and the encoder holds its words.
    stream = packets.far(device.make_far(0, 5, 1, 0))
    for _ in range(40):
        data = [case.random.getrandbits(64) for _ in range(4)]
        stream += packets.write(packets.REG_FDRI, packets.split_words(data))
        stream += packets.write(packets.REG_ZRUN, [device.FRAME_WORDS - 4])
    stream += packets.command(packets.CMD_LFRM)
    stream += short_frame(case, case.address(0, 5))
    stream += packets.write(packets.REG_MFWR, [case.address(0, 5) for _ in range(15)])
    case.send(stream)
    case.crc_check()
    case.finish()
    case.quiet()
    frames = 40 + 16

    # Zero runs of 0, above 768 and with a bit above the count. Each error
    # is checked on its own, so that a missing one and an extra one elsewhere
    # cannot make up the count.
    for count in (0, device.FRAME_WORDS * device.BLOCK_FRAMES + 1, 0x400 | 1, 0x80000000 | device.FRAME_WORDS):
        case.resync()
        case.send(packets.far(case.address(0, 2)) + packets.write(packets.REG_ZRUN, [count]))
        case.idle(gen_cases.ERROR_SETTLE)
        case.check_events()
    stream_errors = 4

    # scrub range addresses on both sides of each limit of the frame table
    for number, address in enumerate(scrub_addresses()):
        register = packets.REG_SCRUB1 if number % 2 else packets.REG_SCRUB0
        case.resync()
        case.send(packets.write(register, [address]) + packets.command(packets.CMD_DESYNC))
        case.idle(gen_cases.ERROR_SETTLE)
        case.check_events()
        if not device.far_exists(address):
            stream_errors += 1

    # A key word beside a CBLK whose header follows an IV word that decodes
    # as a frame header. The CBLK finds no key, so the block's words and the
    # bad header after them meet an unsynced parser.
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(8) + IV_FRAME_WORD.to_bytes(4, "big"))

    # key_ready is up every other cycle, and the idle cycle moves the CBLK
    # word so that a key word offered one cycle after it transfers at P+2,
    # the last edge before the key check
    case.idle(1)
    argument = engine.KEY_BEFORE_CHECK | (KEY_DELAY << 3) | KEY_INDEX
    case.cipher(gen_cases.frames_stream(case, case.address(0, 1), 1), key_after=(argument, case.random.getrandbits(32)))
    case.send([packets.type1(packets.OP_READ, packets.REG_FAR, 1)])
    stream_errors += 1
    case.idle(gen_cases.ERROR_SETTLE)
    case.check_events()

    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))
    case.cipher(gen_cases.frames_stream(case, case.address(0, 6, span=2), 2))
    case.crc_check()
    case.finish()
    case.quiet()
    frames += 2
    return case, {engine.EV_STREAM: stream_errors}, frames


CASES = [case_review_rows, case_review_stream]


def main():
    gen_cases.write_set(CASES, GENERATOR, "Write the bench cases of the mutant review draws.", CASES_DIR)


if __name__ == "__main__":
    main()
