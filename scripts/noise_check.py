#!/usr/bin/env python3
# ===========================================================================
# noise_check.py
# Coupled noise on reset, clock and test nets
# ===========================================================================

import argparse
import csv
import heapq
import math
import os
import re
import sys
import time

RESET_PORTS = ("rst_n", "presetn", "trst_n")
CLOCK_PORTS = ("clk", "pclk", "tck")
TEST_PORTS = ("scan_en", "test_mode")
CLASSES = ("reset", "clock", "test")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$")
TIES = re.compile(r"sg13g2_tie(hi|lo)$")
WORST_LISTED = 20


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Flat structural netlist of the top module: instances with their
    pin connections, ports and the loads of every net."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"missing netlist {path}")
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()
        self.loads = {}
        self.drivers = {}

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise InputError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self):
        token = self.take()
        name = token[1:] if token.startswith("\\") else token
        if not re.match(r"[A-Za-z_\\]", token):
            raise InputError(f"netlist: '{token}' is not a name")
        return name

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        """Net bits of a connection, most significant first; None for a
        constant."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token == ")":
            return []
        if re.match(r"\d", token):
            self.take()
            width = int(token.split("'")[0]) if "'" in token else 1
            return [None] * width
        base = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{base}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{base}[{high}]"]
        return self.bits(base)

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.name()
            if span:
                self.ranges[name] = span
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    def parse(self):
        self.take("module")
        self.top = self.name()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            token = self.peek()
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(token)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise InputError("netlist: assign of unequal widths")
                for target, source in zip(left, right):
                    if target and source:
                        self.aliases[target] = source
            else:
                cell = self.name()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    bits = self.expression()
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[instance] = (cell, {pin: net for pin, net in pins.items() if net})
        del self.tokens

    def connect(self, libraries):
        """Drivers and loads of every net, from the pin directions of the
        libraries; an instance of a cell no library holds is an error."""
        self.pin_nets = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.pin_nets[(instance, pin)] = self.aliases.get(net, net)
            if cell not in libraries.cells:
                if pins:
                    raise InputError(f"instance {instance} of cell {cell}, which no Liberty file holds")
                continue
            for pin, net in pins.items():
                direction = libraries.direction(cell, pin)
                net = self.aliases.get(net, net)
                if direction == "output":
                    if net in self.drivers:
                        raise InputError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers.setdefault(port, (None, port))


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]:!&|*^\']+|[(){};,:]')


def liberty_groups(path):
    """Nested groups of a Liberty file as (kind, arguments, attributes,
    children)."""
    if not os.path.isfile(path):
        raise InputError(f"missing Liberty file {path}")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    stack = [("root", [], {}, [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            finished = stack.pop()
            stack[-1][3].append(finished)
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            value = tokens[index + 2]
            stack[-1][2][token] = value.strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                stack.append((token, arguments, {}, []))
                index += 1
            else:
                stack[-1][2].setdefault(token, arguments)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced groups")
    return stack[0][3]


def numbers(arguments):
    return [float(word) for argument in arguments for word in argument.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        kind, arguments, attributes, _ = group
        variables = templates.get(arguments[0] if arguments else "", [])
        self.slews = None
        self.loads = None
        index_1 = numbers(attributes["index_1"]) if "index_1" in attributes else None
        index_2 = numbers(attributes["index_2"]) if "index_2" in attributes else None
        values = numbers(attributes.get("values", []))
        if index_2 is not None:
            if variables[:2] == ["input_net_transition", "total_output_net_capacitance"]:
                self.slews, self.loads = index_1, index_2
                self.values = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
            elif variables[:2] == ["total_output_net_capacitance", "input_net_transition"]:
                self.slews, self.loads = index_2, index_1
                self.values = [[values[row * len(index_2) + column] for row in range(len(index_1))]
                               for column in range(len(index_2))]
            else:
                raise InputError(f"table {kind} of template {arguments} has variables {variables}")
        elif index_1 is not None and variables[:1] == ["total_output_net_capacitance"]:
            self.slews, self.loads = [0.0], index_1
            self.values = [values]
        else:
            raise InputError(f"table {kind} of template {arguments} has variables {variables}")

    def at_fastest(self, load):
        """Value at the fastest input slew, linear in the load, and carried
        on beyond the table's last load."""
        row = self.values[0]
        loads = self.loads
        if load <= loads[0]:
            return row[0]
        for index in range(1, len(loads)):
            if load <= loads[index] or index == len(loads) - 1:
                share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
                return row[index - 1] + share * (row[index] - row[index - 1])
        return row[-1]

    def slope(self):
        row = self.values[0]
        return (row[-1] - row[0]) / (self.loads[-1] - self.loads[0])


