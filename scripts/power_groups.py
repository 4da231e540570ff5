#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Clock network, unit and register class of each cell
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_models import ModelError, attribute, block, groups, read_text  # noqa: E402

CLOCK_PORTS = ("cfg_clk", "scan_clk")

# Yosys names a register after the cell it inferred, and an E in that name
# is an enable. The kit's flops have none, so each of these loads through a
# hold multiplexer that feeds its own output back.
ENABLE_FLOP = re.compile(r"\$_(?:DFF|SDFF|SDFFC|DFFSR|ALDFF)E_")

# The flow's clock stage names the buffers of the root's register groups and
# of the staging and mask macros.
BRANCH_BUFFER = re.compile(r"^clkbuf_(?:group|sram)_\d+$")

UNIT = re.compile(r"^(u_keystream\.engine\[\d+\]\.cipher|u_[A-Za-z0-9_]+)\.")
TOP = "top level"
SHARED = "several units"
SPARE_PREFIX = "spare_"
SPARES = "spare cells"
FEEDBACK_DEPTH = 8

REGISTER_CLASSES = ("every cycle", "under a condition", "behind a gate")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
class LibraryCell:
    def __init__(self, name, kind, directions, clocks):
        self.name = name
        self.kind = kind
        self.directions = directions
        self.clocks = clocks

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def library_cell(name, body):
    directions = {}
    clocks = set()
    for kind in ("pin", "bus"):
        for pin, pin_body in groups(body, kind):
            direction = attribute(pin_body, "direction")
            if direction == "internal" or (kind == "pin" and "[" in pin):
                continue
            if direction not in ("input", "output"):
                raise NetlistError(f"{name}: pin {pin} has direction {direction}")
            directions.setdefault(pin, direction)
            if attribute(pin_body, "clock") == "true":
                clocks.add(pin)
    if attribute(body, "clock_gating_integrated_cell"):
        kind = "gate"
    elif groups(body, "ff"):
        kind = "register"
    elif groups(body, "latch"):
        raise NetlistError(f"{name}: latch that is not a clock gate")
    elif clocks:
        kind = "macro"
    else:
        kind = "logic"
    return LibraryCell(name, kind, directions, clocks)


def read_liberty(paths, used):
    """The Liberty view of each cell name in used that the files hold."""
    cells = {}
    for path in paths:
        try:
            text = read_text(str(path))
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in used and name not in cells:
                try:
                    cells[name] = library_cell(name, block(text, match.start()))
                except (ModelError, ValueError) as error:
                    raise NetlistError(f"{path}: cell {name}: {error}")
    return cells


