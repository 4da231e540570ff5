#!/usr/bin/env python3
# ============================================================================
# make_twins.py
# Writes the release 1.1.1 twins of the gated units
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT_DIR = ROOT / "tests" / "gating" / "twin"
GENERATOR = "tests/gating/make_twins.py"
COMMIT = "5d1468e"
SUFFIX = "_twin"

# Every file of the twins' hierarchy, so that no twin reads a module or
# package of the release under test.
SOURCES = [
    "rtl/cfg_pkg.sv",
    "rtl/cfg_clock_gate.sv",
    "rtl/cfg_sram_sp_256x64.sv",
    "rtl/cfg_sram_1r1w_128x64.sv",
    "rtl/cfg_aes_engine.sv",
    "rtl/cfg_keystream.sv",
    "rtl/cfg_pkt_proc.sv",
    "rtl/cfg_decomp.sv",
    "rtl/cfg_encoder.sv",
    "rtl/cfg_staging.sv",
    "rtl/cfg_row_writer.sv",
    "rtl/cfg_mask_store.sv",
    "rtl/cfg_scrubber.sv",
    "sim/fakeram_256x64.sv",
    "sim/fakeregfile_128x64.sv",
]

UNITS = {
    "cfg_pkt_proc":   ["u_pkt_proc"],
    "cfg_keystream":  ["u_keystream"],
    "cfg_decomp":     ["u_decomp"],
    "cfg_encoder":    ["u_encoder"],
    "cfg_staging":    ["u_staging"],
    "cfg_mask_store": ["u_mask_store"],
    "cfg_scrubber":   ["u_scrubber"],
    "cfg_row_writer": [f"u_row_writer_{row}" for row in range(8)],
}

PARAMETERS = {"cfg_row_writer": "#(.ROW (ROW)) "}

# Later changes of a unit's function that its twin must follow, as the
# release 1.1.1 text and its replacement. Commit d8f98e4 restarts the
# scrubber's walk where it advances when the scrub range has changed, and
# commit 3d1d2e7 lets the encoder pass the prefetch reads that fill a row's
# mask FIFO.
FOLLOWED = {
    "rtl/cfg_mask_store.sv": [
        ("  logic                prefetch;\n",
         "  logic                prefetch;\n"
         "  logic                filling;\n"
         "  logic                prefetch_read;\n"),
        ("  assign prefetch = granted & (words_left != '0) & (credits != '0);\n",
         "  assign prefetch      = granted & (words_left != '0) & (credits != '0);\n"
         "  assign filling       = words_left > 6'(FRAME_WORDS - CREDITS);\n"
         "  assign prefetch_read = prefetch & ~(filling & encoder_request & ~mask_write_valid);\n"),
        ("      if (prefetch) begin\n        prefetch_address <= prefetch_address + 1'b1;\n",
         "      if (prefetch_read) begin\n        prefetch_address <= prefetch_address + 1'b1;\n"),
        ("      credits <= credits - 4'(prefetch) + 4'(credit_in);\n",
         "      credits <= credits - 4'(prefetch_read) + 4'(credit_in);\n"),
        ("  assign encoder_read = encoder_request & ~prefetch & ~mask_write_valid;\n",
         "  assign encoder_read = encoder_request & ~prefetch_read & ~mask_write_valid;\n"),
        ("  assign sram_enable = prefetch | mask_write | encoder_read | scrub_read;\n",
         "  assign sram_enable = prefetch_read | mask_write | encoder_read | scrub_read;\n"),
        ("    if (prefetch) begin\n      sram_address = prefetch_address;\n",
         "    if (prefetch_read) begin\n      sram_address = prefetch_address;\n"),
        ("      prefetch_issued  <= prefetch;\n",
         "      prefetch_issued  <= prefetch_read;\n"),
    ],
    "rtl/cfg_scrubber.sv": [(
        "          state   <= SCRUB_PREPARE;\n"
        "          current <= (current == far_t'(range_last)) ? far_t'(range_first) : next_q;\n",
        "          state <= SCRUB_PREPARE;\n"
        "          if ((range_first != scrub_first) | (range_last != scrub_last)) begin\n"
        "            current     <= far_t'(scrub_first);\n"
        "            range_first <= scrub_first;\n"
        "            range_last  <= scrub_last;\n"
        "          end else begin\n"
        "            current <= (current == far_t'(range_last)) ? far_t'(range_first) : next_q;\n"
        "          end\n",
    )],
}

