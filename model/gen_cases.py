#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench cases into tests/cases
# ============================================================================

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import device  # noqa: E402
from model import engine  # noqa: E402
from model import packets  # noqa: E402
from model.gcm import Gcm  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

RESET_CYCLES = 20
QUIET_TIMEOUT = 60000
KEY_SETTLE = 100

# (cycles after the CBLK word's transfer at which a key word is offered, and
# whether it then transfers before the CBLK's key check)
KEY_AFTER_PHASES = ((1, True), (2, False), (3, False))
ERROR_SETTLE = 64
SCRUB_WAIT = 6000
SCRUB_WAIT_MIN = 4000

HEADER_KEEPDYN = 1 << 32


# ----------------------------------------------------------------------------
# Device masks
# ----------------------------------------------------------------------------
def device_masks(seed=0x5C0B):
    """Readback masks of the five classes (bit 1 = dynamic). Word 47 is static."""
    generator = random.Random(seed)

    def sparse(density):
        value = 0
        for bit in range(64):
            if generator.random() < density:
                value |= 1 << bit
        return value

    masks = [[0] * device.FRAME_WORDS for _ in range(device.CLASSES)]
    for word in range(8, 16):
        masks[0][word] = sparse(0.5)
    for word in range(0, 32):
        masks[1][word] = sparse(0.6)
    for word in range(40, 46):
        masks[2][word] = sparse(0.05)
    for word in range(20, 24):
        masks[3][word] = sparse(0.25)
    for word in range(30, 34):
        masks[4][word] = sparse(0.25)
    return masks


MASKS = device_masks()


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed, params):
        self.name = name
        self.random = random.Random(seed)
        self.params = params
        self.records = []
        self.upsets = []
        self.engine = engine.Engine(MASKS, [], SCRUB_WAIT_MIN)
        self.gcm = None
        self.iv = None
        self.iv_count = 0
        self.cycles = 0

    # stimulus records
    def record(self, kind, argument, data, cut_in_flight=False):
        self.records.append((kind, argument, data))
        self.engine.record(kind, argument, data, cut_in_flight)

    def send(self, words):
        for word in words:
            self.record(engine.KIND_PACKET, 0, word)
            self.cycles += 1

    def key(self, key):
        self.gcm = Gcm(key)
        for index in range(8):
            self.record(engine.KIND_KEY, index, int.from_bytes(key[4 * index:4 * index + 4], "big"))
        self.idle(KEY_SETTLE)

    def idle(self, cycles):
        self.record(engine.KIND_IDLE, 0, cycles)
        self.cycles += cycles

    def wait(self, cycles):
        self.record(engine.KIND_WAIT, 0, cycles)
        self.cycles += cycles

    def quiet(self):
        self.record(engine.KIND_QUIET, 0, QUIET_TIMEOUT)
        self.cycles += 1000

    def reset(self, cut_in_flight=False):
        """Reset pulse; cut_in_flight states that no frame in flight can complete before it."""
        self.record(engine.KIND_RESET, 0, RESET_CYCLES, cut_in_flight)
        self.cycles += RESET_CYCLES + 10

    def mark(self, number):
        self.record(engine.KIND_MARK, number, 0)

    def check_events(self):
        """The testbench must have seen every event listed so far, and no other."""
        self.record(engine.KIND_CHECK, 0, len(self.engine.events))

    def upset(self, phase, address, word, bit):
        self.upsets.append(engine.Upset(phase, address, word, bit))
        self.engine.add_upset(self.upsets[-1])

    # stream pieces
    def start(self, ctl=0):
        self.send([packets.DUMMY_WORD, packets.DUMMY_WORD, packets.SYNC_WORD] + packets.nop())
        self.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [ctl]))

    def resync(self):
        self.send([packets.DUMMY_WORD, packets.SYNC_WORD] + packets.nop())

    def crc_check(self, flip=0):
        self.send(packets.write(packets.REG_CRC, [self.engine.crc ^ flip]))

    def finish(self):
        self.send(packets.command(packets.CMD_DESYNC))

    def set_iv(self, iv):
        self.iv = iv
        self.iv_count = 0
        self.send(packets.iv_write(iv))

    def cipher(self, plaintext, tamper=None, tag_flip=0, tag_words=4, key_after=None):
        """One cipher block; key_after = (argument, word) offers a key word after its CBLK word."""
        iv = ((int.from_bytes(self.iv, "big") + self.iv_count) % (1 << 96)).to_bytes(12, "big")
        self.iv_count += 1
        words = packets.cipher_block(self.gcm, iv, plaintext, tamper, tag_flip)
        if tag_words != 4:
            words = words[:-5] + packets.write(packets.REG_TAG, words[-4:][:tag_words])
        for number, word in enumerate(words):
            if number == 1 and key_after is not None:
                self.record(engine.KIND_KEY_AFTER, *key_after)
            self.record(engine.KIND_PACKET, 0, word)
        # two cycles per ciphertext word at 16 bits a cycle
        self.cycles += len(words) + len(plaintext)

    # frame data
    def frame(self):
        return [self.random.getrandbits(64) for _ in range(device.FRAME_WORDS - 1)] + [0]

    def address(self, kind, writer, span=1):
        """Random address of a class and writer, the first of span frames in one column."""
        columns = [c for c in range(device.COLUMNS) if device.column_frames(kind, c) >= span]
        column = self.random.choice(columns)
        low = self.random.randrange(device.column_frames(kind, column) - span + 1)
        return device.make_far(kind, writer, column, low)

    def static_bit(self, kind, word):
        choices = [b for b in range(64) if not (MASKS[kind][word] >> b) & 1]
        return self.random.choice(choices)

    def dynamic_bit(self, kind):
        choices = [(w, b) for w in range(device.FRAME_WORDS) for b in range(64) if (MASKS[kind][w] >> b) & 1]
        return self.random.choice(choices)


