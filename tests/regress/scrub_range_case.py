#!/usr/bin/env python3
# ============================================================================
# scrub_range_case.py
# Bench case of range loads during a scrub readback
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import device  # noqa: E402
from model import engine  # noqa: E402
from model import gen_cases  # noqa: E402
from model import packets  # noqa: E402

# readback latency, gap share, dynamic flips and throttle
PARAMS = (32, 50, 1, 0)

# A scrub readback and its write-back end within this many cycles of the
# sync word, so the scrubber is back in idle before the walk restarts.
SCRUB_STOP = 400

# The scrubber takes its first frame a few cycles after the DESYNC, and half
# of the readback words then come with a gap, so the readback lasts longer
# than any range load below. A load sent this many cycles after the DESYNC
# starts and ends while that frame is in hand. Sent at once, it would arrive
# before the frame is taken, and the idle state would restart the walk.
LOAD_LEAD = 16

# four frames each, the first range being the walk's before the first change
RANGES = (
    (device.make_far(0, 1, 10, 4), device.make_far(0, 1, 10, 7)),
    (device.make_far(0, 2, 20, 8), device.make_far(0, 2, 20, 11)),
    (device.make_far(4, 5, 6, 2), device.make_far(4, 5, 14, 1)),
    (device.make_far(2, 6, 0, 0), device.make_far(2, 6, 0, 3)),
    (device.make_far(1, 3, 12, 60), device.make_far(1, 3, 12, 63)),
)

# block type 0 has four frames in the clock column
MISSING_FRAME = device.make_far(0, 4, 32, 10)


def scrub_range(first, last):
    return packets.write(packets.REG_SCRUB0, [first]) + packets.write(packets.REG_SCRUB1, [last])


# ----------------------------------------------------------------------------
# Walk restarts
# ----------------------------------------------------------------------------
def first_range(case):
    case.send(packets.write(packets.REG_CTL, [packets.CTL_SCRUB]) + scrub_range(*RANGES[0]))


def cipher_on(case):
    case.send(packets.write(packets.REG_CTL, [packets.CTL_DECRYPT | packets.CTL_SCRUB]))
    case.set_iv(case.random.randbytes(12))


def cipher_off(case):
    case.send(packets.write(packets.REG_CTL, [packets.CTL_SCRUB]))


# ----------------------------------------------------------------------------
# Loads that stage no frame
# ----------------------------------------------------------------------------
def registers_alone(case, target):
    case.send([packets.SYNC_WORD] + scrub_range(*target) + packets.command(packets.CMD_DESYNC))


def crc_check(case, target):
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + scrub_range(*target))
    case.crc_check()
    case.finish()


def cipher_nops(case, target):
    case.resync()
    case.send(scrub_range(*target))
    case.cipher(packets.nop(2))
    case.finish()


# The parser returns to unsynced at the FDRI word, so the load needs no DESYNC.
def refused_frame(case, target):
    case.resync()
    case.send(scrub_range(*target) + packets.far(MISSING_FRAME)
              + packets.write(packets.REG_FDRI, packets.split_words(case.frame())[:1]))


# the walk's restart before each load, and the load
CHANGES = (
    (first_range, registers_alone),
    (None, crc_check),
    (cipher_on, cipher_nops),
    (cipher_off, refused_frame),
)


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------
def change_range(case, phase, target, setup, load):
    # scrubber stopped, upset placed in the range to come
    case.resync()
    case.idle(SCRUB_STOP)
    address = case.random.choice(device.frames_in_order(*target))
    word = case.random.randrange(47)
    case.upset(phase, address, word, case.static_bit(device.block_type(address), word))
    case.mark(phase)

    # walk restarted, then the range load with its first frame in hand
    if setup is not None:
        setup(case)
    case.finish()
    case.idle(LOAD_LEAD)
    load(case, target)
    case.wait(gen_cases.SCRUB_WAIT)
    case.check_events()


def case_scrub_range():
    case = gen_cases.Case("scrub_range", 132, PARAMS)
    case.key(case.random.randbytes(32))
    case.start(0)
    case.send(gen_cases.mask_stream(range(device.CLASSES)) + packets.command(packets.CMD_LFRM))

    stream = []
    for first, last in RANGES:
        assert len(device.frames_in_order(first, last)) == 4
        stream += gen_cases.frames_stream(case, first, 4)
    case.send(stream + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.quiet()

    for phase, (setup, load) in enumerate(CHANGES, 1):
        change_range(case, phase, RANGES[phase], setup, load)

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    events = {engine.EV_CORRECTED: 4, engine.EV_STREAM: 1}
    return case, events, 5 * 4 + 4


if __name__ == "__main__":
    gen_cases.write_single(case_scrub_range, "tests/regress/scrub_range_case.py",
                           "Write the case with scrub range loads that end while the scrubber has a frame in hand.")
