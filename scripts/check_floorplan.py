#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets on a placed DEF
# ============================================================================

import argparse
import re
import sys

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.005
CHANNEL_MIN_UM = 10.0
EDGE_TOLERANCE_UM = 1.0
TOP_SIGNAL_LAYER = "M7"
LEGAL_ORIENTATIONS = {"N", "FN", "S", "FS"}
STAGING_PATTERN = re.compile(r"^u_staging[./]u_sram_[ab]\d[./]u_macro$")
ROW_MACRO_PATTERN = re.compile(r"^u_row_writer_(\d)[./]")
WEST_PATTERN = re.compile(r"^(pkt_|key_|sts_|scan_|cfg_clk$|rst_n$)")
ROW_PIN_PATTERN = re.compile(r"^row(\d)_")
TREE_CELL_PATTERN = re.compile(r"^(BUF|CKINV|INV|HB)")
SPARE_PATTERN = re.compile(r"^spare_(g\d+)_")
SPARE_MIX = {
    "NAND2x1_ASAP7_75t_L": 1, "NAND2x2_ASAP7_75t_L": 1, "NOR2x1_ASAP7_75t_L": 1, "NOR2x2_ASAP7_75t_L": 1,
    "INVx1_ASAP7_75t_L": 2, "INVx2_ASAP7_75t_L": 1, "AOI21x1_ASAP7_75t_L": 1, "OAI21x1_ASAP7_75t_L": 1,
    "BUFx2_ASAP7_75t_L": 1, "AO22x1_ASAP7_75t_L": 1, "SDFHx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 1,
}
SPARE_REACH_UM = 16.0
PHYSICAL_ONLY_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, passed, target):
        print(f"{'ok  ' if passed else 'MISS'} {name:<36} {value:<24} {target}")
        if not passed:
            self.misses += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            if "=" in line:
                key, value = line.rstrip("\n").split("=", 1)
                settings[key] = value
    return settings


def read_lefs(paths):
    """Macro sizes and classes, and site sizes, in microns."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return macros, sites


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            components.append((name.replace("\\", ""), master, place.group(1),
                               int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)))
        else:
            components.append((name.replace("\\", ""), master, "UNPLACED", 0.0, 0.0, "N"))

    pins = []
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET(.*?);", section(text, "PINS"), re.S):
        name, rest = match.groups()
        if re.search(r"USE (POWER|GROUND)", rest):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        layer = re.search(r"LAYER (\S+)", rest)
        pins.append((name.replace("\\", ""), layer.group(1) if layer else None,
                     int(place.group(2)) / scale if place else None,
                     int(place.group(3)) / scale if place else None))

    rows = [(match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
             int(match.group(4)), int(match.group(5)) / scale)
            for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) \d+ ;",
                                     text, re.M)]

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT(.*?);", section(text, "BLOCKAGES"), re.S):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1))
        blockages.append(tuple(int(value) / scale for value in box.groups()))
    return die, components, pins, rows, blockages


def read_nets(path):
    """Pins of each net, as (instance, pin) pairs, from a DEF's NETS section."""
    with open(path) as handle:
        text = handle.read()
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[match.group(1)] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
    return nets


def gated_groups(components, nets):
    """Each clock gate and root group buffer, with the tree cells and
    registers that its output clocks."""
    by_name = {c[0]: c for c in components}
    driven = {}
    for pins in nets.values():
        for instance, pin in pins:
            if pin in ("GCLK", "Y") and instance in by_name:
                driven[(instance, pin)] = pins
    groups = []
    for component in components:
        name, master = component[0], component[1]
        if master.startswith("ICG"):
            pin = "GCLK"
        elif name.startswith("clkbuf_group_"):
            pin = "Y"
        else:
            continue
        members = [component]
        pending = [(name, pin)]
        while pending:
            for instance, sink_pin in driven.get(pending.pop(), []):
                if instance == "PIN" or instance not in by_name or sink_pin in ("GCLK", "Y"):
                    continue
                sink = by_name[instance]
                members.append(sink)
                if TREE_CELL_PATTERN.match(sink[1]):
                    pending.append((instance, "Y"))
        groups.append((name, members))
    return groups


