#!/usr/bin/env python3
# ============================================================================
# desync_case.py
# Writes the gate check case with a DESYNC in mid-frame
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


def case_desync_scrub():
    case = gen_cases.Case("desync_scrub", 114, PARAMS)
    case.start(0)
    case.send(gen_cases.mask_stream([3]) + packets.command(packets.CMD_LFRM))

    # every class 3 frame of the device, two in column 32 of each row
    first = device.make_far(3, 0, 32, 0)
    last = device.make_far(3, 7, 32, 1)
    case.send(gen_cases.frames_stream(case, first, 16, long_form=True))
    case.crc_check()
    case.finish()
    case.quiet()

    word = case.random.randrange(47)
    case.upset(1, device.make_far(3, 3, 32, 1), word, case.static_bit(3, word))
    case.mark(1)

    # A lone first FDRI word leaves the decompressor's half_q at 1, and the
    # scrubber must still start after the DESYNC.
    case.resync()
    case.send(packets.command(packets.CMD_RCRC)
              + packets.write(packets.REG_SCRUB0, [first]) + packets.write(packets.REG_SCRUB1, [last])
              + packets.write(packets.REG_CTL, [packets.CTL_SCRUB]))
    case.crc_check()
    case.send(packets.far(device.make_far(3, 5, 32, 1))
              + packets.write(packets.REG_FDRI, [case.random.getrandbits(32)]))
    case.finish()
    case.wait(gen_cases.SCRUB_WAIT)
    case.mark(2)
    case.wait(gen_cases.SCRUB_WAIT)
    case.mark(3)

    # the LFRM finds the frame incomplete, which clears it
    case.resync()
    case.send(packets.command(packets.CMD_LFRM))
    case.idle(gen_cases.ERROR_SETTLE)
    case.resync()
    case.send(packets.command(packets.CMD_RCRC) + packets.write(packets.REG_CTL, [0]))
    case.finish()
    case.quiet()
    return case, {engine.EV_CORRECTED: 1, engine.EV_STREAM: 1}, 16 + 1


if __name__ == "__main__":
    gen_cases.write_single(case_desync_scrub, "tests/gating/desync_case.py",
                           "Write the case with a DESYNC in mid-frame and scrubbing after it.")