class Libraries:
    """Pins, capacitances and output tables of the cells of one corner."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for library in liberty_groups(path):
                templates = {}
                for kind, arguments, attributes, _ in library[3]:
                    if kind == "lu_table_template":
                        templates[arguments[0]] = [attributes[key] for key in ("variable_1", "variable_2")
                                                   if key in attributes]
                for group in library[3]:
                    if group[0] == "cell":
                        self.cells[group[1][0]] = self.read_cell(group, templates)
        if not self.cells:
            raise InputError("no cells in the Liberty files")

    @staticmethod
    def pin_names(argument):
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", argument)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [argument]

    def read_cell(self, group, templates):
        pins = {}

        def read_pin(pin_group, inherited, names):
            attributes = dict(inherited)
            attributes.update(pin_group[2])
            tables = {}
            for child in pin_group[3]:
                if child[0] == "timing":
                    for table in child[3]:
                        if table[0] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                            tables.setdefault(table[0], []).append(Table(table, templates))
            for name in names:
                entry = pins.setdefault(name, {"direction": None, "capacitance": 0.0, "tables": {}, "clock": False})
                if "direction" in attributes:
                    entry["direction"] = attributes["direction"]
                if "capacitance" in attributes:
                    entry["capacitance"] = float(attributes["capacitance"])
                entry["clock"] = entry["clock"] or attributes.get("clock") == "true"
                for kind, found in tables.items():
                    entry["tables"].setdefault(kind, []).extend(found)

        def read_bus(bus_group):
            inherited = {key: value for key, value in bus_group[2].items() if key in ("direction", "capacitance")}
            shared = [child for child in bus_group[3] if child[0] == "timing"]
            for child in bus_group[3]:
                if child[0] == "pin":
                    read_pin((child[0], child[1], child[2], child[3] + shared), inherited,
                             self.pin_names(child[1][0]))

        clears = set()
        for child in group[3]:
            if child[0] == "pin":
                read_pin(child, {}, self.pin_names(child[1][0]))
            elif child[0] == "bus":
                read_bus(child)
            elif child[0] in ("ff", "latch"):
                for key in ("clear", "preset"):
                    if key in child[2]:
                        clears.update(re.findall(r"\w+", child[2][key]))
        return {"pins": pins, "asynchronous": clears,
                "clock_gate": "clock_gating_integrated_cell" in group[2],
                "sequential": any(child[0] in ("ff", "latch") for child in group[3])
                or "clock_gating_integrated_cell" in group[2]}

    def direction(self, cell, pin):
        entry = self.cells[cell]["pins"].get(pin)
        if entry is None or entry["direction"] is None:
            raise InputError(f"cell {cell} has no pin {pin} in the Liberty files")
        return entry["direction"]

    def has_output(self, cell):
        """A cell missing from the Liberty files counts as having one, so
        that its pins stay receivers without a figure."""
        if cell not in self.cells:
            return True
        return any(entry["direction"] in ("output", "inout") for entry in self.cells[cell]["pins"].values())

    def capacitance(self, cell, pin):
        return self.cells[cell]["pins"][pin]["capacitance"]

    def holding_resistance(self, cell, pin):
        """Drive resistance in ohms from the delay's slope against load at
        the fastest input slew, the larger of rise and fall, over ln 2."""
        tables = self.cells[cell]["pins"][pin]["tables"]
        slopes = [table.slope() for kind in ("cell_rise", "cell_fall") for table in tables.get(kind, [])]
        if not slopes:
            raise InputError(f"{cell}/{pin} has no delay table")
        return max(slopes) / math.log(2) * 1000.0

    def edge(self, cell, pin, load):
        """Fastest output transition in ns at the load, over every arc."""
        tables = self.cells[cell]["pins"][pin]["tables"]
        edges = [table.at_fastest(load) for kind in ("rise_transition", "fall_transition")
                 for table in tables.get(kind, [])]
        if not edges:
            raise InputError(f"{cell}/{pin} has no transition table")
        return max(min(edges), 1e-3)


# ---------------------------------------------------------------------------
# Net classes
# ---------------------------------------------------------------------------

def trace_classes(netlist, libraries):
    """Classes of every reset, clock and test net, traced forward from the
    ports and back from the asynchronous pins."""
    classes = {}

    def add(net, name):
        classes.setdefault(net, set()).add(name)

    def forward(roots, name, through):
        pending = list(roots)
        for root in roots:
            if root not in netlist.ports:
                raise InputError(f"no port {root} in the netlist")
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            add(net, name)
            for instance, pin in netlist.loads.get(net, []):
                cell, pins = netlist.instances[instance]
                for output in through(cell, pin):
                    if output in pins:
                        pending.append(netlist.aliases.get(pins[output], pins[output]))

    def outputs(cell):
        return [pin for pin, entry in libraries.cells[cell]["pins"].items() if entry["direction"] == "output"]

    def buffers(cell, pin):
        return outputs(cell) if BUFFER.match(cell) else []

    def clock_path(cell, pin):
        if BUFFER.match(cell):
            return outputs(cell)
        if libraries.cells[cell]["clock_gate"] and libraries.cells[cell]["pins"][pin]["clock"]:
            return outputs(cell)
        return []

    forward(CLOCK_PORTS, "clock", clock_path)
    forward(TEST_PORTS, "test", buffers)
    forward(RESET_PORTS, "reset", buffers)

    # Back from every asynchronous pin through buffers to the cell that
    # drives the tree. That is a port or a reset synchronizer's output
    # stage, whose inputs carry the reset too: the last synchronizing flop
    # in function and the reset port in scan. Tied pins are constants, not
    # resets, and stay out.
    pending = []
    for instance, (cell, pins) in netlist.instances.items():
        if cell in libraries.cells:
            for pin in libraries.cells[cell]["asynchronous"]:
                if pin in pins:
                    pending.append((netlist.aliases.get(pins[pin], pins[pin]), True))
    seen = set()
    while pending:
        net, tree = pending.pop()
        if net in seen:
            continue
        instance, pin = netlist.drivers.get(net, (None, None))
        cell = netlist.instances[instance][0] if instance is not None else None
        if cell and TIES.match(cell):
            continue
        seen.add(net)
        add(net, "reset")
        if cell is None or not tree:
            continue
        if BUFFER.match(cell) or not libraries.cells[cell]["sequential"]:
            for input_pin, input_net in netlist.instances[instance][1].items():
                if libraries.direction(cell, input_pin) == "input":
                    pending.append((netlist.aliases.get(input_net, input_net), bool(BUFFER.match(cell))))
    return classes


# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "NS": 1.0, "PS": 1e-3}
HEADER = re.compile(r'^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|'
                    r'T_UNIT|C_UNIT|R_UNIT|L_UNIT)\b(.*)$')
NAME_LINE = re.compile(r"^\*(\d+) (\S+)$")
PORT_LINE = re.compile(r"^(\S+) [IOB]( .*)?$")
DNET = re.compile(r"^\*D_NET (\S+) ([0-9.eE+-]+)$")
CONN = re.compile(r"^\*([PI]) (\S+) [IOB]( .*)?$")
GROUND_CAP = re.compile(r"^\d+ (\S+) ([0-9.eE+-]+)$")
COUPLING_CAP = re.compile(r"^\d+ (\S+) (\S+) ([0-9.eE+-]+)$")
RESISTOR = re.compile(r"^\d+ (\S+) (\S+) ([0-9.eE+-]+)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Parasitics:
    """Total capacitance of every net, and the coupling and resistor
    networks of the nets checked, from one SPEF file."""

    def __init__(self, path, netlist, victims):
        if not os.path.isfile(path):
            raise InputError(f"missing SPEF {path}")
        self.path = path
        self.totals = {}
        self.couplings = {net: {} for net in victims}
        self.mirrored = {net: 0.0 for net in victims}
        self.resistors = {net: [] for net in victims}
        self.grounds = {net: 0.0 for net in victims}
        self.connections = {net: [] for net in victims}
        self.units = {}
        self.faults = []
        self.read(netlist, set(victims))

    def fault(self, number, line):
        if len(self.faults) < 20:
            self.faults.append(f"unparsed SPEF line {number}: {line.strip()[:100]}")

    def read(self, netlist, victims):
        names = {}
        section = "header"
        net = None
        part = None
        pin_nets = netlist.pin_nets

        def node_net(node):
            """Net of a node: an internal node, an instance pin or a port."""
            if node.startswith("*"):
                key, _, pin = node[1:].partition(":")
                name = names.get(key)
                if name is None:
                    return None
                if not pin or pin.isdigit():
                    return name
                return pin_nets.get((name, pin))
            name = unescape(node)
            return netlist.aliases.get(name, name)

        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.rstrip()
                if not line.strip() or line.startswith("//"):
                    continue
                if section == "header":
                    if line == "*NAME_MAP":
                        section = "names"
                        continue
                    if line == "*PORTS":
                        section = "ports"
                        continue
                    match = HEADER.match(line)
                    if not match:
                        self.fault(number, line)
                        continue
                    if match.group(1) in ("C_UNIT", "R_UNIT", "T_UNIT"):
                        words = match.group(2).split()
                        if len(words) != 2 or words[1].upper() not in UNITS:
                            self.fault(number, line)
                            continue
                        self.units[match.group(1)] = float(words[0]) * UNITS[words[1].upper()]
                    continue
                if line.startswith("*D_NET "):
                    section = "nets"
                    match = DNET.match(line)
                    if not match:
                        self.fault(number, line)
                        net = None
                        continue
                    net = node_net(match.group(1))
                    if net is None:
                        self.fault(number, line)
                        continue
                    self.totals[net] = float(match.group(2))
                    part = "head"
                    continue
                if section == "names":
                    if line == "*PORTS":
                        section = "ports"
                        continue
                    match = NAME_LINE.match(line)
                    if not match:
                        self.fault(number, line)
                        continue
                    names[match.group(1)] = unescape(match.group(2))
                    continue
                if section == "ports":
                    if not PORT_LINE.match(line):
                        self.fault(number, line)
                    continue
                if net is None:
                    self.fault(number, line)
                    continue
                if line in ("*CONN", "*CAP", "*RES", "*END"):
                    part = line
                    if line == "*END":
                        net = None
                    continue
                victim = net in victims
                if part == "*CONN":
                    match = CONN.match(line)
                    if not match:
                        self.fault(number, line)
                    elif victim:
                        self.connections[net].append(match.group(2))
                elif part == "*CAP":
                    words = line.split()
                    if len(words) == 3 and GROUND_CAP.match(line):
                        if victim:
                            self.grounds[net] += float(words[2])
                    elif len(words) == 4 and COUPLING_CAP.match(line):
                        value = float(words[3])
                        if value == 0.0:
                            continue
                        first, second = node_net(words[1]), node_net(words[2])
                        if first is None or second is None:
                            self.fault(number, line)
                            continue
                        if first == net:
                            other = second
                        elif second == net:
                            other = first
                        else:
                            self.fault(number, line)
                            continue
                        if victim:
                            self.couplings[net][other] = self.couplings[net].get(other, 0.0) + value
                        if other in victims:
                            self.mirrored[other] += value
                    else:
                        self.fault(number, line)
                elif part == "*RES":
                    match = RESISTOR.match(line)
                    if not match:
                        self.fault(number, line)
                    elif victim:
                        self.resistors[net].append((match.group(1), match.group(2), float(match.group(3))))
                else:
                    self.fault(number, line)
        for unit in ("C_UNIT", "R_UNIT", "T_UNIT"):
            if unit not in self.units:
                self.faults.append(f"no {unit} in the SPEF header")
        self.names = names

    def path_resistance(self, net, driver, sinks):
        """Largest resistance from the driver's node to a sink's node over
        the resistor network, in ohms; None when a sink is not reached."""
        graph = {}
        for first, second, value in self.resistors[net]:
            graph.setdefault(first, []).append((second, value))
            graph.setdefault(second, []).append((first, value))
        if not sinks:
            return 0.0
        if driver not in graph:
            return None
        distance = {driver: 0.0}
        queue = [(0.0, driver)]
        while queue:
            length, node = heapq.heappop(queue)
            if length > distance.get(node, math.inf):
                continue
            for neighbour, value in graph[node]:
                candidate = length + value
                if candidate < distance.get(neighbour, math.inf):
                    distance[neighbour] = candidate
                    heapq.heappush(queue, (candidate, neighbour))
        reached = [distance.get(sink) for sink in sinks]
        if any(value is None for value in reached):
            return None
        return max(reached) * self.units["R_UNIT"]


# ---------------------------------------------------------------------------
# Thresholds and limits
# ---------------------------------------------------------------------------

def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"missing table {path}")
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    return list(csv.DictReader(lines))


def read_thresholds(path):
    margins = {}
    for row in read_table(path):
        try:
            margins[(row["cell"], row["pin"], row["corner"])] = min(float(row["low_margin"]),
                                                                    float(row["high_margin"]))
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unparsed row {row}")
    if not margins:
        raise InputError(f"{path} holds no thresholds")
    return margins


def read_limits(path):
    limits, margin = {}, None
    for row in read_table(path):
        try:
            limits[row["class"]] = float(row["limit"])
            margin = float(row["margin"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unparsed row {row}")
    for name in CLASSES:
        if name not in limits:
            raise InputError(f"{path} gives no limit for class {name}")
    return limits, margin


def port_driver(path):
    """Cell and pin that the constraints set as driver of the inputs."""
    if not os.path.isfile(path):
        raise InputError(f"missing constraints {path}")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", line)
            if match:
                return match.group(1), match.group(2)
    raise InputError(f"{path} sets no driving cell on all inputs")


# ---------------------------------------------------------------------------
# Peak noise
# ---------------------------------------------------------------------------

def check_run(run, netlist, libraries, margins, limits, margin, classes, driver_cell, parasitics):
    """Figures of every net of one corner and bound, and the faults that
    leave a net without one."""
    corner = run["corner"]
    scale = parasitics.units["C_UNIT"]
    names = parasitics.names
    library_edges = []
    for cell in libraries.cells.values():
        for entry in cell["pins"].values():
            for kind in ("rise_transition", "fall_transition"):
                library_edges += [min(row[0] for row in table.values) for table in entry["tables"].get(kind, [])]
    fastest_edge = max(min(library_edges), 1e-3)
    edges = {}
    undriven = set()

    def load(net):
        pins = sum(libraries.capacitance(netlist.instances[instance][0], pin)
                   for instance, pin in netlist.loads.get(net, []))
        return parasitics.totals.get(net, 0.0) * scale + pins

    # A neighbour without a driver takes the library's fastest edge, and a
    # tied one does not switch
    def edge(net):
        if net not in edges:
            instance, pin = netlist.drivers.get(net, (None, None))
            if pin is None:
                undriven.add(net)
                edges[net] = fastest_edge
            elif instance is None:
                edges[net] = libraries.edge(driver_cell[0], driver_cell[1], load(net))
            elif TIES.match(netlist.instances[instance][0]):
                edges[net] = None
            else:
                edges[net] = libraries.edge(netlist.instances[instance][0], pin, load(net))
        return edges[net]

    def resolve(node):
        if node.startswith("*"):
            key, _, pin = node[1:].partition(":")
            return (names.get(key), pin)
        return (None, unescape(node))

    rows, faults = [], []
    for net in sorted(classes):
        kinds = sorted(classes[net], key=CLASSES.index)
        label = "+".join(kinds)
        if net not in parasitics.totals:
            faults.append(f"{net} ({label}) has no figure: not in the SPEF")
            continue
        instance, pin = netlist.drivers.get(net, (None, None))
        if pin is None:
            faults.append(f"{net} ({label}) has no figure: no driver")
            continue
        cell, driver_pin = (driver_cell if instance is None else (netlist.instances[instance][0], pin))
        if cell not in libraries.cells or driver_pin not in libraries.cells[cell]["pins"]:
            faults.append(f"{net} ({label}) has no figure: driver {cell}/{driver_pin} is not in the Liberty files")
            continue
        try:
            holding = libraries.holding_resistance(cell, driver_pin)
        except InputError as error:
            faults.append(f"{net} ({label}) has no figure: {error}")
            continue

        # Receivers and the limit of the net's classes, lowered by any
        # receiver whose own margin is tighter
        limit = min(limits[kind] for kind in kinds)
        lowered = None
        sinks = netlist.loads.get(net, [])
        unknown = []
        for sink, sink_pin in sinks:
            sink_cell = netlist.instances[sink][0]
            key = (sink_cell, sink_pin, corner)
            # A cell without an output, such as an antenna diode, loads the
            # net but passes no glitch on
            if not libraries.has_output(sink_cell):
                continue
            if key not in margins:
                unknown.append(f"{sink_cell}/{sink_pin}")
            elif margins[key] - margin < limit - 1e-6:
                limit, lowered = margins[key] - margin, f"{sink_cell}/{sink_pin}"
        if unknown:
            faults.append(f"{net} ({label}) has no figure: receiver {sorted(set(unknown))[0]} has no thresholds")
            continue

        # Wire resistance from the driver's node to the farthest sink
        nodes = {resolve(node): node for node in parasitics.connections[net]}
        driver_node = nodes.get((instance, pin)) if instance is not None else nodes.get((None, pin))
        sink_nodes = [nodes.get((sink, sink_pin)) for sink, sink_pin in sinks]
        if driver_node is None or None in sink_nodes:
            faults.append(f"{net} ({label}) has no figure: the SPEF connections miss its driver or a sink")
            continue
        if parasitics.resistors[net]:
            wire = parasitics.path_resistance(net, driver_node, sink_nodes)
            if wire is None:
                faults.append(f"{net} ({label}) has no figure: the resistor network does not reach every sink")
                continue
        else:
            wire = 0.0

        coupled = parasitics.couplings[net]
        total_coupled = sum(coupled.values())
        if abs(parasitics.mirrored[net] - total_coupled) > 1e-3 * max(total_coupled, 1e-9):
            faults.append(f"{net} ({label}) has no figure: its coupling is listed on one side only "
                          f"({total_coupled:.6g} against {parasitics.mirrored[net]:.6g})")
            continue

        capacitance = load(net)
        resistance = holding + wire
        tau = resistance * capacitance * 1e-3
        peak, own, switching, fastest, largest = 0.0, 0.0, 0.0, None, (0.0, "-")
        for other, value in coupled.items():
            other_edge = edge(other)
            if other_edge is None:
                continue
            share = value * scale / capacitance
            term = share * (tau / other_edge) * (1.0 - math.exp(-other_edge / tau)) if tau > 0 else 0.0
            peak += term
            switching += value * scale
            if classes.get(other, set()) & set(kinds):
                own += term
            fastest = other_edge if fastest is None else min(fastest, other_edge)
            largest = max(largest, (value * scale, other))
        rows.append({
            "net": net, "class": label, "driver": cell if instance is not None else f"port:{cell}",
            "sinks": len(sinks), "capacitance": capacitance, "coupling": switching, "resistance": resistance,
            "wire": wire, "tau": tau, "edge": fastest or 0.0, "peak": peak, "own": own, "limit": limit,
            "lowered": lowered, "aggressor": largest[1], "aggressor_cap": largest[0],
            "verdict": "FAIL" if peak > limit else "PASS",
        })
    return rows, faults, len(undriven)


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

COLUMNS = ("{net:<56} {class:<10} {driver:<18} {sinks:>5} {C:>8} {Cc:>8} {R:>7} {tau:>7} {edge:>6} "
           "{peak:>6} {limit:>6}  {verdict}")


def row_line(row):
    return COLUMNS.format(**{
        "net": row["net"], "class": row["class"], "driver": row["driver"], "sinks": row["sinks"],
        "C": f"{row['capacitance'] * 1e3:.1f}", "Cc": f"{row['coupling'] * 1e3:.1f}",
        "R": f"{row['resistance']:.0f}", "tau": f"{row['tau'] * 1e3:.1f}", "edge": f"{row['edge'] * 1e3:.0f}",
        "peak": f"{row['peak']:.3f}", "limit": f"{row['limit']:.3f}", "verdict": row["verdict"]})


def heading():
    return COLUMNS.format(net="net", **{"class": "class"}, driver="driver", sinks="sinks", C="C_fF",
                          Cc="Cc_fF", R="R_ohm", tau="tau_ps", edge="t_ps", peak="peak", limit="limit",
                          verdict="verdict")


def write_report(path, run, rows, faults, undriven, elapsed):
    with open(path, "w") as stream:
        stream.write(f"# {os.path.basename(path)}, generated by scripts/noise_check.py\n")
        stream.write(f"# Corner {run['corner']}, bound {run['bound']}, parasitics {run['spef']}\n")
        stream.write("# Peak = sum over switching neighbours of Cc/C * tau/t * (1 - exp(-t/tau)), tau = R*C,\n")
        stream.write("# as a share of the supply; R is the driver's holding resistance plus the wire to the\n")
        stream.write("# farthest sink, t the neighbour driver's fastest edge at its load\n")
        stream.write(f"# {len(rows)} nets with figures, {len(faults)} without, {undriven} undriven neighbours "
                     f"taken at the fastest edge, {elapsed:.0f} s\n\n")
        stream.write(heading() + "\n")
        for row in sorted(rows, key=lambda row: -row["peak"]):
            extra = f"  largest {row['aggressor']} {row['aggressor_cap'] * 1e3:.1f} fF" if row["coupling"] else ""
            if row["own"] > 0:
                extra += f", own class {row['own']:.3f}"
            if row["lowered"]:
                extra += f"  limit from {row['lowered']}"
            stream.write(row_line(row) + extra + "\n")
        if faults:
            stream.write("\nNets without a figure\n")
            for fault in faults:
                stream.write(f"  {fault}\n")


LISTED_ROW = re.compile(r"^(?:project:)?noise_(\S+)\s+(.*)$")
LISTED_MISS = re.compile(r"([a-z]+)/([a-z]+) (\S+) peak ([0-9]+\.[0-9]+)")


def read_listed(path, release):
    """Misses that the release lists: (corner/bound, net) to its peak."""
    listed = {}
    if not path or not release:
        return listed, None
    key = f"noise_{release.replace('.', '_')}"
    if not os.path.isfile(path):
        raise InputError(f"missing list of misses {path}")
    with open(path) as stream:
        for line in stream:
            match = LISTED_ROW.match(line.strip())
            if not match or f"noise_{match.group(1)}" != key:
                continue
            misses = LISTED_MISS.findall(match.group(2))
            if not misses:
                raise InputError(f"row {key} names no miss")
            for corner, bound, net, peak in misses:
                listed[(f"{corner}/{bound}", net)] = float(peak)
    return listed, key


def summarize(runs, outcomes, path, listed=None, key=None):
    listed = listed or {}
    lines = []
    failed = False
    seen = set()
    for run in runs:
        tag = f"{run['corner']}/{run['bound']}"
        outcome = outcomes[tag]
        if "error" in outcome:
            lines.append(f"FAIL {tag}: {outcome['error']}")
            failed = True
            continue
        rows, faults = outcome["rows"], outcome["faults"]
        over = [row for row in rows if row["verdict"] == "FAIL"]
        lines.append(f"== {tag}: {len(rows)} nets, {len(over)} over their limit, {len(faults)} without a figure, "
                     f"{outcome['seconds']:.0f} s")
        for name in CLASSES:
            members = [row for row in rows if name in row["class"].split("+")]
            failing = [row for row in members if row["verdict"] == "FAIL"]
            worst = max((row["peak"] for row in members), default=0.0)
            limit = min((row["limit"] for row in members), default=0.0)
            lines.append(f"   {name:<6} {len(members):>6} nets, {len(failing):>5} over, worst {worst:.3f}, "
                         f"limit {limit:.3f}")
        for row in rows:
            if row["net"] in RESET_PORTS:
                lines.append(f"   port {row['net']}: peak {row['peak']:.3f}, C {row['capacitance'] * 1e3:.1f} fF, "
                             f"Cc {row['coupling'] * 1e3:.1f} fF, R {row['resistance']:.0f} ohm, "
                             f"limit {row['limit']:.3f}, {row['verdict']}")
        lines.append(f"   worst {WORST_LISTED}:")
        lines.append("   " + heading())
        for row in sorted(rows, key=lambda row: -row["peak"])[:WORST_LISTED]:
            lines.append("   " + row_line(row))
        unlisted = []
        for row in over:
            bound = listed.get((tag, row["net"]))
            if bound is not None:
                seen.add((tag, row["net"]))
            if bound is not None and round(row["peak"], 3) <= bound:
                lines.append(f"LISTED MISS {tag}: {row['net']} ({row['class']}) peak {row['peak']:.3f} "
                             f"over limit {row['limit']:.3f}, within row {key}")
                continue
            unlisted.append(row)
            beyond = "" if bound is None else f", beyond the {bound:.3f} of row {key}"
            lines.append(f"FAIL {tag}: {row['net']} ({row['class']}) peak {row['peak']:.3f} "
                         f"over limit {row['limit']:.3f}{beyond}")
        for fault in faults:
            lines.append(f"FAIL {tag}: {fault}")
        failed = failed or bool(unlisted or faults)
    read = {f"{run['corner']}/{run['bound']}" for run in runs if "error" not in outcomes[f"{run['corner']}/{run['bound']}"]}
    for (tag, net), bound in sorted(listed.items()):
        if tag in read and (tag, net) not in seen:
            lines.append(f"FAIL {tag}: row {key} lists {net} at {bound:.3f}, which the layout no longer has over "
                         f"its limit")
            failed = True
    lines.append(f"noise-check: {'FAIL' if failed else 'PASS'}, "
                 f"{sum(1 for run in runs if 'error' not in outcomes[run['corner'] + '/' + run['bound']])} "
                 f"of {len(runs)} corner and bound runs read")
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as stream:
            stream.write(f"# {os.path.basename(path)}, generated by scripts/noise_check.py\n")
            stream.write(text)
    return text, failed


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Coupled noise on reset, clock and test nets")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--constraints", required=True, help="SDC with the inputs' driving cell")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE,FILE")
    parser.add_argument("--run", action="append", required=True, metavar="CORNER:BOUND=SPEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--listed", help="file of listed misses")
    parser.add_argument("--release", help="release whose row of listed misses holds")
    parser.add_argument("--select", metavar="PEAK=FILE",
                        help="write the nets over PEAK in any run to FILE for the layout's noise ECO; the verdict "
                             "then counts only runs and nets without figures")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    runs = []
    for text in args.run:
        match = re.match(r"^(\w+):(\w+)=(.+)$", text)
        if not match:
            print(f"FAIL: run {text} is not CORNER:BOUND=SPEF")
            return 1
        runs.append({"corner": match.group(1), "bound": match.group(2), "spef": match.group(3)})
    liberty = {}
    for text in args.liberty:
        corner, _, files = text.partition("=")
        liberty[corner] = files.split(",")

    try:
        started = time.time()
        margins = read_thresholds(args.thresholds)
        limits, margin = read_limits(args.limits)
        driver_cell = port_driver(args.constraints)
        listed, key = read_listed(args.listed, args.release)
        netlist = Netlist(args.netlist)
        print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {time.time() - started:.0f} s")
    except InputError as error:
        print(f"FAIL: {error}")
        print("noise-check: FAIL, the inputs could not be read")
        return 1

    outcomes = {}
    connected = {}
    for run in runs:
        tag = f"{run['corner']}/{run['bound']}"
        started = time.time()
        try:
            if run["corner"] not in liberty:
                raise InputError(f"no Liberty files given for corner {run['corner']}")
            if run["corner"] not in connected:
                libraries = Libraries(liberty[run["corner"]])
                netlist.loads, netlist.drivers = {}, {}
                netlist.connect(libraries)
                connected[run["corner"]] = (libraries, trace_classes(netlist, libraries),
                                            netlist.loads, netlist.drivers)
            libraries, classes, netlist.loads, netlist.drivers = connected[run["corner"]]
            if driver_cell[0] not in libraries.cells:
                raise InputError(f"driving cell {driver_cell[0]} is not in the Liberty files")
            parasitics = Parasitics(run["spef"], netlist, classes)
            if parasitics.faults:
                outcomes[tag] = {"error": "; ".join(parasitics.faults[:3])}
                print(f"{tag}: {len(parasitics.faults)} faults in the SPEF, no figures")
                continue
            rows, faults, undriven = check_run(run, netlist, libraries, margins, limits, margin, classes,
                                               driver_cell, parasitics)
        except InputError as error:
            outcomes[tag] = {"error": str(error)}
            print(f"{tag}: stopped, no figures")
            continue
        seconds = time.time() - started
        outcomes[tag] = {"rows": rows, "faults": faults, "seconds": seconds}
        report = os.path.join(args.out, f"noise_{run['corner']}_{run['bound']}.txt")
        write_report(report, run, rows, faults, undriven, seconds)
        print(f"{tag}: {len(rows)} nets, report {report}, {seconds:.0f} s")

    if args.select:
        return select(args.select, runs, outcomes)
    text, failed = summarize(runs, outcomes, os.path.join(args.out, "noise_summary.txt"), listed, key)
    print(text, end="")
    return 1 if failed else 0


def select(argument, runs, outcomes):
    """Nets over a peak in any run, each with its largest peak. A run or a
    net without a figure fails, since the ECO would miss it."""
    match = re.match(r"^([0-9]*\.?[0-9]+)=(.+)$", argument)
    if not match:
        print(f"FAIL: select {argument} is not PEAK=FILE")
        return 1
    bound, path = float(match.group(1)), match.group(2)
    peaks, failed = {}, False
    for run in runs:
        tag = f"{run['corner']}/{run['bound']}"
        outcome = outcomes[tag]
        if "error" in outcome:
            print(f"FAIL {tag}: {outcome['error']}")
            failed = True
            continue
        for fault in outcome["faults"]:
            print(f"FAIL {tag}: {fault}")
            failed = True
        for row in outcome["rows"]:
            if row["peak"] > bound:
                peaks[row["net"]] = max(peaks.get(row["net"], 0.0), row["peak"])
    if failed:
        print("noise-select: FAIL, a run or a net has no figure")
        return 1
    with open(path, "w") as stream:
        stream.write(f"# {os.path.basename(path)}, generated by scripts/noise_check.py: nets over {bound:.3f}\n")
        for net, peak in sorted(peaks.items(), key=lambda item: (-item[1], item[0])):
            stream.write(f"{net} {peak:.3f}\n")
    print(f"noise-select: {len(peaks)} nets over {bound:.3f} in {len(runs)} runs, list {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
