#!/usr/bin/env python3
# ============================================================================
# view_table.py
# Port timing of each interface in the Liberty views, against its budget
# ============================================================================

import argparse
import re
import sys
from bisect import bisect_left

PERIOD_PS = 1000.0
LOAD_FF = 4.0
INSERTION_LIMIT_PS = 350.0

# Interface, direction, pin pattern and budget (ps) of the functional mode.
# The scan ports keep the side-band budgets that the functional SDC gives them.
INTERFACES = [("packet", "in", r"pkt_(valid|data\[\d+\])", 350),
              ("packet", "out", r"pkt_ready", 400),
              ("key", "in", r"key_(valid|index\[\d+\]|data\[\d+\])", 500),
              ("key", "out", r"key_ready", 400),
              ("status", "out", r"sts_\w+(\[\d+\])?", 400)]
INTERFACES += [(f"row{row}", "in", rf"row{row}_rb_(valid|data\[\d+\])", 550) for row in range(8)]
INTERFACES += [(f"row{row}", "out", rf"row{row}_(wr_\w+|addr|rb_req|rb_addr)(\[\d+\])?", 550) for row in range(8)]
INTERFACES += [("scan", "in", r"scan_in\[\d+\]", 500),
               ("scan", "out", r"scan_out\[\d+\]", 400)]

TIME_SCALE = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAP_SCALE = {"ff": 1.0, "pf": 1000.0}


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        word = match.group(0)
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    stream = list(tokens(text, path))
    index = 0

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def statement(parent):
        nonlocal index
        word, line = stream[index]
        if index + 1 >= len(stream):
            raise ViewError(f"{path}:{line}: file ends after {word!r}")
        mark = stream[index + 1][0]
        if mark == ":":
            if index + 2 >= len(stream):
                raise ViewError(f"{path}:{line}: no value for {word}")
            parent.attributes[word] = unquote(stream[index + 2][0])
            index += 3
            # The timing model writer leaves out some semicolons.
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            return
        if mark != "(":
            raise ViewError(f"{path}:{line}: unparsed statement at {word!r}")
        index += 2
        arguments = []
        while stream[index][0] != ")":
            if stream[index][0] != ",":
                arguments.append(unquote(stream[index][0]))
            index += 1
        index += 1
        if index < len(stream) and stream[index][0] == "{":
            index += 1
            group = Group(word, arguments)
            while stream[index][0] != "}":
                statement(group)
                if index >= len(stream):
                    raise ViewError(f"{path}:{line}: group {word} is not closed")
            index += 1
            parent.children.append(group)
        else:
            parent.complex.setdefault(word, []).append(arguments)
            if index < len(stream) and stream[index][0] == ";":
                index += 1

    root = Group("file", [])
    try:
        while index < len(stream):
            statement(root)
    except IndexError:
        raise ViewError(f"{path}: file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected 1")
    return libraries[0]


def numbers(text, path, what):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"{path}: unparsed numbers in {what}: {text!r}")


