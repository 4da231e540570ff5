#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Tables of the power runs by case, group, unit and register
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_groups import REGISTER_CLASSES, SHARED, TOP, NetlistError, load_design  # noqa: E402

MIN_ANNOTATED = 0.95
SUM_TOLERANCE_MW = 0.001

ROWS = [("workload_signoff", "Workload, sign-off's activity", "workload", False),
        ("workload", "Workload, own bench run", "workload", True),
        ("scrub", "Scrubbing only", "scrub", True),
        ("idle", "Idle, units gated", "idle", True),
        ("leakage_SS", "Leakage at SS", None, True),
        ("leakage_TT", "Leakage at TT", None, True),
        ("leakage_FF", "Leakage at FF", None, True)]

LINE = re.compile(r"^POWER (?:(\S+) (cell|macro) (\d+)( [-\d.e]+){4}|PINS \d+ UNANNOTATED \d+|NETS \d+ FOUND \d+"
                  r"|MACRO \S+ \d+|GATES \d+ \d+|RUNNING \S+|CELLS \d+ CLOCKED \d+)$")

CASES = (("workload", "Workload"), ("scrub", "Scrubbing"), ("idle", "Idle"))

GROUPS = (("shared tree", "Clock, shared tree"),
          ("unit subtree", "Clock, unit subtrees"),
          ("sram clock", "Clock, SRAM clock pins"),
          ("flop clock", "Clock, flop clock pins"),
          ("register", "Registers"),
          ("logic", "Combinational logic"),
          ("spare", "Spare cells"),
          ("macro", "Macros"))
CLOCK_GROUPS = ("shared tree", "unit subtree", "sram clock", "flop clock")

UNIT_COLUMNS = (("tree", "Tree"), ("pins", "Clock pins"), ("register", "Registers"),
                ("logic", "Logic"), ("macro", "Macros"))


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


def read_cells(path):
    """{instance: (cell, power, clock pin share)} of one power run, in mW."""
    cells = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) != 4:
                raise ValueError
            name, cell, total, clock = words[0], words[1], float(words[2]), float(words[3])
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line {line!r}")
        if name in cells:
            raise TableError(f"{path}:{number}: {name} twice")
        if clock < -1e-9 or clock > total + 1e-9:
            raise TableError(f"{path}:{number}: clock pin share {clock} outside the power {total} of {name}")
        cells[name] = (cell, total, clock)
    if not cells:
        raise TableError(f"{path}: no cell")
    return cells


def breakdown(design, cells):
    """Power by group, by unit and by register class, in mW."""
    missing = sorted(set(design.group) - set(cells))
    extra = sorted(set(cells) - set(design.group))
    if missing or extra:
        names = (missing + extra)[:3]
        raise TableError(f"{len(missing)} netlist cells without power and {len(extra)} power figures "
                         f"without a netlist cell, such as {' '.join(names)}")
    by_group = {name: 0.0 for name, _ in GROUPS}
    by_unit = defaultdict(lambda: {name: 0.0 for name, _ in UNIT_COLUMNS})
    by_class = defaultdict(lambda: {name: [0, 0.0] for name in REGISTER_CLASSES})
    for name, (cell, total, clock) in cells.items():
        if design.netlist.instances[name].cell != cell:
            raise TableError(f"{name} is {design.netlist.instances[name].cell} in the netlist, {cell} in the power run")
        group = design.group[name]
        unit = by_unit[design.unit[name]]
        if group in ("register", "macro"):
            by_group["flop clock" if group == "register" else "sram clock"] += clock
            by_group[group] += total - clock
            unit["pins"] += clock
            unit[group] += total - clock
        else:
            by_group[group] += total
            unit["tree" if group in CLOCK_GROUPS else "logic"] += total
        if group == "register":
            entry = by_class[design.unit[name]][design.register_class[name]]
            entry[0] += 1
            entry[1] += clock
    return by_group, dict(by_unit), dict(by_class)


def unit_order(unit):
    return (unit in (TOP, SHARED), unit == SHARED, unit)