def spare_groups(components, lef_macros):
    """Spare cells by group, with each group's box centre in microns."""
    groups = {}
    for component in components:
        match = SPARE_PATTERN.match(component[0])
        if match:
            groups.setdefault(match.group(1), []).append(component)
    centres = {}
    for group, members in groups.items():
        boxes = [macro_box(member, lef_macros) for member in members if member[1] in lef_macros]
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0)
    return groups, centres


def farthest_from_spares(components, lef_macros, centres, macro_boxes):
    """The placed logic cell farthest from its nearest spare group, by
    Manhattan distance between centres, as (distance, name, x, y), and the
    count of cells left over a macro, which global placement leaves until
    legalization moves them."""
    points = sorted(centres.values())
    worst = (0.0, None, 0.0, 0.0)
    over_macro = 0
    for name, master, status, x, y, orientation in components:
        if status not in ("PLACED", "FIXED") or SPARE_PATTERN.match(name) or PHYSICAL_ONLY_PATTERN.match(master) \
                or master not in lef_macros or lef_macros[master][2] == "BLOCK":
            continue
        width, height, _ = lef_macros[master]
        centre_x, centre_y = x + width / 2.0, y + height / 2.0
        if any(box[0] < centre_x < box[2] and box[1] < centre_y < box[3] for box in macro_boxes):
            over_macro += 1
            continue
        nearest = min(abs(centre_x - px) + abs(centre_y - py) for px, py in points)
        if nearest > worst[0]:
            worst = (nearest, name, centre_x, centre_y)
    return worst, over_macro