def mask_stream(classes):
    stream = []
    for c in classes:
        stream += packets.far(device.make_far(device.BLOCK_TYPE_MASK, 0, 0, c))
        stream += packets.fdri([MASKS[c]], send_last=True)
    return stream


def frames_stream(case, start, count, long_form=False):
    """FAR write and one FDRI packet of count consecutive random frames."""
    frames = [case.frame() for _ in range(count)]
    address = start
    for _ in range(count - 1):
        address, last = device.next_far(address)
        assert not last
    return packets.far(start) + packets.fdri(frames, long_form)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", 101, (32, 10, 1, 0))
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))
    case.cipher(mask_stream(range(device.CLASSES)))

    # four 16-frame blocks, four runs of four frames each, every row twice
    writers = list(range(device.ROWS)) * 2
    case.random.shuffle(writers)
    for block in range(4):
        plaintext = []
        for group in range(4):
            writer = writers[4 * block + group]
            kind = case.random.choice([0, 0, 1, 2, 4])
            start = case.address(kind, writer, span=4)
            plaintext += frames_stream(case, start, 4, long_form=(group == 1))
        case.cipher(plaintext)

    case.crc_check()
    case.finish()
    case.quiet()
    return case, {}, 64


def case_auth_fail():
    case = Case("auth_fail", 102, (16, 10, 1, 0))
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))
    case.cipher(mask_stream([0, 2]))

    # block whose last frame is altered in flight
    plaintext = frames_stream(case, case.address(0, 1, span=2), 2)
    plaintext += frames_stream(case, case.address(2, 6), 1)
    case.cipher(plaintext, tamper=(len(plaintext) - 20, 5))

    # block that opens with a multi-frame write: its source would be the failed block
    plaintext = packets.far(case.address(0, 3)) + packets.write(packets.REG_MFWR, [case.address(0, 5)]) + packets.nop(16)
    case.cipher(plaintext)

    case.send(packets.command(packets.CMD_RCRC))
    plaintext = frames_stream(case, case.address(0, 3, span=3), 3)
    plaintext += packets.write(packets.REG_MFWR, [case.address(0, 0), case.address(0, 5), case.address(0, 7)])
    case.cipher(plaintext)
    case.crc_check()

    # good data under a wrong tag
    case.cipher(frames_stream(case, case.address(2, 4), 1), tag_flip=0x00010000)
    case.finish()
    case.quiet()
    return case, {engine.EV_AUTH: 2, engine.EV_STREAM: 1}, 6


