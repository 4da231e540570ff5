#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Table of the power runs, with the macro estimates of the limits file
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

MIN_ANNOTATED = 0.95

ROWS = [("workload_signoff", "Workload, sign-off's activity", "workload", False),
        ("workload", "Workload, own bench run", "workload", True),
        ("scrub", "Scrubbing only", "scrub", True),
        ("idle", "Idle, units gated", "idle", True),
        ("leakage_SS", "Leakage at SS", None, True),
        ("leakage_TT", "Leakage at TT", None, True),
        ("leakage_FF", "Leakage at FF", None, True)]

LINE = re.compile(r"^POWER (?:(\S+) (cell|macro) (\d+)( [-\d.e]+){4}|PINS \d+ UNANNOTATED \d+|NETS \d+ FOUND \d+"
                  r"|MACRO \S+ \d+|GATES \d+ \d+|RUNNING \S+)$")


class TableError(Exception):
    pass


def read_report(path):
    figures = {"macros": {}, "running": []}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not LINE.match(line):
            raise TableError(f"{path}: unparsed line {line!r}")
        words = line.split()
        if words[2] in ("cell", "macro"):
            figures[words[2]] = dict(zip(("internal", "switching", "leakage", "total"), map(float, words[4:8])))
        elif words[1] == "PINS":
            figures["pins"] = (int(words[2]), int(words[4]))
        elif words[1] == "MACRO":
            figures["macros"][words[2]] = int(words[3])
        elif words[1] == "GATES":
            figures["gates"] = (int(words[2]), int(words[3]))
        elif words[1] == "RUNNING":
            figures["running"].append(words[2])
    for key in ("cell", "macro", "pins"):
        if key not in figures:
            raise TableError(f"{path}: no {key} figure")
    return figures


def window(runs, name):
    """Cycles of the window that a row's activity covers."""
    def cycle(log, pattern):
        try:
            text = (runs / log).read_text()
        except OSError:
            raise TableError(f"cannot read {runs / log}")
        match = re.search(pattern, text, re.M)
        if not match:
            raise TableError(f"{runs / log} has no {pattern!r}")
        return int(match.group(1))

    if name == "workload":
        return cycle("workload.log", r"^POWER END at cycle (\d+)")
    return (cycle(f"{name}_end.log", r"^POWER STOP mark \d+ at cycle (\d+)")
            - cycle(f"{name}_start.log", r"^POWER STOP mark \d+ at cycle (\d+)"))


def main():
    parser = argparse.ArgumentParser(description="Print the power table")
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--spef", required=True, help="parasitics the runs used, for the heading")
    args = parser.parse_args()
    runs = args.reports.parent / "runs"

    try:
        with open(args.limits, "rb") as source:
            estimates = tomllib.load(source).get("power", {}).get("macro_mw", {})
        if not estimates:
            raise TableError(f"{args.limits} has no [power] macro_mw table")
        rows = []
        for name, label, activity, required in ROWS:
            path = args.reports / f"{name}.txt"
            if not path.exists() and not required:
                continue
            figures = read_report(path)
            missing = set(figures["macros"]) - set(estimates)
            if missing:
                raise TableError(f"no macro estimate for {' '.join(sorted(missing))}")
            estimate = sum(estimates[cell] * count for cell, count in figures["macros"].items())
            pins, unset = figures["pins"]
            if activity:
                share = 1 - unset / pins
                if share < MIN_ANNOTATED:
                    raise TableError(f"{name}: only {100 * share:.1f}% of pins have an activity")
                cells = figures["cell"]["total"]
                macros = figures["macro"]["total"]
                cycles = window(runs, activity) if activity != "workload" or name == "workload" else None
                note = f"{100 * share:.1f}% of pins" + (f", {cycles} cycles" if cycles else "")
            else:
                cells = figures["cell"]["leakage"]
                macros = figures["macro"]["leakage"]
                estimate = 0.0
                note = "no activity"
            if "gates" in figures and activity == "idle":
                note += f", {figures['gates'][0]} of {figures['gates'][1]} unit gates running"
            total = cells + macros + estimate
            rows.append((label, cells, macros, estimate, total, (macros + estimate) / total, note))
    except TableError as error:
        print(f"power_table: FAIL {error}")
        return 1

    print(f"Power at TT on {args.spef}, in mW")
    header = (f"{'Figure':<30} {'Cells':>7} {'Macros':>7} {'Estimate':>8} {'Total':>7} {'SRAM':>6}  Activity")
    print(header)
    print("-" * (len(header) + 30))
    for label, cells, macros, estimate, total, share, note in rows:
        estimate_text = f"{estimate:8.1f}" if estimate else f"{'-':>8}"
        print(f"{label:<30} {cells:7.2f} {macros:7.2f} {estimate_text} {total:7.2f} {100 * share:5.1f}%  {note}")
    print("Macros are the macros' own Liberty figures. Estimate adds "
          + ", ".join(f"{value:g} mW per {cell}" for cell, value in estimates.items())
          + " from the limits file at full activity in every row with activity, as sign-off does.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
