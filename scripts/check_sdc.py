#!/usr/bin/env python3
# ============================================================================
# check_sdc.py
# Plain SDC commands only in a hand-off constraints file
# ============================================================================

import argparse
import re
import sys
from collections import Counter

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "current_design", "current_instance", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "list",
}
VARIABLE = re.compile(r"[A-Za-z0-9_:{(]")


class Unparsed(Exception):
    pass


class Script:
    """Splits Tcl text into commands as the interpreter would, keeping the
    name and line of each command, nested ones too, and each variable use."""

    def __init__(self, text):
        self.text = text
        self.position = 0
        self.commands = []
        self.variables = []

    def line(self, position=None):
        return self.text.count("\n", 0, self.position if position is None else position) + 1

    def peek(self, offset=0):
        index = self.position + offset
        return self.text[index] if index < len(self.text) else ""

    def parse(self, nested=False):
        while True:
            self.skip_space(newlines=True)
            if not self.peek():
                if nested:
                    raise Unparsed(f"line {self.line()}: bracket without its close")
                return
            if nested and self.peek() == "]":
                self.position += 1
                return
            if self.peek() == "#":
                self.skip_comment()
                continue
            self.command(nested)

    def skip_space(self, newlines):
        while self.peek():
            if self.peek() in " \t" or (newlines and self.peek() in "\n;"):
                self.position += 1
            elif self.peek() == "\\" and self.peek(1) == "\n":
                self.position += 2
            else:
                return

    def skip_comment(self):
        while self.peek() and self.peek() != "\n":
            self.position += 2 if self.peek() == "\\" else 1

    def command(self, nested):
        start = self.position
        words = []
        while self.peek() and self.peek() not in "\n;" and not (nested and self.peek() == "]"):
            words.append(self.word(nested))
            self.skip_space(newlines=False)
        if words:
            self.commands.append({"line": self.line(start), "name": words[0], "nested": nested,
                                  "text": self.text[start:self.position].strip().split("\n")[0]})

    def word(self, nested):
        if self.text.startswith("{*}", self.position) and self.peek(3) not in " \t\n;":
            self.position += 3
            return "{*}" + self.word(nested)
        if self.peek() == "{":
            return self.braced()
        if self.peek() == '"':
            self.position += 1
            text = self.substituted('"', nested)
            self.position += 1
            return text
        return self.substituted(None, nested)

    def braced(self):
        start = self.line()
        depth = 0
        begin = self.position
        while self.peek():
            character = self.peek()
            if character == "\\":
                self.position += 2
                continue
            self.position += 1
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    if self.peek() and self.peek() not in " \t\n;]":
                        raise Unparsed(f"line {self.line()}: characters after a close brace")
                    return self.text[begin + 1:self.position - 1]
        raise Unparsed(f"line {start}: brace without its close")

    def substituted(self, quote, nested):
        start = self.line()
        parts = []
        while True:
            character = self.peek()
            if not character:
                if quote:
                    raise Unparsed(f"line {start}: quote without its close")
                break
            if quote and character == quote:
                break
            if not quote and (character in " \t\n;" or (nested and character == "]")):
                break
            if character == "\\":
                parts.append(self.text[self.position:self.position + 2])
                self.position += 2
            elif character == "$" and VARIABLE.match(self.peek(1)):
                match = re.match(r"\$(\{[^}]*\}|[A-Za-z0-9_:]+)", self.text[self.position:])
                name = match.group(1) if match else self.peek(1)
                self.variables.append({"line": self.line(), "name": name})
                parts.append("$" + name)
                self.position += len(match.group(0)) if match else 2
            elif character == "[":
                self.position += 1
                self.parse(nested=True)
                parts.append("[...]")
            else:
                parts.append(character)
                self.position += 1
        return "".join(parts)


def misses_of(script):
    misses = []
    for command in script.commands:
        name = command["name"]
        if name == "source":
            misses.append((command["line"], f"sources a file: {command['text']}"))
        elif name == "set":
            misses.append((command["line"], f"sets a Tcl variable: {command['text']}"))
        elif name not in (OBJECT_COMMANDS if command["nested"] else SDC_COMMANDS):
            misses.append((command["line"], f"calls {name}, which is no SDC command: {command['text']}"))
    for variable in script.variables:
        misses.append((variable["line"], f"reads the Tcl variable {variable['name']}"))
    return [f"line {line}: {text}" for line, text in sorted(misses, key=lambda miss: miss[0])]


def main():
    parser = argparse.ArgumentParser(description="Check that a hand-off SDC holds plain SDC commands only")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.sdc:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"check_sdc: FAIL cannot read {path}: {error.strerror}")
            failed = True
            continue
        script = Script(text)
        try:
            script.parse()
        except Unparsed as error:
            print(f"check_sdc: FAIL {path}: {error}")
            failed = True
            continue

        misses = misses_of(script)
        top = Counter(command["name"] for command in script.commands if not command["nested"])
        if not top["create_clock"]:
            misses.append("no create_clock")
        print(f"check_sdc: {path}, {sum(top.values())} commands, "
              f"{top['set_input_delay']} input and {top['set_output_delay']} output delays")
        for miss in misses[:20]:
            print(f"check_sdc: MISS {miss}")
        if len(misses) > 20:
            print(f"check_sdc: ... {len(misses) - 20} more")
        failed = failed or bool(misses)
    print(f"check_sdc: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
