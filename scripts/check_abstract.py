#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# Pin edges, obstructions and supply pins of the abstract LEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

EDGE_TOLERANCE_UM = 0.5
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
WEST_PATTERN = re.compile(r"^(pkt_|key_|sts_|scan_|cfg_clk$|rst_n$)")
ROW_PATTERN = re.compile(r"^row(\d)_")
CLOCK_AND_RESET = {"cfg_clk", "scan_clk", "rst_n"}


class AbstractError(Exception):
    pass


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")

    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
            pin = None
            layer = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise AbstractError(f"{path}:{number}: RECT without a layer")
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise AbstractError(f"{path}:{number}: unparsed RECT: {line.strip()}")
            if pin:
                pin["shapes"].append((layer, rect))
            elif in_obs:
                obstructions[layer].append(rect)
            else:
                raise AbstractError(f"{path}:{number}: RECT outside a pin and the obstructions")
    if size is None:
        raise AbstractError(f"{path}: no SIZE")
    return size, pins, obstructions


def edge_of(shapes, width, height):
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= EDGE_TOLERANCE_UM:
            edges.add("west")
        elif x1 >= width - EDGE_TOLERANCE_UM:
            edges.add("east")
        elif y0 <= EDGE_TOLERANCE_UM:
            edges.add("south")
        elif y1 >= height - EDGE_TOLERANCE_UM:
            edges.add("north")
        else:
            edges.add("inside")
    return "+".join(sorted(edges)) or "none"


def expected_edge(name):
    row = ROW_PATTERN.match(name)
    if row:
        return "north" if int(row.group(1)) < 4 else "south"
    if WEST_PATTERN.match(name):
        return "west"
    return "unknown"


def group_of(name):
    if name in CLOCK_AND_RESET:
        return "clock and reset"
    row = ROW_PATTERN.match(name)
    if row:
        return f"row{row.group(1)}"
    for prefix in ("pkt", "key", "sts", "scan"):
        if name.startswith(prefix + "_"):
            return prefix
    return "other"


def pitch(values):
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    return steps


def main():
    parser = argparse.ArgumentParser(description="Check the abstract LEF of squall_cfg")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        (width, height), pins, obstructions = read_lef(args.lef)
    except AbstractError as error:
        print(f"check_abstract: FAIL {error}")
        return 1

    misses = []
    print(f"check_abstract: {args.lef}, {width} x {height} um")

    # signal pins by edge
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    by_group = defaultdict(Counter)
    for name, pin in sorted(signals.items()):
        found = edge_of(pin["shapes"], width, height)
        wanted = expected_edge(name)
        by_group[group_of(name)][found] += 1
        if found != wanted:
            misses.append(f"pin {name} on {found}, expected {wanted}")
    print(f"{'Pins':<16} {'Count':>5}  Edge")
    for group in sorted(by_group):
        edges = ", ".join(f"{edge} {count}" for edge, count in sorted(by_group[group].items()))
        print(f"{group:<16} {sum(by_group[group].values()):>5}  {edges}")
    edge_totals = Counter()
    for counts in by_group.values():
        edge_totals.update(counts)
    print("signal pins by edge: " + ", ".join(f"{edge} {edge_totals.get(edge, 0)}"
                                            for edge in ("north", "south", "west", "east")))
    if edge_totals.get("east", 0):
        misses.append(f"{edge_totals['east']} signal pins on the east edge")

    # obstructions
    print("obstruction layers: " + " ".join(sorted(obstructions, key=lambda name: (len(name), name))))
    for layer in OBSTRUCTED_LAYERS:
        rects = obstructions.get(layer, [])
        covered = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in rects)
        if not covered:
            misses.append(f"obstruction on {layer} does not cover the die")
    for layer in SUPPLY_LAYERS:
        if layer in obstructions:
            misses.append(f"obstruction on supply pin layer {layer}")

    # supply pins
    for net, use in SUPPLY_NETS.items():
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            misses.append(f"no {use} pin {net}")
            continue
        for layer in SUPPLY_LAYERS:
            shapes = [rect for found, rect in pin["shapes"] if found == layer]
            if not shapes:
                misses.append(f"{net} has no shape on {layer}")
                continue
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes)
            centres = sorted((x0 + x1) / 2 if vertical else (y0 + y1) / 2 for x0, y0, x1, y1 in shapes)
            widths = sorted({round(x1 - x0 if vertical else y1 - y0, 3) for x0, y0, x1, y1 in shapes})
            steps = pitch(centres)
            print(f"supply pin {net} {layer}: {len(shapes)} {'vertical' if vertical else 'horizontal'} straps, "
                  f"width {'/'.join(map(str, widths))} um, pitch {'/'.join(map(str, steps)) or '-'} um, "
                  f"first at {centres[0]:.3f} um")
            if len(steps) > 1:
                misses.append(f"{net} straps on {layer} are not at one pitch: {steps}")

    for miss in misses[:20]:
        print(f"check_abstract: MISS {miss}")
    if len(misses) > 20:
        print(f"check_abstract: ... {len(misses) - 20} more")
    print(f"check_abstract: {'PASS' if not misses else 'FAIL'}")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