def macro_box(component, lef_macros):
    name, master, status, x, y, orientation = component
    width, height, _ = lef_macros[master]
    if orientation in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (before scan, tree and repair)")
    parser.add_argument("--settings", required=True, help="KEY=VALUE flow settings of the run")
    parser.add_argument("--tree", action="store_true", help="the DEF holds the clock tree: check the gated groups too")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lef_paths = (settings["SC_LEF"] + " " + settings["ADDITIONAL_LEFS"]).split()
        lef_macros, sites = read_lefs(lef_paths)
        masters = netlist_masters(args.netlist)
        die, components, pins, rows, blockages = read_def(args.def_file)
        core = [float(value) for value in settings["CORE_AREA"].split()]
        halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"MISS input: {error}")
        return 1

    report = Report()

    # ------------------------------------------------------------------------
    # Outline and starting utilization
    # ------------------------------------------------------------------------
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    report.figure("outline aspect (width/height)", f"{aspect:.4f}",
                  abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET, f"{ASPECT_TARGET}")

    known = [master for master in masters if master in lef_macros]
    cell_area = sum(lef_macros[m][0] * lef_macros[m][1] for m in known if lef_macros[m][2] != "BLOCK")
    macro_area = sum(lef_macros[m][0] * lef_macros[m][1] for m in known if lef_macros[m][2] == "BLOCK")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"     synthesized cells {len(known)}, cell area {cell_area:.1f} um2, "
          f"macro area {macro_area:.1f} um2, core {core_area:.1f} um2")
    report.figure("starting utilization (%)", f"{utilization:.2f}",
                  len(known) > 0 and abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  f"{UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    macros = [c for c in components if lef_macros.get(c[1], (0, 0, ""))[2] == "BLOCK"]
    report.figure("macros placed and fixed", f"{sum(c[2] == 'FIXED' for c in macros)} of {len(macros)}",
                  len(macros) > 0 and all(c[2] == "FIXED" for c in macros), "all")
    illegal = [f"{c[0]}:{c[5]}" for c in macros if c[5] not in LEGAL_ORIENTATIONS]
    report.figure("macro orientations", ", ".join(sorted({c[5] for c in macros})) or "none",
                  not illegal and len(macros) > 0, "N FN S FS only")

    # Pins of both macro types are on the left edge (N, FS) or, mirrored in
    # x, on the right edge (FN, S).
    boxes = {c[0]: macro_box(c, lef_macros) for c in macros}
    staging = [c for c in macros if STAGING_PATTERN.match(c[0])]
    narrowest = None
    for component in staging:
        box = boxes[component[0]]
        facing_west = component[5] in {"N", "FS"}
        edge = box[0] if facing_west else box[2]
        distance = edge - core[0] if facing_west else core[2] - edge
        for other, other_box in boxes.items():
            if other == component[0] or min(box[3], other_box[3]) <= max(box[1], other_box[1]):
                continue
            if facing_west and other_box[2] <= edge:
                distance = min(distance, edge - other_box[2])
            if not facing_west and other_box[0] >= edge:
                distance = min(distance, other_box[0] - edge)
        narrowest = distance if narrowest is None else min(narrowest, distance)
    report.figure("staging macros found", f"{len(staging)}", len(staging) == 6, "6")
    report.figure("narrowest staging pin channel (um)",
                  "none" if narrowest is None else f"{narrowest:.2f}",
                  narrowest is not None and narrowest >= CHANNEL_MIN_UM, f">= {CHANNEL_MIN_UM}")

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------
    site_height = {name: size[1] for name, size in sites.items()}
    site_width = {name: size[0] for name, size in sites.items()}
    rows_in_halo = 0
    for site, x, y, count, step in rows:
        row_box = (x, y, x + count * (step or site_width.get(site, 0)), y + site_height.get(site, 0))
        for box in boxes.values():
            keep_out = (box[0] - halo[0] + 0.001, box[1] - halo[1] + 0.001,
                        box[2] + halo[0] - 0.001, box[3] + halo[1] - 0.001)
            if overlaps(row_box, keep_out):
                rows_in_halo += 1
    report.figure("rows inside macro halos", f"{rows_in_halo}", rows_in_halo == 0 and len(rows) > 0,
                  f"0 (halo {halo[0]} x {halo[1]} um)")

    uncovered = 0
    for component in staging:
        box = boxes[component[0]]
        facing_west = component[5] in {"N", "FS"}
        channel = (box[0] - CHANNEL_MIN_UM, box[1], box[0], box[3]) if facing_west else \
            (box[2], box[1], box[2] + CHANNEL_MIN_UM, box[3])
        if not any(overlaps(channel, blockage) for blockage in blockages):
            uncovered += 1
    report.figure("placement blockages", f"{len(blockages)}", len(blockages) > 0, "> 0")
    report.figure("staging channels without blockage", f"{uncovered}", uncovered == 0 and staging, "0")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    def side(x, y):
        if x is None:
            return "unplaced"
        if abs(x - die[0]) <= EDGE_TOLERANCE_UM:
            return "west"
        if abs(x - die[2]) <= EDGE_TOLERANCE_UM:
            return "east"
        if abs(y - die[3]) <= EDGE_TOLERANCE_UM:
            return "north"
        if abs(y - die[1]) <= EDGE_TOLERANCE_UM:
            return "south"
        return "inside"

    misplaced = []
    row_x = {}
    for name, layer, x, y in pins:
        where = side(x, y)
        row = ROW_PIN_PATTERN.match(name)
        if row:
            expected = "north" if int(row.group(1)) < 4 else "south"
            row_x.setdefault(int(row.group(1)), []).append(x or 0.0)
        elif WEST_PATTERN.match(name):
            expected = "west"
        else:
            expected = "a named interface"
        if where != expected:
            misplaced.append(f"{name} ({where}, wants {expected})")
    east = sum(side(x, y) == "east" for _, _, x, y in pins)
    report.figure("pins on the east edge", f"{east}", east == 0, "0")
    report.figure("pins off their edge", f"{len(misplaced)}", not misplaced and pins, "0")
    for line in misplaced[:10]:
        print(f"     {line}")

    row_macro_x = {}
    for name, box in boxes.items():
        match = ROW_MACRO_PATTERN.match(name)
        if match:
            row_macro_x[int(match.group(1))] = (box[0] + box[2]) / 2.0
    off_column = []
    for row, xs in row_x.items():
        center = sum(xs) / len(xs)
        same_edge = [r for r in row_macro_x if (r < 4) == (row < 4)]
        nearest = min(same_edge, key=lambda r: abs(row_macro_x[r] - center)) if same_edge else None
        if nearest != row:
            off_column.append(f"row{row} pins centred at {center:.1f} um")
    report.figure("row pin groups over their macro", f"{len(row_x) - len(off_column)} of {len(row_x)}",
                  len(row_x) == 8 and not off_column, "8 of 8")
    for line in off_column:
        print(f"     {line}")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.figure("top signal routing layer", top or "unset", top == TOP_SIGNAL_LAYER, TOP_SIGNAL_LAYER)
    layer_number = lambda layer: int(layer[1:]) if layer and re.match(r"M\d+$", layer) else 99
    high_pins = [name for name, layer, _, _ in pins if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)]
    report.figure("signal pins above the top layer", f"{len(high_pins)}", not high_pins, "0")

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------
    flops = [c for c in components if re.match(r"(DFF|SDF|DHL|DLL)", c[1])]
    plain = [c for c in flops if not c[1].startswith("SDFH")]
    report.figure("scan flops (SDFH)", f"{len(flops) - len(plain)} of {len(flops)}",
                  len(flops) > 0 and not plain, "all flops")
    for component in plain[:10]:
        print(f"     {component[0]} ({component[1]})")

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------
    # Every group holds the whole mix and is fixed, and no logic cell lies
    # farther from a group's centre than an ECO's wire allows.
    groups, centres = spare_groups(components, lef_macros)
    spares = [member for members in groups.values() for member in members]
    spare_area = sum(lef_macros[c[1]][0] * lef_macros[c[1]][1] for c in spares if c[1] in lef_macros)
    print(f"     spare groups {len(groups)}, cells {len(spares)}, area {spare_area:.1f} um2")
    short = []
    for group, members in sorted(groups.items()):
        mix = {}
        for member in members:
            mix[member[1]] = mix.get(member[1], 0) + 1
        if mix != SPARE_MIX:
            missing = {m: n - mix.get(m, 0) for m, n in SPARE_MIX.items() if mix.get(m, 0) != n}
            extra = {m: n for m, n in mix.items() if m not in SPARE_MIX}
            short.append(f"spare_{group}: {missing or ''} {extra or ''}".rstrip())
    report.figure("spare groups with the planned mix", f"{len(groups) - len(short)} of {len(groups)}",
                  len(groups) > 0 and not short, f"all, {sum(SPARE_MIX.values())} cells each")
    for line in short[:10]:
        print(f"     {line}")
    loose = [c for c in spares if c[2] != "FIXED"]
    report.figure("spare cells fixed", f"{len(spares) - len(loose)} of {len(spares)}",
                  len(spares) > 0 and not loose, "all")
    for component in loose[:10]:
        print(f"     {component[0]} ({component[2]})")
    if centres:
        (distance, name, x, y), over_macro = farthest_from_spares(components, lef_macros, centres,
                                                                  list(boxes.values()))
        report.figure("logic farthest from spares (um)", f"{distance:.2f}",
                      name is not None and distance <= SPARE_REACH_UM, f"<= {SPARE_REACH_UM}")
        if name:
            print(f"     {name} at ({x:.2f}, {y:.2f}), {over_macro} cells over a macro left out")
    else:
        report.figure("logic farthest from spares (um)", "no groups", False, f"<= {SPARE_REACH_UM}")

    # ------------------------------------------------------------------------
    # Gated groups beside macros
    # ------------------------------------------------------------------------
    # A group's gate, tree and registers stay on one side of every macro,
    # since a clock wire across one was routed round it (run 11 at the mask
    # macro, run 13 at the row macros).
    if args.tree:
        try:
            groups = gated_groups(components, read_nets(args.def_file))
        except (OSError, AttributeError) as error:
            print(f"MISS tree input: {error}")
            return 1
        straddling = []
        for name, members in groups:
            xs = [member[3] for member in members]
            ys = [member[4] for member in members]
            for macro, box in boxes.items():
                across_x = min(xs) < box[0] and max(xs) > box[2] and min(ys) < box[3] and max(ys) > box[1]
                across_y = min(ys) < box[1] and max(ys) > box[3] and min(xs) < box[2] and max(xs) > box[0]
                if across_x or across_y:
                    straddling.append(f"{name} ({len(members)} cells, x {min(xs):.1f} to {max(xs):.1f}) across {macro}")
        report.figure("clock groups found", f"{len(groups)}", len(groups) > 0, "> 0")
        report.figure("clock groups across a macro", f"{len(straddling)}", not straddling, "0")
        for line in straddling[:10]:
            print(f"     {line}")

    print(f"check_floorplan: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