def case_compress():
    case = Case("compress", 103, (32, 5, 1, 0))
    case.start(0)
    classes = [0, 1, 2, 4]
    case.send(mask_stream(classes) + packets.command(packets.CMD_LFRM))

    in_block = 0
    frames = 0
    target = 52
    while frames < target:
        kind = case.random.choice(classes)
        writer = case.random.randrange(device.ROWS)
        choice = case.random.random()
        if choice < 0.3:
            # data head, zero tail
            count = 1
            head = case.random.randrange(4, 41)
            data = case.frame()[:head]
            stream = packets.far(case.address(kind, writer))
            stream += packets.write(packets.REG_FDRI, packets.split_words(data, send_last=True))
            stream += packets.write(packets.REG_ZRUN, [device.FRAME_WORDS - head])
        elif choice < 0.5:
            # whole zero frames, then a run that ends inside the next frame
            whole = case.random.randrange(1, 3)
            count = whole + 1
            tail = case.random.randrange(1, 40)
            data = case.frame()[tail:]
            stream = packets.far(case.address(kind, writer, span=count))
            stream += packets.write(packets.REG_ZRUN, [whole * device.FRAME_WORDS + tail], long_form=True)
            stream += packets.write(packets.REG_FDRI, packets.split_words(data))
        else:
            count = case.random.randrange(1, 3)
            stream = frames_stream(case, case.address(kind, writer, span=count), count)
        if in_block + count > device.BLOCK_FRAMES:
            stream = packets.command(packets.CMD_LFRM) + stream
            in_block = 0
        in_block += count
        frames += count

        # copies of the last frame to other rows of the same class
        room = device.BLOCK_FRAMES - in_block
        if room and case.random.random() < 0.5:
            copies = min(room, case.random.randrange(1, 4))
            targets = [case.address(kind, case.random.randrange(device.ROWS)) for _ in range(copies)]
            stream += packets.write(packets.REG_MFWR, targets)
            in_block += copies
            frames += copies
        if in_block == device.BLOCK_FRAMES:
            in_block = 0
        case.send(stream)

    case.send(packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {}, frames


def case_scrub():
    case = Case("scrub", 104, (20, 10, 1, 0))
    case.start(0)
    case.send(mask_stream([3]) + packets.command(packets.CMD_LFRM))

    # class 3: two frames in column 32 of every row writer, sixteen in all
    first = device.make_far(3, 0, 32, 0)
    last = device.make_far(3, 7, 32, 1)
    case.send(frames_stream(case, first, 16, long_form=True))
    case.crc_check()
    case.finish()
    case.quiet()

    # single upsets in data, check and count bits, a double and a dynamic bit, one per row
    word = case.random.randrange(47)
    case.upset(1, device.make_far(3, 0, 32, 0), word, case.static_bit(3, word))
    case.upset(1, device.make_far(3, 1, 32, 0), 47, 3)
    case.upset(1, device.make_far(3, 2, 32, 1), 47, 12)
    case.upset(1, device.make_far(3, 3, 32, 0), 47, 14)
    word = case.random.randrange(47)
    bits = case.random.sample([b for b in range(64) if not (MASKS[3][word] >> b) & 1], 2)
    for bit in bits:
        case.upset(1, device.make_far(3, 4, 32, 1), word, bit)
    persistent = device.make_far(3, 5, 32, 0)
    for phase in (1, 2, 3):
        word = case.random.randrange(47)
        case.upset(phase, persistent, word, case.static_bit(3, word))
    word, bit = case.dynamic_bit(3)
    case.upset(1, device.make_far(3, 6, 32, 1), word, bit)

    case.mark(1)
    scrub_setup = (packets.write(packets.REG_SCRUB0, [first]) + packets.write(packets.REG_SCRUB1, [last])
                   + packets.write(packets.REG_CTL, [packets.CTL_SCRUB]))
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + scrub_setup)
    case.crc_check()
    case.finish()
    case.wait(SCRUB_WAIT)
    case.mark(2)
    case.wait(SCRUB_WAIT)
    case.mark(3)
    case.wait(SCRUB_WAIT)

    # reset clears the loaded masks: the scrubber must leave an upset alone
    case.reset()
    word = case.random.randrange(47)
    case.upset(4, device.make_far(3, 0, 32, 1), word, case.static_bit(3, word))
    case.mark(4)
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + scrub_setup)
    case.finish()
    case.wait(SCRUB_WAIT_MIN)
    case.quiet()
    events = {engine.EV_CORRECTED: 7, engine.EV_PERSISTENT: 1, engine.EV_DOUBLE: 1}
    return case, events, 16 + 7