# A register declared inside a generate block is compared through the array
# that collects it.
ALIASES = {("cfg_row_writer", "entry_q"): "mask_fifo"}

# Release 1.2 keeps each staging block's descriptors behind a gate of their
# own and collects them as [block][frame], which is the twin's {block, frame}.
UNIT_SIDE = {
    ("cfg_staging", "desc_far_q"):  "desc_far[index / BLOCK_FRAMES][index % BLOCK_FRAMES]",
    ("cfg_staging", "desc_slot_q"): "desc_slot[index / BLOCK_FRAMES][index % BLOCK_FRAMES]",
}

# Registers that load at every edge without a load condition and are read
# only under a valid bit, compared only while that bit is 1 in the twin.
# target_exists_q is read only under peek_q, one cycle after a command
# arrives. In the command's first cycle the twin already holds the new
# address's flag, while the unit's gate, which cmd_valid opens, has not yet
# passed the edge that loads it.
QUALIFIED = {
    ("cfg_decomp", "target_exists_q"):   "{twin}.peek_q",
    ("cfg_decomp", "far_exists_q"):      "{twin}.cmd_valid || !{twin}.decomp_idle",
    ("cfg_decomp", "next_far_q"):        "{twin}.far_settled_q",
    ("cfg_scrubber", "mask_q"):          "!{twin}.scrubber_idle",
    ("cfg_scrubber", "masked_q"):        "!{twin}.scrubber_idle",
    ("cfg_scrubber", "issue_index_q"):   "{twin}.issue_q",
    ("cfg_scrubber", "mask_stage_index"): "{twin}.mask_stage_valid",
    ("cfg_scrubber", "data_stage_index"): "{twin}.data_stage_valid",
    ("cfg_scrubber", "sum_stage_index"): "{twin}.sum_stage_valid",
    ("cfg_encoder", "stage1_q"):         "{twin}.stage1_valid_q",
    ("cfg_encoder", "stage1_update_q"):  "{twin}.stage1_valid_q",
    ("cfg_encoder", "stage1_check_q"):   "{twin}.stage1_valid_q",
    ("cfg_encoder", "stage1_mask_q"):    "{twin}.stage1_valid_q",
    ("cfg_encoder", "stage2_q"):         "{twin}.stage2_valid_q",
    ("cfg_encoder", "stage2_update_q"):  "{twin}.stage2_valid_q",
    ("cfg_encoder", "stage2_check_q"):   "{twin}.stage2_valid_q",
    ("cfg_encoder", "stage2_mask_q"):    "{twin}.stage2_valid_q",
}

# The valid signal of each unit output that has one. Every other output is
# compared in every cycle.
OUTPUT_VALID = {
    "cfg_pkt_proc": {
        "iv_index": "iv_write", "iv_data": "iv_write", "block_words": "block_start",
        "hash_word": "hash_word_valid", "hash_finish_words": "hash_finish", "tag_index": "tag_valid",
        "tag_word": "tag_valid", "crc_address": "crc_write", "crc_data": "crc_write", "crc_value": "crc_check",
        "cmd_op": "cmd_valid", "cmd_data": "cmd_valid", "event_code": "event_valid", "event_far": "event_valid",
    },
    "cfg_keystream": {"stream_word": "stream_valid", "hash_key": "hash_key_load", "tag_mask": "tag_mask_valid"},
    "cfg_decomp": {"fw": "fw_valid", "event_code": "event_valid", "event_far": "event_valid"},
    "cfg_encoder": {
        "staged": "staged_valid", "mask_address": "mask_request", "event_code": "event_valid",
        "event_far": "event_valid",
    },
    "cfg_staging": {
        "mask_write_address": "mask_write_valid", "mask_write_data": "mask_write_valid", "bus_row": "bus_valid",
        "bus_first": "bus_valid", "bus_index": "bus_valid", "bus_far": "bus_valid", "bus_data": "bus_valid",
    },
    "cfg_mask_store": {"mask_bus_row": "mask_bus_valid", "mask_bus_data": "mask_bus_valid"},
    "cfg_scrubber": {
        "scrub_read_index": "scrub_read_valid", "scrub_address_mask": "scrub_request", "event_code": "event_valid",
        "event_far": "event_valid",
    },
    "cfg_row_writer": {
        "row_hold_address": "row_hold_valid", "verify_class": "verify_request", "event_code": "event_valid",
        "event_far": "event_valid",
    },
}

