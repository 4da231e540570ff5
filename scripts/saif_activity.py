#!/usr/bin/env python3
# ============================================================================
# saif_activity.py
# One instance's switching activity from SAIF files, as Tcl for a power run
# ============================================================================

import argparse
import re
import sys

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC")
TIME_UNITS = {"1ps": 1e-12, "10ps": 1e-11, "100ps": 1e-10, "1ns": 1e-9}


class SaifError(Exception):
    pass


def read_saif(path, scope):
    """{net path below scope: counts}, and the file's duration and time scale."""
    nets = {}
    stack = []
    duration = None
    timescale = None
    in_net = False
    try:
        source = open(path)
    except OSError as error:
        raise SaifError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                timescale = text.split()[1].rstrip(")")
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = NET_LINE.match(line)
                if not match:
                    raise SaifError(f"{path}:{number}: unparsed net line {text[:60]!r}")
                path_here = "/".join(stack)
                if path_here == scope or path_here.startswith(scope + "/"):
                    below = path_here[len(scope) + 1:]
                    key = (below, match.group(1))
                    nets[key] = tuple(int(value) for value in match.groups()[1:])
            elif text.startswith("(") and not text.startswith(("(SAIF", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER")):
                raise SaifError(f"{path}:{number}: unparsed line {text[:60]!r}")
    if duration is None or timescale is None:
        raise SaifError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise SaifError(f"{path}: nothing under {scope}")
    return nets, duration, timescale


def write_activity(path, nets, duration, timescale):
    """Transitions a second and the share of time at 1, keyed by net or by instance/port."""
    seconds = duration * TIME_UNITS[timescale]
    with open(path, "w") as target:
        target.write("# activity: transitions a second and share of time at 1\n")
        for (instance, net), counts in sorted(nets.items()):
            key = (instance + "/" if instance else "") + net.replace("\\", "")
            density = counts[FIELDS.index("TC")] / seconds
            duty = counts[FIELDS.index("T1")] / duration
            target.write(f"set {{activity({key})}} {{{density:.6g} {duty:.6g}}}\n")


def main():
    parser = argparse.ArgumentParser(description="Write one instance's activity from SAIF files as Tcl")
    parser.add_argument("--scope", required=True, help="instance path, / between levels")
    parser.add_argument("--start", help="SAIF of the same run stopped at the window's start")
    parser.add_argument("saif", help="SAIF of the run stopped at the window's end")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        nets, duration, timescale = read_saif(args.saif, args.scope)
        if args.start:
            before, start, start_scale = read_saif(args.start, args.scope)
            if start_scale != timescale or start >= duration or set(before) != set(nets):
                raise SaifError(f"{args.start} is not an earlier stop of the run in {args.saif}")
            nets = {key: tuple(a - b for a, b in zip(counts, before[key])) for key, counts in nets.items()}
            if any(value < 0 for counts in nets.values() for value in counts):
                raise SaifError(f"{args.start} has more activity than {args.saif}")
            duration -= start
        if timescale not in TIME_UNITS:
            raise SaifError(f"{args.saif}: unknown time scale {timescale}")
    except SaifError as error:
        print(f"saif_activity: {error}", file=sys.stderr)
        return 1

    write_activity(args.out, nets, duration, timescale)
    print(f"saif_activity: {len(nets)} nets over {duration} x {timescale} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