def case_verify_fail():
    case = Case("verify_fail", 105, (32, 40, 1, 0))
    case.start(0)
    case.send(mask_stream([0, 2, 4]) + packets.command(packets.CMD_LFRM))

    # frame whose stored copy differs from the written one in a static bit:
    # the upset is armed before the frame is stored, so its write takes it
    bad = case.address(0, 2)
    word = case.random.randrange(47)
    case.upset(1, bad, word, case.static_bit(0, word))
    case.mark(1)
    stream = frames_stream(case, bad, 1)

    # two rows back to back
    for index in range(14):
        writer = 2 if index % 2 else 6
        stream += frames_stream(case, case.address(case.random.choice([0, 2, 4]), writer), 1)

    # one address twice in a row, with different data
    twice = case.address(4, 6)
    stream += frames_stream(case, twice, 1) + frames_stream(case, twice, 1)
    case.send(stream + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {engine.EV_VERIFY: 1}, 17


def case_reset():
    case = Case("reset", 106, (16, 10, 0, 0))
    key = case.random.randbytes(32)
    iv = case.random.randbytes(12)
    settled = frames_stream(case, case.address(0, 1, span=4), 4) + frames_stream(case, case.address(2, 5, span=2), 2)
    cut = []
    for writer in (0, 3, 6, 7):
        cut += frames_stream(case, case.address(case.random.choice([0, 2]), writer), 1)
    cipher_part = frames_stream(case, case.address(0, 3, span=2), 2)

    case.key(key)
    case.start(0)
    case.send(mask_stream([0, 2]) + packets.command(packets.CMD_LFRM) + settled + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.quiet()

    # The reset follows the LFRM at once (or halfway through the first frame
    # write under +test=reset_in_write), so no frame of this block completes.
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + cut + packets.command(packets.CMD_LFRM))
    case.reset(cut_in_flight=True)

    # the key is gone after the reset: CBLK is a stream error
    case.send([packets.SYNC_WORD] + packets.nop() + packets.write(packets.REG_CTL, [packets.CTL_DECRYPT]))
    case.send(packets.iv_write(iv) + packets.write(packets.REG_CBLK, [8]))
    case.idle(ERROR_SETTLE)

    # the same load again, masks included
    case.key(key)
    case.start(0)
    case.send(mask_stream([0, 2]) + packets.command(packets.CMD_LFRM) + settled + cut + packets.command(packets.CMD_LFRM))
    case.send(packets.write(packets.REG_CTL, [packets.CTL_DECRYPT]))
    case.set_iv(iv)
    case.cipher(cipher_part)
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {engine.EV_STREAM: 1}, 6 + 6 + 4 + 2


def case_stream_errors():
    case = Case("stream_errors", 107, (8, 0, 0, 0))
    case.key(case.random.randbytes(32))
    case.start(0)
    case.send(mask_stream([0, 1, 2, 3]) + packets.command(packets.CMD_LFRM))

    # mask frame address with minor 5, then a good block that must not be dropped
    case.send(frames_stream(case, device.make_far(device.BLOCK_TYPE_MASK, 0, 0, 5), 1))
    case.idle(ERROR_SETTLE)
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + frames_stream(case, case.address(1, 4), 1)
              + packets.command(packets.CMD_LFRM))
    case.finish()

    # mask frame in a block of data frames
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + frames_stream(case, case.address(0, 1), 1))
    case.send(mask_stream([4]))
    case.idle(ERROR_SETTLE)

    # unknown register, then a read opcode
    case.resync()
    case.send([packets.type1(packets.OP_WRITE, 0x03, 1), 0x0BAD0003])
    case.idle(ERROR_SETTLE)
    case.resync()
    case.send([packets.type1(packets.OP_READ, packets.REG_FAR, 1), 0x0BAD0001])
    case.idle(ERROR_SETTLE)

    # type 2 NOP with only bit 19 of its count set, then a DESYNC that the unsynced parser ignores
    case.resync()
    case.send([packets.type2(packets.OP_NOP, 1 << 19)] + packets.command(packets.CMD_DESYNC))
    case.idle(ERROR_SETTLE)

    # Zero run over the last two frames of class 3 into class 4, whose mask is
    # not loaded. The error is found after the idle gap, so the resync words
    # already wait behind the run and must be ignored.
    case.resync()
    case.send(packets.far(device.make_far(3, 7, 32, 0)) + packets.write(packets.REG_ZRUN, [3 * device.FRAME_WORDS]))
    case.idle(ERROR_SETTLE)

    # FDRI across the last frame of the device. Its first 16 frames fill a
    # clear block, which is released after the last frame, so only the 17th
    # frame is past the end. The LFRM would release that frame, wrapped to
    # address 0 in row 0, if the error were missed. The section draws its data
    # from a generator of its own, so that the later sections keep theirs.
    shared = case.random
    case.random = random.Random(0xFD21)
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + mask_stream([4]) + packets.command(packets.CMD_LFRM))
    first = device.make_far(4, 7, 38, 0)
    last = device.make_far(4, 7, 62, 3)
    assert len(device.frames_in_order(first, last)) == device.BLOCK_FRAMES
    assert device.next_far(last) == (0, True)
    frames = [case.frame() for _ in range(device.BLOCK_FRAMES + 1)]
    case.send(packets.far(first) + packets.fdri(frames, long_form=True) + packets.command(packets.CMD_LFRM))
    case.idle(ERROR_SETTLE)
    case.check_events()

    # recovery: a FAR write makes the first and the last frame legal again
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + frames_stream(case, device.make_far(0, 0, 0, 0), 1)
              + frames_stream(case, last, 1) + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.random = shared

    # cipher blocks: seventeen frames, then frames with no FAR
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [packets.CTL_DECRYPT]))
    case.set_iv(case.random.randbytes(12))
    start = device.make_far(0, 2, case.random.choice([1, 2, 3, 5, 7, 9]), 0)
    case.cipher(frames_stream(case, start, 17, long_form=True))
    case.cipher(packets.fdri([case.frame()]) + packets.nop(4))

    # IV write of two words
    case.send(packets.write(packets.REG_IV, [1, 2]))
    case.idle(ERROR_SETTLE)

    # good cipher block whose TAG write has three words
    case.resync()
    case.cipher(frames_stream(case, case.address(0, 6), 1), tag_words=3)
    case.idle(ERROR_SETTLE)

    # recovery: a good block continues the IV sequence
    case.resync()
    plaintext = frames_stream(case, case.address(2, 7, span=2), 2) + packets.write(packets.REG_MFWR, [case.address(2, 3)])
    case.cipher(plaintext)
    case.send(packets.command(packets.CMD_RCRC))
    case.crc_check()
    case.crc_check(flip=0x00000100)
    case.finish()
    case.quiet()
    return case, {engine.EV_STREAM: 11, engine.EV_CRC: 1}, 4 + 16 + 2


