#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Functional Verilog models of the netlist's kit cells, from their Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

CELL_PATTERN = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def block(text, start):
    """The text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ModelError("unbalanced braces")


def groups(text, kind):
    """(argument, body) of each group of one kind directly in text."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        found.append((match.group(1).strip().strip('"'), block(text, match.start())))
    return found


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def expression(function):
    if function in ("0", "1"):
        return "1'b" + function
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_&|^~() ]", text):
        raise ModelError(f"unparsed function {function!r}")
    return text


def cell_model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise ModelError(f"{name}: pin {pin} has direction {direction}")
        pins.append((pin, direction, attribute(pin_body, "function"), attribute(pin_body, "state_function")))
    ports = ", ".join(f"{'output' if d == 'output' else 'input'} wire {p}" for p, d, _, _ in pins)
    lines = [f"module {name} ({ports});"]

    flops = groups(body, "ff")
    latches = groups(body, "latch")
    gate = attribute(body, "clock_gating_integrated_cell")
    if flops:
        states, flop_body = flops[0]
        state, inverse = [s.strip() for s in states.split(",")]
        clock = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge}) {state} <= {expression(next_state)};"]
    elif gate == "latch_posedge_precontrol":
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;"]
    elif latches or gate:
        raise ModelError(f"{name}: no model for its storage")

    for pin, direction, function, state_function in pins:
        if direction != "output":
            continue
        function = function or state_function
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write functional models of the cells a netlist uses")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    used = set(CELL_PATTERN.findall(open(args.netlist).read()))
    if not used:
        print(f"cell_models: no kit cell in {args.netlist}", file=sys.stderr)
        return 1

    models = {}
    try:
        for path in args.liberty:
            text = read_text(path)
            for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in used and name not in models:
                    models[name] = cell_model(name, block(text, match.start()))
    except (ModelError, ValueError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    missing = sorted(used - set(models))
    if missing:
        print(f"cell_models: no Liberty for {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.out, "w") as target:
        target.write("`timescale 1ns/1ps\n\n" + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"cell_models: {len(models)} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
