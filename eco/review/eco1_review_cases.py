#!/usr/bin/env python3
# ============================================================================
# eco1_review_cases.py
# Writes the bench cases of the busy flag review
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import device  # noqa: E402
from model import engine  # noqa: E402
from model import gen_cases  # noqa: E402
from model import packets  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent / "cases"
GENERATOR = "eco/review/eco1_review_cases.py"

# readback latency, gap share, dynamic flips and throttle
PARAMS = (20, 10, 1, 0)

# every class 3 frame of the device, two in column 32 of each row
FIRST = device.make_far(3, 0, 32, 0)
LAST = device.make_far(3, 7, 32, 1)
CONTINUED = device.make_far(3, 5, 32, 1)

# A scrub readback and its write-back end within this many cycles of the
# sync word, so an upset marked later cannot meet the frame in hand.
SCRUB_STOP = 400

# idle cycles between the DESYNC and the next sync word
SYNC_GAPS = (0, 1, 2, 3, 4, 6, 10, 40)


def scrub_setup():
    return (packets.command(packets.CMD_RCRC)
            + packets.write(packets.REG_SCRUB0, [FIRST]) + packets.write(packets.REG_SCRUB1, [LAST])
            + packets.write(packets.REG_CTL, [packets.CTL_SCRUB]))


def load_class3(case):
    case.start(0)
    case.send(gen_cases.mask_stream([3]) + packets.command(packets.CMD_LFRM))
    case.send(gen_cases.frames_stream(case, FIRST, 16, long_form=True))
    case.crc_check()
    case.finish()
    case.quiet()


def upset(case, phase, address):
    word = case.random.randrange(47)
    case.upset(phase, address, word, case.static_bit(3, word))
    case.mark(phase)


# ----------------------------------------------------------------------------
# DESYNC after 0 to 3 FDRI words of a frame
# ----------------------------------------------------------------------------
def case_review_desync_points():
    """The scrubber runs after 0 or 1 FDRI words and waits after 2 or 3.

    Each frame starts after an RCRC and goes on after a resync, so that the
    CRC check after its LFRM spans the DESYNC. An upset marked after each
    DESYNC is corrected before the event check only where the scrubber runs.
    """
    case = gen_cases.Case("review_desync_points", 141, PARAMS)
    load_class3(case)
    case.resync()
    case.send(scrub_setup())
    case.crc_check()
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    targets = [device.make_far(3, row, 32, row % 2) for row in (1, 2, 4, 6)]
    for phase, sent in enumerate((0, 1, 2, 3), start=1):
        words = packets.split_words(case.frame())
        case.resync()
        case.idle(SCRUB_STOP)
        case.send(packets.command(packets.CMD_RCRC)
                  + packets.far(CONTINUED) + packets.write(packets.REG_FDRI, words[:sent]))
        case.finish()
        upset(case, phase, targets[phase - 1])
        case.wait(gen_cases.SCRUB_WAIT)
        case.check_events()

        case.resync()
        case.send(packets.write(packets.REG_FDRI, words[sent:]) + packets.command(packets.CMD_LFRM))
        case.crc_check()
        case.finish()
        case.wait(gen_cases.SCRUB_WAIT)

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    return case, {engine.EV_CORRECTED: 4}, 16 + 4 + 4


# ----------------------------------------------------------------------------
# Sync word soon after the DESYNC
# ----------------------------------------------------------------------------
def case_review_sync_after_desync():
    """A lone word, then a sync word 0 to 40 idle cycles after its DESYNC.

    The frame goes on and is released by LFRM. With no idle cycle the sync
    word is the next packet word after the DESYNC. The longer gaps let the
    scrubber take a frame in hand before the load goes on. The last two
    rounds follow the sync word at once with a FAR write and with LFRM.
    """
    case = gen_cases.Case("review_sync_after_desync", 142, PARAMS)
    load_class3(case)
    case.resync()
    case.send(scrub_setup())
    case.crc_check()
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    frames = 0
    for gap in SYNC_GAPS:
        words = packets.split_words(case.frame())
        case.resync()
        case.idle(SCRUB_STOP)
        case.send(packets.command(packets.CMD_RCRC)
                  + packets.far(CONTINUED) + packets.write(packets.REG_FDRI, words[:1]))
        case.finish()
        if gap:
            case.idle(gap)
        case.send([packets.SYNC_WORD] + packets.write(packets.REG_FDRI, words[1:])
                  + packets.command(packets.CMD_LFRM))
        case.crc_check()
        case.finish()
        case.wait(gen_cases.SCRUB_WAIT)
        frames += 1

    for ending in (packets.far(CONTINUED), packets.command(packets.CMD_LFRM)):
        case.resync()
        case.idle(SCRUB_STOP)
        case.send(packets.far(CONTINUED) + packets.write(packets.REG_FDRI, [case.random.getrandbits(32)]))
        case.finish()
        case.send([packets.SYNC_WORD] + ending)
        case.wait(gen_cases.SCRUB_WAIT)

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    return case, {engine.EV_STREAM: 2}, 16 + frames


# ----------------------------------------------------------------------------
# First data word of a class whose mask is still being written
# ----------------------------------------------------------------------------
def case_review_mask_wait():
    """DESYNC after word 0 of a frame that the encoder holds for its mask.

    The mask of class 4 is released by LFRM and a frame of that class
    follows at once with its first 64-bit word only. The encoder keeps the
    word until the mask is written, so staging is empty for some cycles
    while the load's word is still in the encoder. The scrubber must not
    start then, because the frame is incomplete.
    """
    case = gen_cases.Case("review_mask_wait", 146, PARAMS)
    load_class3(case)
    case.resync()
    case.send(scrub_setup())
    case.crc_check()
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    words = packets.split_words(case.frame())
    case.resync()
    case.idle(SCRUB_STOP)
    case.send(gen_cases.mask_stream([4]) + packets.command(packets.CMD_LFRM)
              + packets.far(case.address(4, 6)) + packets.write(packets.REG_FDRI, words[:2]))
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)
    case.resync()
    case.send(packets.write(packets.REG_FDRI, words[2:]) + packets.command(packets.CMD_LFRM))
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    return case, {}, 16 + 1


