#!/usr/bin/env python3
# ============================================================================
# lone_word_case.py
# Writes the bench case of release 1.3.1's lone word change
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import device  # noqa: E402
from model import engine  # noqa: E402
from model import gen_cases  # noqa: E402
from model import packets  # noqa: E402

# readback latency, gap share, dynamic flips and throttle
PARAMS = (20, 10, 1, 0)

# A scrub readback and its write-back end within this many cycles of the
# sync word, so an upset marked later cannot meet the frame in hand.
SCRUB_STOP = 400


def lone_word(case, address):
    case.send(packets.far(address) + packets.write(packets.REG_FDRI, [case.random.getrandbits(32)]))
    case.finish()


def upset(case, phase, address):
    word = case.random.randrange(47)
    case.upset(phase, address, word, case.static_bit(3, word))
    case.mark(phase)


def case_lone_word():
    case = gen_cases.Case("lone_word", 131, PARAMS)
    case.start(0)
    case.send(gen_cases.mask_stream([3]) + packets.command(packets.CMD_LFRM))

    # every class 3 frame of the device, two in column 32 of each row
    first = device.make_far(3, 0, 32, 0)
    last = device.make_far(3, 7, 32, 1)
    case.send(gen_cases.frames_stream(case, first, 16, long_form=True))
    case.crc_check()
    case.finish()
    case.quiet()
    upset(case, 1, device.make_far(3, 3, 32, 1))

    # lone first word, then scrubbing with sts_busy low
    continued = device.make_far(3, 5, 32, 1)
    frame = case.frame()
    words = packets.split_words(frame)
    case.resync()
    case.send(packets.command(packets.CMD_RCRC)
              + packets.write(packets.REG_SCRUB0, [first]) + packets.write(packets.REG_SCRUB1, [last])
              + packets.write(packets.REG_CTL, [packets.CTL_SCRUB]))
    case.crc_check()
    case.send(packets.far(continued) + packets.write(packets.REG_FDRI, words[:1]))
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    # the frame goes on after a resync and is released by LFRM
    case.resync()
    case.idle(SCRUB_STOP)
    upset(case, 2, device.make_far(3, 6, 32, 0))
    case.send(packets.write(packets.REG_FDRI, words[1:]) + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    # a FAR write after a lone word is a stream error
    case.resync()
    case.idle(SCRUB_STOP)
    upset(case, 3, device.make_far(3, 1, 32, 1))
    lone_word(case, device.make_far(3, 2, 32, 0))
    case.wait(gen_cases.SCRUB_WAIT)
    case.resync()
    case.send(packets.far(device.make_far(3, 4, 32, 0)))
    case.wait(gen_cases.SCRUB_WAIT)

    # FAR kept the dropped frame's address, and LFRM is a stream error too
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.fdri([case.frame()]) + packets.command(packets.CMD_LFRM))
    lone_word(case, device.make_far(3, 2, 32, 0))
    case.wait(gen_cases.SCRUB_WAIT)
    case.resync()
    case.send(packets.command(packets.CMD_LFRM))
    case.wait(gen_cases.SCRUB_WAIT)

    # A complete frame in an open clear block stops the scrubber until LFRM
    # releases the block.
    case.resync()
    case.idle(SCRUB_STOP)
    case.send(packets.command(packets.CMD_RCRC))
    upset(case, 4, device.make_far(3, 0, 32, 1))
    case.send(gen_cases.frames_stream(case, device.make_far(3, 7, 32, 0), 1))
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)
    case.check_events()
    case.resync()
    case.send(packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    # so does a frame with words in staging, until LFRM discards it
    case.resync()
    case.idle(SCRUB_STOP)
    upset(case, 5, device.make_far(3, 4, 32, 1))
    case.send(packets.far(device.make_far(3, 2, 32, 1))
              + packets.write(packets.REG_FDRI, packets.split_words(case.frame())[:10]))
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)
    case.check_events()
    case.resync()
    case.send(packets.command(packets.CMD_LFRM))
    case.wait(gen_cases.SCRUB_WAIT)

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    events = {engine.EV_CORRECTED: 5, engine.EV_STREAM: 3}
    return case, events, 16 + 1 + 1 + 1 + 5


if __name__ == "__main__":
    gen_cases.write_single(case_lone_word, "tests/regress/lone_word_case.py",
                           "Write the case with DESYNCs in mid-load and scrubbing after them.")
