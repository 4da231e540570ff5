#!/usr/bin/env python3
# ============================================================================
# stage.py
# Runs a flow stage when its inputs' content changed
# ============================================================================

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_name(path):
    """Path as keyed: relative inside the checkout, without following links,
    so that another clone, or a build folder linked elsewhere, finds the same
    key."""
    absolute = pathlib.Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(pathlib.Path(os.getcwd())))
    except ValueError:
        return str(absolute)


def gds_digest(path):
    """GDS digest with the library's and cells' dates zeroed, since the
    writer stamps the time of the run into them."""
    digest = hashlib.sha256()
    data = pathlib.Path(path).read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if record[2] in (0x01, 0x05):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if record[2] == 0x04:
            return digest.hexdigest()
    raise ValueError(f"{path}: no end of library record")


def write_sums(stamp, key, outputs):
    """Checksums of the stage's outputs beside its stamp, so that two builds
    of one commit can be compared stage by stage."""
    lines = [f"{stamp.stem} key {key}"]
    for path in outputs:
        digest = gds_digest(path) if path.endswith(".gds") else file_digest(path)
        lines.append(f"{stamp.stem} {pathlib.Path(path).name} {digest}")
    stamp.with_suffix(".sums").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run a stage unless the content of its inputs is unchanged.")
    parser.add_argument("--stamp", required=True, help="stamp file that holds the key of the last good run")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content the stage reads")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the stage must leave behind")
    parser.add_argument("--settings", default="", help="command-line settings that also change the result")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- command that runs the stage")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    stamp = pathlib.Path(args.stamp)
    name = stamp.stem

    key = hashlib.sha256()
    key.update(args.settings.encode())
    for path in sorted(set(args.inputs), key=stamp_name):
        if not pathlib.Path(path).is_file():
            print(f"{name}: input {path} is missing", file=sys.stderr)
            return 1
        key.update(f"\n{stamp_name(path)} {file_digest(path)}".encode())
    key = key.hexdigest()

    outputs_present = all(pathlib.Path(path).is_file() for path in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == key and outputs_present:
        print(f"{name}: inputs unchanged, keeping the saved database")
        write_sums(stamp, key, args.outputs)
        return 0

    # A failed or interrupted run must never leave a stamp that matches.
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    print(f"{name}: running ({key[:12]})", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode

    missing = [path for path in args.outputs if not pathlib.Path(path).is_file()]
    if missing:
        print(f"{name}: finished without {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(key + "\n")
    write_sums(stamp, key, args.outputs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
