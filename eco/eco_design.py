#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design file of an ECO from release 1.3's
# ============================================================================

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Paths stay relative to the project root, as the sign-off copies the
    # build folder with the project.
    rtl = os.path.relpath(args.rtl)
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            raise SystemExit(f"eco_design.py: {path} is not under rtl/")
        patched = os.path.join(rtl, path[len("rtl/"):])
        if not os.path.isfile(patched):
            raise SystemExit(f"eco_design.py: {patched} is missing")
        files.append(patched)
    design["files"] = files

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