KEYWORDS = {"module", "package", "function", "task", "assign", "always_ff", "always_comb", "return", "if", "for",
            "case", "typedef", "localparam", "parameter", "input", "output", "logic", "else", "begin", "end"}

TYPE_WORDS = {"input", "output", "logic", "bit", "int", "integer", "reg", "wire", "signed", "unsigned"}


# ============================================================================
# Source text
# ============================================================================
def git_show(path):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{COMMIT}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"make_twins.py: {path} not readable at commit {COMMIT}: {result.stderr.strip()}")
    return result.stdout


def follow(path, text):
    for before, after in FOLLOWED.get(path, []):
        if text.count(before) != 1:
            raise SystemExit(f"make_twins.py: a change to follow does not match {path} at commit {COMMIT} once")
        text = text.replace(before, after)
    return text


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def defined_names(text):
    return re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M)


def rename(text, names):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: match.group(1) + SUFFIX, text)


def banner(path, text):
    name = Path(path).stem + SUFFIX + ".sv"
    rule = "// " + "=" * 76
    body = re.sub(r"\A// =+\n(// .*\n)+?// =+\n", "", text)
    followed = " with its later changes" if path in FOLLOWED else ""
    return (f"{rule}\n// {name}\n// Release 1.1.1 {Path(path).stem} for the open gate check\n{rule}\n"
            f"// Generated by {GENERATOR} from {path} at commit {COMMIT}{followed}, do not edit.\n"
            + body)