def case_masks_cipher():
    case = Case("masks_cipher", 108, (16, 10, 1, 0))
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))

    # mask block under one FAR (the minor steps after each mask frame), then at once frames of every class
    masks = [MASKS[c] for c in range(device.CLASSES)]
    case.cipher(packets.far(device.make_far(device.BLOCK_TYPE_MASK, 0, 0, 0)) + packets.fdri(masks, send_last=True))
    plaintext = []
    for kind in range(device.CLASSES):
        for _ in range(2):
            plaintext += frames_stream(case, case.address(kind, case.random.randrange(device.ROWS)), 1)
    case.cipher(plaintext)
    plaintext = []
    for _ in range(3):
        kind = case.random.randrange(device.CLASSES)
        plaintext += frames_stream(case, case.address(kind, case.random.randrange(device.ROWS)), 1)
    plaintext += packets.write(packets.REG_MFWR, [case.address(kind, case.random.randrange(device.ROWS))])
    case.cipher(plaintext)

    # a second load of a loaded class
    case.cipher(mask_stream([2]))
    case.send(packets.command(packets.CMD_RCRC))
    case.cipher(frames_stream(case, case.address(1, 4, span=3), 3))
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {engine.EV_STREAM: 1}, 10 + 4 + 3


def case_one_row():
    case = Case("one_row", 109, (32, 0, 0, 0))
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))
    case.cipher(mask_stream([0]))

    column = case.random.choice([c for c in range(device.COLUMNS) if device.column_frames(0, c) == 36])
    for block in range(2):
        start = device.make_far(0, 6, column, 16 * block)
        case.cipher(frames_stream(case, start, 16, long_form=True))
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {}, 32


