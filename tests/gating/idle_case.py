#!/usr/bin/env python3
# ============================================================================
# idle_case.py
# Writes the idle case of the shut gate check
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import gen_cases  # noqa: E402

IDLE_CYCLES = 2000

# readback latency, gap share, dynamic flips and throttle, as in the other cases
PARAMS = (32, 0, 0, 0)


def case_idle():
    case = gen_cases.Case("idle", 1, PARAMS)
    case.idle(IDLE_CYCLES)
    return case, {}, 0


if __name__ == "__main__":
    gen_cases.write_single(case_idle, "tests/gating/idle_case.py",
                           "Write the idle case: no input after reset.")
