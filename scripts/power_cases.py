#!/usr/bin/env python3
# ============================================================================
# power_cases.py
# Writes the bench case of an idle engine for the power figures
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import gen_cases  # noqa: E402

SETTLE_CYCLES = 1000
WINDOW_CYCLES = 4000


def main():
    parser = argparse.ArgumentParser(description="Write the idle case for the power figures")
    parser.add_argument("--out", required=True, help="folder of the cases")
    args = parser.parse_args()

    # Marks 1 and 2 bound the window, after the rows' drain wait has ended
    # and the gated units have stopped.
    case = gen_cases.Case("idle", 1, (gen_cases.RESET_CYCLES, 0, 0, 0))
    case.idle(SETTLE_CYCLES)
    case.mark(1)
    case.idle(WINDOW_CYCLES)
    case.mark(2)
    case.quiet()
    gen_cases.write_case(case, Path(args.out) / "idle")
    print(f"power_cases: idle case in {Path(args.out) / 'idle'}, window {WINDOW_CYCLES} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