# ============================================================================
# Registers
# ============================================================================
def blocks(text, keyword):
    """Bodies of every 'keyword ... begin ... end' block, nesting counted."""
    bodies = []
    for match in re.finditer(rf"\b{keyword}\b[^;]*?\bbegin\b", text):
        depth = 1
        position = match.end()
        for word in re.finditer(r"\b(begin|end)\b", text[position:]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                bodies.append(text[position:position + word.start()])
                break
    return bodies


def assignment_target(statement):
    depth = 0
    for index, char in enumerate(statement):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth = max(depth - 1, 0)
        elif depth == 0 and statement.startswith("<=", index):
            return statement[:index].rstrip()
    return None


def target_names(left):
    """Base names assigned by the left side of a nonblocking assignment."""
    left = left.rstrip()
    if left.endswith("}"):
        opening = left.rfind("{")
        return [re.match(r"\s*(\w+)", part).group(1) for part in left[opening + 1:-1].split(",")]
    end = len(left)
    while True:
        while end > 0 and left[end - 1].isspace():
            end -= 1
        if end > 0 and left[end - 1] == "]":
            depth = 0
            for index in range(end - 1, -1, -1):
                depth += {"]": 1, "[": -1}.get(left[index], 0)
                if depth == 0:
                    end = index
                    break
            continue
        match = re.search(r"(\w+)$", left[:end])
        before = left[:match.start()].rstrip()
        if before.endswith("."):
            end = len(before) - 1
            continue
        return [match.group(1)]


def registers(text):
    names = []
    for body in blocks(text, "always_ff"):
        for statement in body.split(";"):
            left = assignment_target(statement)
            if left is None:
                continue
            for name in target_names(left):
                if name not in names:
                    names.append(name)
    return names


def unpacked_dimensions(text, name):
    for line in text.splitlines():
        match = re.match(rf"\s*([\w:]+)(\s+\w+)*\s*(\[[^\]]*\]\s*)*\b{name}\b\s*((\[[^\]]*\]\s*)*)[;,]?\s*$", line)
        if match and match.group(1) not in ("assign", "always_ff", "always_comb"):
            return match.group(4).count("[")
    raise SystemExit(f"make_twins.py: no declaration of register {name}")


def input_ports(text, module):
    header = re.search(rf"\bmodule\s+{module}\b.*?\((.*?)\);", text, flags=re.S).group(1)
    ports = []
    for line in header.splitlines():
        match = re.match(r"\s*(input|output)\b.*?(\w+)\s*,?\s*$", line)
        if match:
            ports.append((match.group(1), match.group(2)))
    return ports


# ============================================================================
# Outputs
# ============================================================================
def compare_lines(module, text, names):
    """One function a unit instance, each difference named by its index in names."""
    lines = []
    for instance in UNITS[module]:
        unit = f"bench.dut.{instance}"
        twin = f"{unit}.u_twin"
        lines.append(f"  function automatic void compare_{instance}();")
        for name in registers(text):
            shown = ALIASES.get((module, name), name)
            dimensions = unpacked_dimensions(text, shown)
            condition = QUALIFIED.get((module, name))
            guard = f"(twin_strict || {condition.format(twin=twin)}) && " if condition else ""
            names.append(f"{instance}.{shown}")
            if dimensions == 0:
                lines.append(f"    if ({guard}{unit}.{shown} != {twin}.{shown}) differ({len(names) - 1}, -1);")
            elif dimensions == 1:
                element = UNIT_SIDE.get((module, name), f"{shown}[index]")
                lines.append(f"    for (int index = 0; index < $size({twin}.{shown}); index++) "
                             f"if ({guard}{unit}.{element} != {twin}.{shown}[index]) "
                             f"differ({len(names) - 1}, index);")
            else:
                raise SystemExit(f"make_twins.py: {module}.{shown} has {dimensions} unpacked dimensions")
        for direction, name in input_ports(text, module):
            if direction != "output":
                continue
            valid = OUTPUT_VALID[module].get(name)
            guard = f"(twin_strict || {twin}.{valid}) && " if valid else ""
            names.append(f"{instance}.{name}")
            lines.append(f"    if ({guard}{unit}.{name} != {twin}.{name}) differ({len(names) - 1}, -1);")
        lines += ["  endfunction", ""]
    return lines


def foreign_modules(text):
    """Modules that a twin instantiates and that are neither twins nor kit cells."""
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(", text, flags=re.M | re.S):
        name = match.group(1)
        if name in KEYWORDS or name.endswith(SUFFIX) or "_ASAP7_" in name:
            continue
        found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the release 1.1.1 twins of the gated units.")
    parser.add_argument("--out", type=Path, default=OUT_DIR)
    parser.add_argument("--list", action="store_true", help="print each unit's registers")
    arguments = parser.parse_args()

    texts = {path: follow(path, git_show(path)) for path in SOURCES}
    names = [name for text in texts.values() for name in defined_names(text)]
    arguments.out.mkdir(parents=True, exist_ok=True)

    files = []
    for path, text in texts.items():
        file_name = Path(path).stem + SUFFIX + ".sv"
        twin = rename(text, names)
        foreign = foreign_modules(strip_comments(twin))
        if foreign:
            raise SystemExit(f"make_twins.py: the twin of {path} instantiates {', '.join(foreign)}")
        (arguments.out / file_name).write_text(banner(path, twin))
        files.append(file_name)

    rule = "// " + "=" * 76
    binds = [rule, "// twin_bind.sv", "// Binds each release 1.1.1 twin beside its unit", rule,
             f"// Generated by {GENERATOR} from commit {COMMIT}, do not edit.", ""]
    functions = []
    compared = []
    for module in UNITS:
        text = strip_comments(texts[f"rtl/{module}.sv"])
        connections = [f".{name} ({name if direction == 'input' else ''})"
                       for direction, name in input_ports(text, module)]
        binds.append(f"bind {module} {module}{SUFFIX} {PARAMETERS.get(module, '')}u_twin (")
        binds.append("  " + ",\n  ".join(connections))
        binds.append(");")
        binds.append("")
        functions += compare_lines(module, text, compared)
        if arguments.list:
            print(f"{module:16s} {len(registers(text)):3d} registers: {' '.join(registers(text))}")
    compares = [rule, "// twin_compare.svh", "// Comparison of every gated unit with its twin", rule,
                f"// Generated by {GENERATOR} from commit {COMMIT}, do not edit.", "",
                f"  localparam int TWIN_REGISTERS = {len(compared)};", "",
                "  localparam string TWIN_NAME [TWIN_REGISTERS] = '{"]
    compares += [f"    \"{name}\"," for name in compared]
    compares[-1] = compares[-1].rstrip(",")
    compares += ["  };", ""] + functions
    compares += ["  function automatic void compare_twins();"]
    compares += [f"    compare_{instance}();" for module in UNITS for instance in UNITS[module]]
    compares += ["  endfunction"]
    total = len(compared)
    (arguments.out / "twin_bind.sv").write_text("\n".join(binds))
    (arguments.out / "twin_compare.svh").write_text("\n".join(compares) + "\n")
    (arguments.out / "files.f").write_text(
        "".join(f"tests/gating/twin/{name}\n" for name in files) + "tests/gating/twin/twin_bind.sv\n")
    print(f"make_twins.py: {len(files)} twin sources, {total} registers and outputs compared")


if __name__ == "__main__":
    sys.exit(main())