def table_value(table, templates, load, path, what):
    if "values" not in table.complex:
        raise ViewError(f"{path}: {what} has no values")
    values = numbers(" ".join(table.complex["values"][0]), path, what)
    if table.name() == "scalar":
        if len(values) != 1:
            raise ViewError(f"{path}: scalar {what} has {len(values)} values")
        return values[0]
    if "index_1" in table.complex:
        index = numbers(" ".join(table.complex["index_1"][0]), path, what)
    elif table.name() in templates and "index_1" in templates[table.name()].complex:
        index = numbers(" ".join(templates[table.name()].complex["index_1"][0]), path, what)
    else:
        raise ViewError(f"{path}: {what} has no index")
    variable = templates.get(table.name())
    if variable is None or variable.attributes.get("variable_1") != "total_output_net_capacitance":
        raise ViewError(f"{path}: {what} is not a table over output load")
    if len(values) != len(index) or "index_2" in table.complex:
        raise ViewError(f"{path}: {what} has {len(values)} values for {len(index)} index points")
    place = min(max(bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[place - 1], index[place]
    y0, y1 = values[place - 1], values[place]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# View figures
# ----------------------------------------------------------------------------
def read_view(path, load_ff):
    library = parse(path)
    time_scale = TIME_SCALE.get(library.attributes.get("time_unit", "").strip('"'))
    if time_scale is None:
        raise ViewError(f"{path}: unknown time unit {library.attributes.get('time_unit')}")
    cap_unit = library.complex.get("capacitive_load_unit")
    if not cap_unit or cap_unit[0][1].lower() not in CAP_SCALE:
        raise ViewError(f"{path}: unknown capacitive load unit")
    load = load_ff / (float(cap_unit[0][0]) * CAP_SCALE[cap_unit[0][1].lower()])
    templates = {group.name(): group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected 1")

    pins = {}
    for group in cells[0].children:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.name()] = pin

    arcs = {}
    insertion = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.children:
                    if table.kind == "cell_rise":
                        insertion[kind] = table_value(table, templates, load, path, f"{name} {kind}") * time_scale
                continue
            if timing.attributes.get("related_pin") != "cfg_clk":
                continue
            wanted = {"setup_rising": ("rise_constraint", "fall_constraint"),
                      "hold_rising": ("rise_constraint", "fall_constraint"),
                      "rising_edge": ("cell_rise", "cell_fall")}.get(kind)
            if wanted is None:
                raise ViewError(f"{path}: pin {name} has a timing type {kind} that the table does not read")
            values = [table_value(table, templates, load, path, f"{name} {kind} {table.kind}") * time_scale
                      for table in timing.children if table.kind in wanted]
            if not values:
                raise ViewError(f"{path}: pin {name} {kind} has no table")
            arcs.setdefault(name, {}).setdefault(kind, []).extend(values)
    return library.attributes, arcs, insertion


def table(path, load_ff, period):
    attributes, arcs, insertion = read_view(path, load_ff)
    misses = 0
    if "max_clock_tree_path" in insertion and "min_clock_tree_path" in insertion:
        reference = (insertion["min_clock_tree_path"] + insertion["max_clock_tree_path"]) / 2
        reference_text = "midpoint of the view's clock tree paths"
    else:
        reference = 0.0
        reference_text = "clock pin, since the view carries no clock tree path"

    print(f"{path}: {attributes.get('nom_voltage', '?')} V, {attributes.get('nom_temperature', '?')} C, "
          f"load {load_ff:g} fF, period {period:g} ps")
    print(f"budgets from {reference:.1f} ps ({reference_text})")
    header = (f"{'Interface':<10} {'Dir':<4} {'Pins':>4} {'Budget':>6} {'Setup/CtoQ':>10} {'Hold/min':>9} "
              f"{'Late':>7} {'Early':>7}  Result")
    print(header)
    print("-" * len(header))

    placed = set()
    for interface, direction, pattern, budget in INTERFACES:
        regex = re.compile(pattern + "$")
        members = [name for name in arcs if regex.match(name)]
        placed.update(members)
        if not members:
            raise ViewError(f"{path}: no timing arc for the {interface} {direction} pins")
        if direction == "in":
            kinds = ("setup_rising", "hold_rising")
        else:
            kinds = ("rising_edge", "rising_edge")
        for name in members:
            for kind in kinds:
                if kind not in arcs[name]:
                    raise ViewError(f"{path}: pin {name} has no {kind} arc")
        if direction == "in":
            worst = max(max(arcs[name]["setup_rising"]) for name in members)
            early = max(max(arcs[name]["hold_rising"]) for name in members)
            late_margin = period - budget - reference - worst
            early_margin = reference - early
        else:
            worst = max(max(arcs[name]["rising_edge"]) for name in members)
            early = min(min(arcs[name]["rising_edge"]) for name in members)
            late_margin = period + reference - budget - worst
            early_margin = early - reference
        result = "met" if late_margin >= 0 and early_margin >= 0 else "MISS"
        misses += result == "MISS"
        print(f"{interface:<10} {direction:<4} {len(members):>4} {budget:>6} {worst:>10.1f} {early:>9.1f} "
              f"{late_margin:>7.1f} {early_margin:>7.1f}  {result}")

    if insertion:
        low = insertion.get("min_clock_tree_path", float("nan"))
        high = insertion.get("max_clock_tree_path", float("nan"))
        result = "met" if high <= INSERTION_LIMIT_PS else "MISS"
        misses += result == "MISS"
        print(f"{'clock':<10} {'in':<4} {1:>4} {INSERTION_LIMIT_PS:>6.0f} {high:>10.1f} {low:>9.1f} "
              f"{INSERTION_LIMIT_PS - high:>7.1f} {'':>7}  {result} (insertion at cfg_clk)")
    else:
        print("clock      in      1    350          -         -        -          (the view carries no insertion)")
    others = sorted(set(arcs) - placed)
    if others:
        print(f"not in a budget: {' '.join(others)}")
    print()
    return misses


def main():
    parser = argparse.ArgumentParser(description="Port timing of each interface in the Liberty views")
    parser.add_argument("views", nargs="+", help="Liberty timing views of squall_cfg")
    parser.add_argument("--load-ff", type=float, default=LOAD_FF, help="output load of the budgets")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS)
    args = parser.parse_args()

    misses = 0
    for path in args.views:
        try:
            misses += table(path, args.load_ff, args.period_ps)
        except ViewError as error:
            print(f"view_table: FAIL {error}")
            return 2
    print(f"view_table: {'PASS' if not misses else 'FAIL'}, {misses} rows missed in {len(args.views)} views")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