def case_key_reload():
    case = Case("key_reload", 110, (16, 10, 0, 0))
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))
    case.cipher(mask_stream([0, 2]))
    case.cipher(frames_stream(case, case.address(0, 0, span=4), 4))

    case.idle(KEY_SETTLE)
    case.key(case.random.randbytes(32))
    case.cipher(frames_stream(case, case.address(2, 3, span=4), 4))
    case.set_iv(case.random.randbytes(12))
    case.cipher(frames_stream(case, case.address(0, 7, span=3), 3))
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {}, 11


def case_key_after_cblk():
    """A key word offered 1, 2 and 3 cycles after a CBLK word transfers.

    One taken by the edge two after the CBLK word makes the CBLK a stream
    error, and a later one waits for the block's outcome. Which of the two a
    word offered after 1 or 2 cycles meets rests on the cycle in which
    key_ready was last 1, so the bench checks the transfer edge that each
    sub-case is built for.
    """
    case = Case("key_after_cblk", 112, (16, 10, 0, 0))
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))
    case.cipher(mask_stream([0]))
    case.finish()
    case.quiet()
    case.check_events()
    case.start(packets.CTL_DECRYPT)

    for writer, (delay, before_check) in enumerate(KEY_AFTER_PHASES):
        argument = (engine.KEY_BEFORE_CHECK if before_check else 0) | (delay << 3) | writer
        case.set_iv(case.random.randbytes(12))
        case.cipher(frames_stream(case, case.address(0, writer, span=2), 2),
                    key_after=(argument, case.random.getrandbits(32)))
        case.finish()
        case.quiet()
        case.check_events()
        case.key(case.random.randbytes(32))
        case.start(packets.CTL_DECRYPT)

    case.set_iv(case.random.randbytes(12))
    case.cipher(frames_stream(case, case.address(0, 7, span=2), 2))
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {engine.EV_STREAM: sum(before for _, before in KEY_AFTER_PHASES)}, \
        2 * sum(not before for _, before in KEY_AFTER_PHASES) + 2