# ============================================================================
# Netlist
# ============================================================================
class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.aliases = []


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise NetlistError(f"{self.path}: expected {value or 'a token'}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found {value!r}")
        self.index += 1
        return int(value)

    def select(self):
        if self.peek() != ("mark", "["):
            return None
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ("mark", ":"):
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def bits(self, netlist):
        """Net bits of one expression, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{" and kind == "mark":
            self.take("{")
            found = []
            while True:
                found += self.bits(netlist)
                if self.take() == "}":
                    return found
        if kind == "number":
            self.index += 1
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected {value!r} in a connection")
        self.index += 1
        chosen = self.select()
        if chosen is None and value in netlist.widths:
            chosen = netlist.widths[value]
        if chosen is None:
            return [value]
        high, low = chosen
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    """The one flat module of a structural netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    parser = Parser(text, path)
    netlist = Netlist()
    modules = 0
    while parser.peek()[0] != "end":
        word = parser.take()
        if word == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}: more than one module")
            parser.skip_to(";")
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            width = parser.select()
            names = [parser.take()]
            while parser.take() == ",":
                names.append(parser.take())
            for name in names:
                if width is not None:
                    netlist.widths[name] = width
                if word == "inout":
                    raise NetlistError(f"{path}: inout port {name}")
                if word in ("input", "output"):
                    high, low = width if width else (None, None)
                    bits = [name] if width is None else \
                        [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (netlist.inputs if word == "input" else netlist.outputs).update(bits)
        elif word == "assign":
            left = parser.bits(netlist)
            parser.take("=")
            right = parser.bits(netlist)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
        else:
            cell = word
            if parser.peek() == ("mark", "#"):
                parser.take("#")
                parser.take("(")
                depth = 1
                while depth:
                    mark = parser.take()
                    depth += {"(": 1, ")": -1}.get(mark, 0)
            name = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek() != ("mark", ")"):
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = [] if parser.peek() == ("mark", ")") else parser.bits(netlist)
                parser.take(")")
                if parser.peek() == ("mark", ","):
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            if name in netlist.instances:
                raise NetlistError(f"{path}: instance {name} twice")
            netlist.instances[name] = Instance(name, cell, pins)
    if not modules:
        raise NetlistError(f"{path}: no module")
    return netlist


# ============================================================================
# Groups
# ============================================================================
def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else TOP


class Design:
    """Kind, group, unit and register class of every cell of a netlist."""

    def __init__(self, netlist, library, clock_ports=CLOCK_PORTS):
        self.netlist = netlist
        self.library = library
        self.kind = {}
        self.group = {}
        self.unit = {}
        self.register_class = {}
        self.feedback = {}
        self.parent = {}
        self.clock_ports = clock_ports
        self.connect()
        self.trace_clock(clock_ports)
        self.place_registers()
        self.place_logic()

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------
    def connect(self):
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in self.netlist.aliases:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.input_nets = {}
        self.output_nets = {}
        for name, instance in self.netlist.instances.items():
            cell = self.library.get(instance.cell)
            if cell is None:
                if any(bits for bits in instance.pins.values()):
                    raise NetlistError(f"no Liberty for {instance.cell} of {name}, which has connections")
                continue
            self.kind[name] = cell.kind
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: {instance.cell} has no pin {pin}")
                for net in bits:
                    if net is None:
                        continue
                    target = self.drivers if direction == "output" else self.loads
                    target[root(net)].append((name, pin))
        for port in self.netlist.inputs:
            self.input_nets[root(port)] = port
        for port in self.netlist.outputs:
            self.output_nets[root(port)] = port
        for net, drivers in self.drivers.items():
            if len(drivers) > 1 or (drivers and net in self.input_nets):
                raise NetlistError(f"net {net} has more than one driver")
        self.root = root

    def output_nets_of(self, name):
        instance = self.netlist.instances[name]
        cell = self.library[instance.cell]
        return [self.root(net) for pin in cell.outputs() for net in instance.pins.get(pin, []) if net]

    def input_nets_of(self, name, skip=()):
        instance = self.netlist.instances[name]
        cell = self.library[instance.cell]
        return [self.root(net) for pin in cell.inputs() if pin not in skip
                for net in instance.pins.get(pin, []) if net]

    # ------------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------------
    def trace_clock(self, clock_ports):
        """Every cell that the clock ports reach before a clock pin.

        The shared tree ends at the branch cells, which are the clock gates
        and the buffers of register groups and macros. The unit subtrees are
        the cells below them.
        """
        self.clock_cells = []
        self.sinks = {}
        gated = {None: False}
        branch = {None: False}
        below_branch = {None: False}
        queue = deque()
        for port in clock_ports:
            net = self.root(port)
            if net not in self.input_nets:
                raise NetlistError(f"no input port {port}")
            queue.append((net, None))
        seen = set()
        while queue:
            net, driver = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                cell = self.library[self.netlist.instances[name].cell]
                if cell.kind in ("register", "macro"):
                    if pin not in cell.clocks:
                        raise NetlistError(f"clock net {net} reaches {name}/{pin}, which is no clock pin")
                    self.sinks.setdefault(name, driver)
                    continue
                if cell.kind == "gate" and pin not in cell.clocks:
                    raise NetlistError(f"clock net {net} reaches the enable {name}/{pin}")
                if name in self.parent:
                    continue
                self.parent[name] = driver
                gated[name] = gated[driver] or cell.kind == "gate"
                branch[name] = cell.kind == "gate" or bool(BRANCH_BUFFER.match(name))
                below_branch[name] = below_branch[driver] or branch[driver]
                self.clock_cells.append(name)
                for output in self.output_nets_of(name):
                    queue.append((output, name))
        self.gated = gated
        for name in self.clock_cells:
            self.group[name] = "unit subtree" if below_branch[name] else "shared tree"

        # A cell serves the units of the registers and macros below it. A
        # dummy load that the tree builder added serves those of its driver.
        served = defaultdict(set)
        for sink, driver in self.sinks.items():
            while driver is not None:
                served[driver].add(unit_of(sink))
                driver = self.parent[driver]
        for name in self.clock_cells:
            units = served[name]
            driver = self.parent[name]
            while not units and driver is not None:
                units = served[driver]
                driver = self.parent[driver]
            self.unit[name] = next(iter(units)) if len(units) == 1 else SHARED

    # ------------------------------------------------------------------------
    # Registers and macros
    # ------------------------------------------------------------------------
    def place_registers(self):
        for name, kind in self.kind.items():
            # Spare cells have their inputs and clock tied off until an ECO
            # uses them, so they form a group of their own.
            if name.startswith(SPARE_PREFIX):
                if name in self.parent or name in self.sinks:
                    raise NetlistError(f"spare cell {name} is on the clock network")
                self.group[name] = "spare"
                self.unit[name] = SPARES
                continue
            if kind not in ("register", "macro"):
                continue
            if name not in self.sinks:
                raise NetlistError(f"{name} has no clock from {' or '.join(self.clock_ports)}")
            self.group[name] = kind
            self.unit[name] = unit_of(name)
            if kind == "macro":
                continue
            if self.gated[self.sinks[name]]:
                self.register_class[name] = "behind a gate"
            elif ENABLE_FLOP.search(name):
                self.register_class[name] = "under a condition"
            else:
                self.register_class[name] = "every cycle"
            self.feedback[name] = self.feeds_back(name)

    def feeds_back(self, name):
        """Whether a register's own output reaches its data pins within a few cells."""
        cell = self.library[self.netlist.instances[name].cell]
        own = set(self.output_nets_of(name))
        pending = [(net, 0) for net in self.input_nets_of(name, skip=cell.clocks)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net in own:
                return True
            if net in seen or depth >= FEEDBACK_DEPTH:
                continue
            seen.add(net)
            for driver, _ in self.drivers.get(net, []):
                if self.kind[driver] == "logic" and driver not in self.parent:
                    pending += [(upper, depth + 1) for upper in self.input_nets_of(driver)]
        return False

    # ------------------------------------------------------------------------
    # Logic
    # ------------------------------------------------------------------------
    def place_logic(self):
        """A logic cell goes to the one unit that reads it, else the one that drives it."""
        logic = [name for name, kind in self.kind.items()
                 if kind == "logic" and name not in self.parent and name not in self.group]
        is_logic = set(logic)
        units = sorted(set(self.unit.values()) | {SHARED})
        bit = {unit: 1 << index for index, unit in enumerate(units)}

        readers = {name: [] for name in logic}
        waiting = {name: 0 for name in logic}
        for name in logic:
            for net in self.output_nets_of(name):
                for load, _ in self.loads[net]:
                    if load in is_logic:
                        readers[name].append(load)
                        waiting[load] += 1
        order = []
        ready = deque(name for name in logic if waiting[name] == 0)
        while ready:
            name = ready.popleft()
            order.append(name)
            for load in readers[name]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(logic):
            raise NetlistError(f"{len(logic) - len(order)} logic cells in loops")

        fan_in = {}
        for name in order:
            mask = 0
            for net in self.input_nets_of(name):
                for driver, _ in self.drivers.get(net, []):
                    mask |= fan_in[driver] if driver in is_logic else bit[self.unit[driver]]
            fan_in[name] = mask

        fan_out = {}
        for name in reversed(order):
            mask = 0
            for net in self.output_nets_of(name):
                for load, _ in self.loads[net]:
                    mask |= fan_out[load] if load in is_logic else bit[self.unit[load]]
            fan_out[name] = mask

        single = {value: unit for unit, value in bit.items() if unit != SHARED}
        for name in logic:
            self.group[name] = "logic"
            self.unit[name] = single.get(fan_out[name]) or single.get(fan_in[name]) or SHARED


# ============================================================================
# Register classes
# ============================================================================
def register_counts(design):
    """{unit: {class: count}}, and the registers of each class with feedback."""
    counts = defaultdict(lambda: dict.fromkeys(REGISTER_CLASSES, 0))
    feedback = dict.fromkeys(REGISTER_CLASSES, 0)
    for name, register_class in design.register_class.items():
        counts[design.unit[name]][register_class] += 1
        feedback[register_class] += design.feedback[name]
    return dict(counts), feedback


def load_design(netlist_path, liberty_paths, clock_ports=CLOCK_PORTS):
    netlist = read_netlist(netlist_path)
    used = {instance.cell for instance in netlist.instances.values()}
    library = read_liberty(liberty_paths, used)
    return Design(netlist, library, clock_ports)


def main():
    parser = argparse.ArgumentParser(description="Count each unit's registers by clock class")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    try:
        design = load_design(args.netlist, args.liberty)
    except NetlistError as error:
        print(f"power_groups: FAIL {error}")
        return 1

    counts, feedback = register_counts(design)
    print(f"Registers of {args.netlist} by clock class")
    header = f"{'Unit':<30}" + "".join(f"{name:>19}" for name in REGISTER_CLASSES)
    print(header)
    print("-" * len(header))
    for unit in sorted(counts):
        print(f"{unit:<30}" + "".join(f"{counts[unit][name]:>19,}" for name in REGISTER_CLASSES))
    totals = {name: sum(row[name] for row in counts.values()) for name in REGISTER_CLASSES}
    print(f"{'All':<30}" + "".join(f"{totals[name]:>19,}" for name in REGISTER_CLASSES))
    print(f"{'Own output in the data cone':<30}" + "".join(f"{feedback[name]:>19,}" for name in REGISTER_CLASSES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