# ----------------------------------------------------------------------------
# Reset with a lone word held
# ----------------------------------------------------------------------------
def case_review_reset_lone():
    """Resets while a lone word is held, with the scrubber walking.

    The first reset comes after the scrubber has corrected an upset and is
    walking clean frames, the second at once after the DESYNC. After each
    reset a whole frame at the lone word's address must be written as sent,
    which it is only if the reset dropped the lone word.
    """
    case = gen_cases.Case("review_reset_lone", 143, PARAMS)
    load_class3(case)
    for phase in (1, 2):
        case.resync()
        case.send(scrub_setup())
        case.crc_check()
        case.send(packets.far(CONTINUED) + packets.write(packets.REG_FDRI, [case.random.getrandbits(32)]))
        case.finish()
        if phase == 1:
            upset(case, phase, device.make_far(3, 3, 32, 0))
            case.wait(gen_cases.SCRUB_WAIT)
        case.reset()

        case.start(0)
        case.send(gen_cases.mask_stream([3]) + packets.command(packets.CMD_LFRM))
        case.send(gen_cases.frames_stream(case, CONTINUED, 1) + packets.command(packets.CMD_LFRM))
        case.crc_check()
        case.finish()
        case.quiet()
    return case, {engine.EV_CORRECTED: 1}, 16 + 1 + 2


# ----------------------------------------------------------------------------
# CRC, RCRC and events while a lone word is held
# ----------------------------------------------------------------------------
def case_review_crc_lone():
    """A CRC mismatch and an RCRC while a lone word is held.

    The mismatching CRC write raises EV_CRC while the scrubber runs beside
    the lone word. An RCRC after the next resync clears the flag and the
    running CRC, so the CRC check after the frame's LFRM covers only the
    words after it.
    """
    case = gen_cases.Case("review_crc_lone", 147, PARAMS)
    load_class3(case)
    words = packets.split_words(case.frame())
    case.resync()
    case.send(scrub_setup())
    case.crc_check()
    case.send(packets.far(CONTINUED) + packets.write(packets.REG_FDRI, words[:1]))
    case.finish()
    upset(case, 1, device.make_far(3, 7, 32, 0))
    case.wait(gen_cases.SCRUB_WAIT)
    case.check_events()

    case.resync()
    case.crc_check(flip=1)
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)
    case.check_events()

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_FDRI, words[1:])
              + packets.command(packets.CMD_LFRM))
    case.crc_check()
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    return case, {engine.EV_CORRECTED: 1, engine.EV_CRC: 1}, 16 + 1 + 1


# ----------------------------------------------------------------------------
# Another source after the lone word
# ----------------------------------------------------------------------------
def case_review_next_source():
    """A second source starts its own load once sts_busy has fallen.

    The first source leaves a lone word and its DESYNC. The second source
    begins as any load does, with RCRC and a FAR write, which is a stream
    error, so its frame is dropped up to its next sync word. Its second try
    loads the frame.
    """
    case = gen_cases.Case("review_next_source", 144, PARAMS)
    load_class3(case)
    case.resync()
    case.send(scrub_setup())
    case.crc_check()
    case.send(packets.far(CONTINUED) + packets.write(packets.REG_FDRI, [case.random.getrandbits(32)]))
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)

    target = device.make_far(3, 2, 32, 1)
    load = gen_cases.frames_stream(case, target, 1)
    for _ in range(2):
        case.resync()
        case.send(packets.command(packets.CMD_RCRC) + load + packets.command(packets.CMD_LFRM))
        case.crc_check()
        case.finish()
        case.wait(gen_cases.SCRUB_WAIT)

    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    return case, {engine.EV_STREAM: 1}, 16 + 1


# ----------------------------------------------------------------------------
# Lone word of a frame that may not start
# ----------------------------------------------------------------------------
def case_review_lone_illegal():
    """A lone first word of a frame that may not start.

    Column 10 holds no class 1 frame and class 1 has no mask. The frame's
    start is judged at its first FDRI word, so that word raises EV_STREAM
    and is not held, and the event check after the DESYNC expects the
    event. The LFRM after the resync then finds no incomplete frame.
    """
    case = gen_cases.Case("review_lone_illegal", 145, PARAMS)
    load_class3(case)
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.far(device.make_far(1, 2, 10, 0))
              + packets.write(packets.REG_FDRI, [case.random.getrandbits(32)]))
    case.finish()
    case.idle(gen_cases.SCRUB_WAIT_MIN)
    case.check_events()
    case.resync()
    case.send(packets.command(packets.CMD_LFRM))
    case.finish()
    case.resync()
    case.send(packets.command(packets.CMD_RCRC))
    case.finish()
    case.quiet()
    return case, {engine.EV_STREAM: 1}, 16


CASES = [case_review_desync_points, case_review_sync_after_desync, case_review_mask_wait, case_review_reset_lone,
         case_review_crc_lone, case_review_next_source, case_review_lone_illegal]


def main():
    gen_cases.write_set(CASES, GENERATOR, "Write the bench cases of the busy flag review.", CASES_DIR)


if __name__ == "__main__":
    main()