def case_scrub_after_reset():
    """Scrubs that are ready before the rows' drain after a reset ends.

    A reset clears the loaded masks, so the stream after each reset reloads
    one mask and starts the scrubber at once on a frame of one row. The
    scrubber then waits only for that row's drain, and its readback request
    shows where the drain ends. Each row takes a turn.
    """
    case = Case("scrub_after_reset", 113, (32, 10, 1, 0))
    case.start(0)
    case.send(mask_stream([0]) + packets.command(packets.CMD_LFRM))
    frames = [case.address(0, writer) for writer in range(device.ROWS)]
    stream = []
    for frame in frames:
        stream += frames_stream(case, frame, 1)
    case.send(stream + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.quiet()

    for writer, frame in enumerate(frames):
        word = case.random.randrange(47)
        case.upset(writer + 1, frame, word, case.static_bit(0, word))
        case.mark(writer + 1)
        case.reset()

        # mask first, so that its write to the mask store overlaps the scrub setup
        case.resync()
        case.send(mask_stream([0]) + packets.command(packets.CMD_LFRM)
                  + packets.write(packets.REG_SCRUB0, [frame]) + packets.write(packets.REG_SCRUB1, [frame])
                  + packets.write(packets.REG_CTL, [packets.CTL_SCRUB]))
        case.finish()
        case.wait(SCRUB_WAIT)

        # scrubbing off again, so that the engine falls quiet
        case.resync()
        case.send(packets.write(packets.REG_CTL, [0]))
        case.finish()
        case.quiet()
    return case, {engine.EV_CORRECTED: device.ROWS}, 2 * device.ROWS


CASES = [case_workload, case_auth_fail, case_compress, case_scrub, case_verify_fail,
         case_reset, case_stream_errors, case_masks_cipher, case_one_row, case_key_reload, case_key_after_cblk,
         case_scrub_after_reset]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def header(name, case):
    return f"// {name} of case {case}: generated by {GENERATOR}, do not edit\n"


def write_file(directory, name, case, lines):
    text = header(name, case) + "".join(line + "\n" for line in lines)
    (directory / name).write_text(text)
    return len(lines) + 1


def write_case(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    model = case.engine
    counts = {}

    lines = [f"{(kind << 40) | (argument << 32) | data:012X}" for kind, argument, data in case.records]
    counts["stimulus.hex"] = write_file(directory, "stimulus.hex", case.name, lines)

    lines = [f"{value:016X}" for mask in MASKS for value in mask]
    counts["masks.hex"] = write_file(directory, "masks.hex", case.name, lines)

    lines = []
    for write in model.writes:
        flags = HEADER_KEEPDYN if write.keepdyn else 0
        lines.append(f"{flags | (write.row << 24) | write.far:016X}")
        lines += [f"{value:016X}" for value in write.words]
    lines.append("F" * 16)
    counts["expect_frames.hex"] = write_file(directory, "expect_frames.hex", case.name, lines)

    lines = [f"{(code << 24) | address:07X}" for code, address, _ in model.events]
    lines.append("F" * 7)
    counts["expect_events.hex"] = write_file(directory, "expect_events.hex", case.name, lines)

    counts["expect_flags.hex"] = write_file(directory, "expect_flags.hex", case.name, [f"{model.flags():X}"])

    lines = [f"{(u.phase << 40) | (u.word << 32) | (u.bit << 24) | u.far:012X}" for u in case.upsets]
    lines.append("F" * 12)
    counts["upsets.hex"] = write_file(directory, "upsets.hex", case.name, lines)

    counts["params.hex"] = write_file(directory, "params.hex", case.name, [f"{p:08X}" for p in case.params])
    return counts


def build(builder):
    case, intended_events, intended_frames = builder()
    case.record(engine.KIND_END, 0, 0)
    model = case.engine
    produced = Counter(code for code, _, _ in model.events)
    if produced != Counter(intended_events):
        reasons = [reason for _, _, reason in model.events if reason]
        raise SystemExit(f"{case.name}: model events {dict(produced)} differ from the case's "
                         f"{intended_events} ({reasons})")
    if len(model.writes) != intended_frames:
        raise SystemExit(f"{case.name}: model writes {len(model.writes)} frames, the case means {intended_frames}")
    if model.armed:
        raise SystemExit(f"{case.name}: {len(model.armed)} upsets never reach a stored frame")
    return case


def write_single(builder, generator, description):
    """Command line of a script that writes one case of its own."""
    global GENERATOR
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("out", type=Path, help="case folder to write")
    arguments = parser.parse_args()
    GENERATOR = generator
    write_case(build(builder), arguments.out)


def write_set(builders, generator, description, default_out):
    """Command line of a script that writes a set of cases of its own."""
    global GENERATOR
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", type=Path, default=default_out)
    arguments = parser.parse_args()
    GENERATOR = generator
    for builder in builders:
        case = build(builder)
        write_case(case, arguments.out / case.name)
        model = case.engine
        print(f"{case.name:26s} frames {len(model.writes):3d}  events {len(model.events):2d}"
              f"  flags {model.flags():03b}  about {case.cycles:6d} cycles")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if arguments.cases and name not in arguments.cases:
            continue
        case = build(builder)
        counts = write_case(case, arguments.out / name)
        model = case.engine
        keepdyn = sum(1 for w in model.writes if w.keepdyn)
        print(f"{name:17s} frames {len(model.writes):3d} ({keepdyn:d} write-back)"
              f"  events {len(model.events):2d}  flags {model.flags():03b}"
              f"  about {case.cycles:6d} cycles  lines "
              + " ".join(f"{file.split('.')[0]}={count}" for file, count in counts.items()))


if __name__ == "__main__":
    main()