def group_table(results):
    lines = ["", "Power by group, in mW, without the macro estimate"]
    header = f"{'Group':<30}" + "".join(f"{label:>11}" for _, label in CASES)
    lines += [header, "-" * len(header)]
    for key, label in GROUPS:
        lines.append(f"{label:<30}" + "".join(f"{results[name][1][key]:11.2f}" for name, _ in CASES))
        if key == CLOCK_GROUPS[-1]:
            lines.append(f"{'Clock network':<30}"
                         + "".join(f"{sum(results[name][1][group] for group in CLOCK_GROUPS):11.2f}"
                                   for name, _ in CASES))
    lines.append(f"{'All groups':<30}" + "".join(f"{sum(results[name][1].values()):11.3f}" for name, _ in CASES))
    lines.append(f"{'Case total':<30}" + "".join(f"{results[name][0]:11.3f}" for name, _ in CASES))

    worst = 0.0
    for name, _ in CASES:
        difference = sum(results[name][1].values()) - results[name][0]
        worst = max(worst, abs(difference))
        if abs(difference) > SUM_TOLERANCE_MW:
            raise TableError(f"{name}: groups add up to {difference:+.6f} mW off the case total")
    lines.append(f"Groups differ from the case totals by at most {worst:.6f} mW.")
    several = [results[name][2].get(SHARED, {}).get("tree", 0.0) for name, _ in CASES]
    lines.append("Clock tree cells that serve several units take "
                 + ", ".join(f"{value:.2f}" for value in several) + " mW of the tree in these cases.")
    return lines


def unit_tables(results):
    lines = ["", "Power by unit, in mW, with the clock network that serves it (tree and clock pins)"]
    header = f"{'':<30}" + "".join(f"{label:>20}" for _, label in CASES)
    columns = f"{'Unit':<30}" + f"{'Clock':>10}{'Total':>10}" * len(CASES)
    lines += [header, columns, "-" * len(columns)]
    empty = {key: 0.0 for key, _ in UNIT_COLUMNS}
    for unit in sorted(set().union(*(results[name][2] for name, _ in CASES)), key=unit_order):
        line = f"{unit:<30}"
        for name, _ in CASES:
            row = results[name][2].get(unit, empty)
            line += f"{row['tree'] + row['pins']:10.3f}{sum(row.values()):10.3f}"
        lines.append(line)

    by_unit = results["idle"][2]
    lines += ["", "Power by unit idle, in mW"]
    header = f"{'Unit':<30}" + "".join(f"{title:>11}" for _, title in UNIT_COLUMNS) + f"{'Total':>11}"
    lines += [header, "-" * len(header)]
    for unit in sorted(by_unit, key=unit_order):
        row = by_unit[unit]
        lines.append(f"{unit:<30}" + "".join(f"{row[key]:11.3f}" for key, _ in UNIT_COLUMNS)
                     + f"{sum(row.values()):11.3f}")
    return lines


def class_table(design, by_class):
    titles = ("Every", "Condition", "Gated")
    lines = ["", "Registers by clock class, and their clock pins' power idle"]
    header = f"{'':<30}{'Registers':>33}{'Clock pins idle, mW':>33}"
    columns = f"{'Unit':<30}" + "".join(f"{title:>11}" for title in titles) * 2
    lines += [header, columns, "-" * len(columns)]
    totals = {key: [0, 0.0] for key in REGISTER_CLASSES}
    for unit in sorted(by_class, key=unit_order):
        row = by_class[unit]
        for key in REGISTER_CLASSES:
            totals[key][0] += row[key][0]
            totals[key][1] += row[key][1]
        lines.append(f"{unit:<30}" + "".join(f"{row[key][0]:11,}" for key in REGISTER_CLASSES)
                     + "".join(f"{row[key][1]:11.3f}" for key in REGISTER_CLASSES))
    lines.append(f"{'All':<30}" + "".join(f"{totals[key][0]:11,}" for key in REGISTER_CLASSES)
                 + "".join(f"{totals[key][1]:11.3f}" for key in REGISTER_CLASSES))
    feedback = {key: 0 for key in REGISTER_CLASSES}
    for register, register_class in design.register_class.items():
        feedback[register_class] += design.feedback[register]
    lines.append(f"{'Own output in the data cone':<30}" + "".join(f"{feedback[key]:11,}" for key in REGISTER_CLASSES))
    return lines


def breakdown_tables(design, reports):
    """Lines of the breakdown tables, each case's groups checked against its total."""
    results = {}
    for name, _ in CASES:
        figures = read_report(reports / f"{name}.txt")
        total = figures["cell"]["total"] + figures["macro"]["total"]
        results[name] = (total, *breakdown(design, read_cells(reports / f"{name}.cells")))
    return group_table(results) + unit_tables(results) + class_table(design, results["idle"][3])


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
    parser.add_argument("--netlist", help="netlist of the power runs, for the breakdown")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files of the power runs")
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
        details = []
        if args.netlist:
            details = breakdown_tables(load_design(args.netlist, args.liberty), args.reports)
    except (TableError, NetlistError) as error:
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
    for line in details:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
