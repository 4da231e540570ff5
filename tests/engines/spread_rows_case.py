#!/usr/bin/env python3
# ============================================================================
# spread_rows_case.py
# Bench case of cipher blocks whose frames go to every row in turn
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import device  # noqa: E402
from model import gen_cases  # noqa: E402
from model import packets  # noqa: E402

# readback latency, gap share, dynamic flips and throttle; the runs set the
# latency with +latency and +test=latency_bound
PARAMS = (32, 0, 0, 0)

# The bench's frame_interval spans blocks 0 to 3 of one row's verified
# frames, sixteen frames each. Every row verifies two frames of each cipher
# block, so 24 cipher blocks give each row 48 frames.
CIPHER_BLOCKS = 24
BLOCK_FRAMES = 16

# block types of the frames, drawn as in the workload
KINDS = (0, 0, 1, 2, 4)


def case_spread_rows():
    """Cipher blocks of 16 one-frame writes; frame i of block k goes to row (k + i) mod 8."""
    case = gen_cases.Case("workload", 111, PARAMS)
    case.key(case.random.randbytes(32))
    case.start(packets.CTL_DECRYPT)
    case.set_iv(case.random.randbytes(12))
    case.cipher(gen_cases.mask_stream(range(device.CLASSES)))
    for block in range(CIPHER_BLOCKS):
        plaintext = []
        for index in range(BLOCK_FRAMES):
            writer = (block + index) % device.ROWS
            kind = case.random.choice(KINDS)
            plaintext += gen_cases.frames_stream(case, case.address(kind, writer), 1)
        case.cipher(plaintext)
    case.crc_check()
    case.finish()
    case.quiet()
    return case, {}, CIPHER_BLOCKS * BLOCK_FRAMES


if __name__ == "__main__":
    gen_cases.write_single(case_spread_rows, "tests/engines/spread_rows_case.py",
                           "Writes the engines test's case of frames spread over every row.")
