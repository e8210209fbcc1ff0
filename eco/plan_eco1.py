#!/usr/bin/env python3
# ===========================================================================
# plan_eco1.py
# Spare-cell plan of the release 1.1 ECO
# ===========================================================================

import argparse
import math
import random
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
REGISTER = re.compile(r"^(sg13g2_(s?df|dlh|dll)|RM_)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            name = name.strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if net.strip()}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ports = {}
        for port, net in ASSIGN.findall(text):
            self.ports[port.strip()] = net.strip()
        self.inputs = self.declared(text, "input")
        self.outputs_ports = self.declared(text, "output")

    @staticmethod
    def declared(text, direction):
        names = []
        for match in re.finditer(r"^\s*" + direction + r"\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*[;,]", text, re.M):
            high, low, port = match.groups()
            if high is None:
                names.append(port)
            else:
                names.extend(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
        return names
        if not self.cells:
            raise SystemExit(f"plan: no cell instances read from {path}")

    @staticmethod
    def is_output(cell, pin):
        return pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))

    def is_register(self, name):
        return REGISTER.match(self.cells[name]) is not None

    def outputs(self, name):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name].items() if self.is_output(cell, pin)]

    def register(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name) and self.is_register(name)]
        if len(found) != 1:
            raise SystemExit(f"plan: {len(found)} registers match {pattern}, expected 1")
        return found[0]

    @staticmethod
    def stored_inverted(name):
        """A register that resets to 1 is mapped onto a flop that resets to
        0, with its value inverted at D and Q."""
        return re.search(r"\$_(S?DFFE?|DFFSRE?)_[PN][PN]1", name) is not None

    def reach(self, name):
        """Registers that a cell's output reaches through logic."""
        if self.is_register(name):
            return {name}
        found = set()
        stack = list(self.outputs(name))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _pin in self.loads.get(net, []):
                if self.is_register(load):
                    found.add(load)
                else:
                    stack.extend(self.outputs(load))
        return found


# ---------------------------------------------------------------------------
# Cell functions and simulation
# ---------------------------------------------------------------------------

def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
        if match and cell and pin:
            expression = match.group(1)
            if "IQ" in expression:
                continue
            python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = python
    return functions


class Simulator:
    """Bit-parallel random simulation of the logic between registers."""

    def __init__(self, netlist, functions, width=256, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
            elif driver is None or self.netlist.is_register(driver[0]):
                self.values[current] = self.random.getrandbits(self.mask.bit_length())
            else:
                name, pin = driver
                cell = self.netlist.cells[name]
                expression = self.functions.get(cell, {}).get(pin)
                if expression is None:
                    if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                        self.values[current] = self.random.getrandbits(self.mask.bit_length())
                        continue
                    if cell.startswith("sg13g2_tielo"):
                        self.values[current] = 0
                        continue
                    if cell.startswith("sg13g2_tiehi"):
                        self.values[current] = self.mask
                        continue
                    raise SystemExit(f"plan: no function for {cell} pin {pin}")
                inputs = {p: n for p, n in self.netlist.pins[name].items()
                          if not self.netlist.is_output(cell, p)}
                missing = [n for n in inputs.values() if n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {p: self.values[n] for p, n in inputs.items()}
                self.values[current] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def find_net(netlist, simulator, target, around, depth):
    """A net within depth cells before the given nets that equals the target,
    or its complement; the result is (net, inverted) or None."""
    candidates = []
    frontier = list(around)
    seen = set()
    for _level in range(depth):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            candidates.append(net)
            driver = netlist.drivers.get(net)
            if driver is None or netlist.is_register(driver[0]):
                continue
            name, _pin = driver
            cell = netlist.cells[name]
            following.extend(n for p, n in netlist.pins[name].items() if not netlist.is_output(cell, p))
        frontier = following
    mask = simulator.mask
    for net in candidates:
        value = simulator.value(net)
        if value == target:
            return net, False
        if value == (~target & mask):
            return net, True
    return None


# ---------------------------------------------------------------------------
# Placement of the 1.0 layout
# ---------------------------------------------------------------------------

def read_placement(path):
    places = {}
    with open(path) as handle:
        inside = False
        record = ""
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            record += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             record, re.S)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            record = ""
    if not places:
        raise SystemExit(f"plan: no placed components read from {path}")
    return places


def place_of(places, name):
    key = name.lstrip("\\").strip()
    if key not in places:
        raise SystemExit(f"plan: {key} has no place in the DEF")
    return places[key]


# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

SPARE = re.compile(r"^spare_(\d+)_(sg13g2_\w+?)_(\d+)$")


class Spares:
    def __init__(self, netlist, places, reach):
        self.netlist = netlist
        self.places = places
        self.reach = reach
        self.free = defaultdict(list)
        for name, cell in netlist.cells.items():
            match = SPARE.match(name)
            if not match or "tie" in cell:
                continue
            outputs = netlist.outputs(name)
            if any(netlist.loads.get(net) for net in outputs):
                continue
            self.free[cell].append(name)
        self.used = []

    def in_reach(self, cell, centre):
        return [name for name in self.free[cell] if math.dist(place_of(self.places, name), centre) <= self.reach]

    def take(self, cell, centre, purpose):
        near = sorted(self.free[cell], key=lambda name: math.dist(place_of(self.places, name), centre))
        if not near:
            raise SystemExit(f"plan: no free spare {cell} left for {purpose}")
        name = near[0]
        distance = math.dist(place_of(self.places, name), centre)
        if distance > self.reach:
            raise SystemExit(f"plan: the nearest spare {cell} for {purpose} is {distance:.1f} um away, "
                             f"beyond the reach of {self.reach:.1f} um")
        self.free[cell].remove(name)
        self.used.append((name, cell, purpose, distance))
        return name


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

class Plan:
    def __init__(self, netlist, places, spares):
        self.netlist = netlist
        self.places = places
        self.spares = spares
        self.lines = []
        self.report = []
        self.nets = []
        self.edits = []
        self.seen = {}
        self.swap_partner = 0

    def net(self, name):
        self.nets.append(name)
        self.lines.append(f"eco_net {name}")
        return name

    def connect(self, instance, pin, net):
        self.edits.append((instance.strip(), pin, net.strip()))
        self.lines.append(f"eco_connect {{{instance.lstrip(chr(92)).strip()}}} {pin} {{{net.lstrip(chr(92)).strip()}}}")

    def gate(self, cell, inputs, output, centre, purpose):
        name = self.spares.take(cell, centre, purpose)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        self.connect(name, self.output_pin(cell), self.net(output))
        return name

    @staticmethod
    def output_pin(cell):
        if "_df" in cell:
            return "Q"
        if "_buf" in cell:
            return "X"
        return "Y"

    def centre(self, names):
        points = [place_of(self.places, name) for name in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---------------------------------------------------------------------------
# Aligner start-up rule
# ---------------------------------------------------------------------------

# The compare stage's use of the other branch's enable becomes the partner
# term, enable and a frame started since the restart. A branch's enable
# reaches these registers only in that role.
def compare_registers(branch):
    low, high = (0, 10) if branch == 0 else (11, 21)

    def changed(name):
        match = re.match(r"\\?u_align\.due_age\[(\d+)\]", name)
        if match:
            return low <= int(match.group(1)) <= high
        for stem in ("compare_ready", "compare_due", "compare_keep",
                     f"compare_drop[{branch}]", f"head_kept[{branch}]"):
            if name.lstrip("\\").startswith("u_align." + stem):
                return True
        return False
    return changed


def rewire_sinks(netlist, net, changed, polarity, found, trail):
    """Sink pins of an enable whose registers all take the new term."""
    for load, pin in netlist.loads.get(net, []):
        registers = netlist.reach(load)
        hit = {name for name in registers if changed(name)}
        if not hit:
            continue
        if hit == registers:
            found.append((load, pin, polarity))
            continue
        cell = netlist.cells[load]
        if cell.startswith(("sg13g2_inv_", "sg13g2_buf_")):
            inverted = polarity ^ (1 if "_inv_" in cell else 0)
            rewire_sinks(netlist, netlist.outputs(load)[0], changed, inverted, found, trail + [load])
            continue
        others = sorted(registers - hit)[:4]
        raise SystemExit(f"plan: {load} ({cell}) on the enable feeds compare registers and also {others}; "
                         "a spare copy of it would be needed")


def plan_aligner(plan):
    netlist = plan.netlist
    arrival = [netlist.register(r"\\u_align\.arrival\[%d\]\$\S*" % x) for x in (0, 1)]
    down_q = netlist.register(r"\\u_align\.down_q\$\S*")
    bist = netlist.register(r"\\u_bist\.bist_active\$\S*")
    enables = [netlist.register(r"\\u_regs\.u_core\.en_a\$\S*"), netlist.register(r"\\u_regs\.u_core\.en_b\$\S*")]
    pins = netlist.pins

    for name in arrival + [down_q, bist]:
        if netlist.stored_inverted(name):
            raise SystemExit(f"plan: {name} holds its value inverted")
    reset = pins[down_q]["RESET_B"]
    down = pins[down_q]["D"]
    centre = plan.centre([arrival[0], arrival[1], down_q])
    plan.report.append(f"aligner: centre of the new logic at ({centre[0]:.1f}, {centre[1]:.1f}) um")

    # Restart: BIST, or the first cycle after both branches were down
    plan.gate("sg13g2_inv_2", {"A": down}, "eco1_up", centre, "up, inverse of down")
    plan.gate("sg13g2_a21oi_1", {"A1": pins[down_q]["Q"], "A2": "eco1_up", "B1": pins[bist]["Q"]},
              "eco1_keep", centre, "keep, no restart")
    plan.gate("sg13g2_inv_2", {"A": "eco1_keep"}, "eco1_restart", centre, "restart")

    # A branch is seen from its first start beat after the restart
    seen = []
    for x, tag in ((0, "a"), (1, "b")):
        plan.gate("sg13g2_nor2_1", {"A": f"eco1_seen_{tag}", "B": pins[arrival[x]]["Q"]},
                  f"eco1_unseen_{tag}", centre, f"seen_{tag} or start beat, inverted")
        plan.gate("sg13g2_nor2_1", {"A": f"eco1_unseen_{tag}", "B": "eco1_restart"},
                  f"eco1_seen_next_{tag}", centre, f"seen_{tag} next state")
        flop = plan.spares.take("sg13g2_dfrbpq_1", centre, f"seen_{tag} register")
        plan.connect(flop, "D", f"eco1_seen_next_{tag}")
        plan.connect(flop, "RESET_B", reset)
        plan.connect(flop, "Q", plan.net(f"eco1_seen_{tag}"))
        seen.append(flop)
    plan.report.append(f"aligner: seen registers {seen[0]} (A) and {seen[1]} (B)")

    # Partner terms take the enable's place in the compare stage. An enable
    # resets to 1, so its register may hold it inverted.
    for x, tag in ((0, "a"), (1, "b")):
        other = x ^ 1
        enable_net = pins[enables[other]]["Q"]
        inverted = netlist.stored_inverted(enables[other])
        found = []
        rewire_sinks(netlist, enable_net, compare_registers(x), 0, found, [])
        if not found:
            raise SystemExit(f"plan: no compare-stage pin found on branch {tag}'s other enable")
        sinks = [load for load, _pin, _polarity in found]
        local = plan.centre(sinks)
        enable_true = enable_net
        if inverted:
            enable_true = next((netlist.outputs(load)[0] for load, _pin in netlist.loads[enable_net]
                                if netlist.cells[load].startswith("sg13g2_inv_")), None)
            if enable_true is None:
                enable_true = f"eco1_enable_{'ab'[other]}"
                plan.gate("sg13g2_inv_2", {"A": enable_net}, enable_true, local, f"enable of {'ab'[other]}")
        plan.gate("sg13g2_nand2_1", {"A": enable_true, "B": f"eco1_seen_{'ab'[other]}"},
                  f"eco1_no_partner_{tag}", local, f"partner of {tag}, inverted")
        true_polarity = [(load, pin, polarity ^ inverted ^ plan.swap_partner) for load, pin, polarity in found]
        if any(polarity == 0 for _load, _pin, polarity in true_polarity):
            plan.gate("sg13g2_inv_2", {"A": f"eco1_no_partner_{tag}"}, f"eco1_partner_{tag}", local,
                      f"partner of {tag}")
        for load, pin, polarity in true_polarity:
            plan.connect(load, pin, f"eco1_partner_{tag}" if polarity == 0 else f"eco1_no_partner_{tag}")
            plan.report.append(f"aligner: {load.strip()} pin {pin} takes the partner term of {tag}"
                               f"{' inverted' if polarity else ''} in place of the enable")
    plan.seen = dict(zip(seen, ["u_align.seen[0]", "u_align.seen[1]"]))


# ---------------------------------------------------------------------------
# ID register revision
# ---------------------------------------------------------------------------

class Builder:
    """Logic of simple spare gates on nets known by their simulated value."""

    def __init__(self, plan, known, mask, centre, purpose):
        self.plan = plan
        self.known = dict(known)
        self.mask = mask
        self.centre = centre
        self.purpose = purpose
        self.gates = 0
        self.count = 0

    def net_of(self, value):
        return self.known.get(value)

    def find(self, value):
        if value in self.known:
            return value
        if (~value & self.mask) in self.known:
            return self.invert(~value & self.mask)
        return None

    def make(self, cell, inputs, value):
        self.count += 1
        name = f"eco1_{self.purpose.replace(' ', '_').lower()}_{self.count}"
        pins = dict(zip(("A", "B"), [self.known[v] for v in inputs]))
        self.plan.gate(cell, pins, name, self.centre, self.purpose)
        self.known[value] = name
        self.gates += 1
        return value

    def invert(self, value):
        return self.make("sg13g2_inv_2", [value], ~value & self.mask)

    def need(self, value):
        if self.find(value) is None:
            raise SystemExit(f"plan: no net for a part of the {self.purpose}")
        return value

    def nor2(self, first, second):
        self.need(first)
        self.need(second)
        return self.make("sg13g2_nor2_1", [first, second], ~(first | second) & self.mask)

    def nand2(self, first, second):
        self.need(first)
        self.need(second)
        return self.make("sg13g2_nand2_1", [first, second], ~(first & second) & self.mask)

    def and2(self, first, second):
        done = self.known.get(first & second)
        if done is not None:
            return first & second
        if (~first & self.mask) in self.known and (~second & self.mask) in self.known:
            return self.nor2(~first & self.mask, ~second & self.mask)
        return self.invert(self.nand2(first, second))

    def zero_detect(self, bits):
        """1 when every bit is 0, from the widest runs that the logic has."""
        values = [value for _name, value in bits]
        pieces = []
        start = 0
        while start < len(values):
            for end in range(len(values), start, -1):
                zero = self.mask
                for value in values[start:end]:
                    zero &= ~value & self.mask
                if end - start == 1 or self.find(zero) is not None:
                    break
            if end - start == 1 and start + 1 < len(values):
                zero = self.nor2(values[start], values[start + 1])
                end = start + 2
            elif end - start == 1:
                zero = self.invert(values[start])
            pieces.append(zero)
            start = end
        result = pieces[0]
        for piece in pieces[1:]:
            result = self.and2(result, piece)
        return result


def plan_identity(plan, functions):
    netlist = plan.netlist
    register = netlist.register(r"\\u_regs\.u_apb\.prdata\[0\]\$\S*")
    pready = netlist.register(r"\\u_regs\.u_apb\.pready\$\S*")
    pins = netlist.pins
    data = pins[register]["D"]

    # Every value of the term's inputs, with the rest of the logic random
    support = [f"paddr[{bit}]" for bit in range(2, 12)] + ["psel", "penable", "pwrite", pins[pready]["Q"]]
    width = 1 << len(support)
    simulator = Simulator(netlist, functions, width=width)
    for index, net in enumerate(support):
        pattern = 0
        for vector in range(width):
            if (vector >> index) & 1:
                pattern |= 1 << vector
        simulator.values[net] = pattern

    value = simulator.value
    mask = simulator.mask
    word_zero = mask
    for bit in range(2, 12):
        word_zero &= ~value(f"paddr[{bit}]") & mask
    read = value("psel") & ~(value("penable") & value(pins[pready]["Q"])) & ~value("pwrite") & mask
    term = read & word_zero

    # Nets of the register interface's logic and the port buffers, by value
    known = {}
    for net, (name, _pin) in netlist.drivers.items():
        bare = name.lstrip("\\")
        if bare.startswith(("u_regs.u_apb.", "input")):
            known.setdefault(value(net), net)
    centre = plan.centre([register])
    builder = Builder(plan, known, mask, centre, "ID bit")

    # The term is the read of the ID word; its parts are taken from the 1.0
    # logic where it has them
    net = builder.find(term)
    if net is None:
        zero = builder.zero_detect([(f"paddr[{bit}]", value(f"paddr[{bit}]")) for bit in range(2, 12)])
        read_net = builder.find(read)
        if read_net is None:
            write_or_idle = builder.nor2(value("pwrite"), ~value("psel") & mask)
            read_net = builder.and2(write_or_idle, builder.nand2(value("penable"), value(pins[pready]["Q"])))
        net = builder.and2(zero, read)
    plan.report.append(f"identity: the ID word's read term is net {builder.net_of(term)}, "
                       f"{builder.gates} gates made for it")
    inverted = False

    # Bit 0 of the read data becomes 1 for the ID word
    net = builder.known[net]
    if inverted:
        plan.gate("sg13g2_inv_2", {"A": data}, "eco1_id_data_n", centre, "prdata[0] next, inverted")
        plan.gate("sg13g2_nand2_1", {"A": "eco1_id_data_n", "B": net}, "eco1_id_data", centre,
                  "prdata[0] next with the ID bit")
    else:
        plan.gate("sg13g2_nor2_1", {"A": data, "B": net}, "eco1_id_data_n", centre, "prdata[0] next, inverted")
        plan.gate("sg13g2_inv_2", {"A": "eco1_id_data_n"}, "eco1_id_data", centre, "prdata[0] next with the ID bit")
    plan.connect(register, "D", "eco1_id_data")
    plan.report.append(f"identity: {register.strip()} pin D takes the ID bit")


# ---------------------------------------------------------------------------
# Scan chains end off the receive and merged ports
# ---------------------------------------------------------------------------

PASS_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


RECEIVE_OR_MERGED = re.compile(r"^(rx[ab]_|tx_)")


def port_registers(netlist):
    """Registers that a receive port reaches at their data input, or that
    reach a merged port, through buffers alone."""
    found = set()
    outputs = list(netlist.ports.items()) + [(port, port) for port in netlist.outputs_ports]
    for port, net in outputs:
        if not RECEIVE_OR_MERGED.match(port):
            continue
        stack = [net]
        while stack:
            current = stack.pop()
            driver = netlist.drivers.get(current)
            if driver is None:
                continue
            name = driver[0]
            if netlist.is_register(name):
                found.add(name)
            elif netlist.cells[name].startswith(PASS_CELLS):
                stack.append(netlist.pins[name]["A"])
    for load_list in [netlist.loads.get(net, []) for net in netlist.inputs if RECEIVE_OR_MERGED.match(net)]:
        stack = list(load_list)
        while stack:
            name, pin = stack.pop()
            if netlist.is_register(name):
                if pin == "D":
                    found.add(name)
            elif netlist.cells[name].startswith(PASS_CELLS):
                for net in netlist.outputs(name):
                    stack.extend(netlist.loads.get(net, []))
    return found


def plan_scan(plan, chains):
    netlist = plan.netlist
    pins = netlist.pins
    ports = port_registers(netlist)
    for chain in range(chains):
        port_buffer = netlist.drivers.get(netlist.ports.get(f"scan_out[{chain}]", ""), (None,))[0]
        if port_buffer is None:
            raise SystemExit(f"plan: scan_out[{chain}] has no buffer")

        # Registers of the chain from its end, and the cell that takes the
        # last register's output towards the port
        order = []
        net = pins[port_buffer]["A"]
        entry = (port_buffer, "A")
        while True:
            driver = netlist.drivers.get(net)
            if driver is None:
                break
            name = driver[0]
            cell = netlist.cells[name]
            if cell.startswith("sg13g2_sdf"):
                order.append((name, net, entry))
                entry = (name, "SCD")
                net = pins[name]["SCD"]
            elif cell.startswith(PASS_CELLS):
                entry = (name, "A")
                net = pins[name]["A"]
            else:
                raise SystemExit(f"plan: scan chain {chain} passes {name} ({cell})")
        if len(order) < 3:
            raise SystemExit(f"plan: scan chain {chain} traced to {len(order)} registers")
        last, _last_net, toward_port = order[0]
        if last not in ports:
            continue

        # The nearest register of the chain that is no port register, and
        # of the plain size, moves to the end behind a spare buffer
        last_place = place_of(plan.places, last)
        choices = []
        for index, (name, _q_net, _entry) in enumerate(order):
            if index == 0 or name in ports or netlist.cells[name] != "sg13g2_sdfrbpq_1":
                continue
            choices.append((math.dist(place_of(plan.places, name), last_place), index, name))
        if not choices:
            raise SystemExit(f"plan: scan chain {chain} has no register to end on")
        _distance, index, moved = min(choices)
        successor, successor_pin = order[index][2]
        previous = pins[moved]["SCD"]

        plan.connect(successor, successor_pin, previous)
        plan.connect(moved, "SCD", pins[last]["Q"])
        output = f"eco1_scan_out_{chain}"
        plan.gate("sg13g2_buf_2", {"A": pins[moved]["Q"]}, output, place_of(plan.places, moved),
                  f"scan chain {chain} end")
        plan.connect(toward_port[0], toward_port[1], output)
        plan.report.append(f"scan: chain {chain} ended on {last.strip()}; {moved.strip()} moves from place "
                           f"{len(order) - index} to the end, {successor.strip()} takes its scan input, "
                           f"and {toward_port[0].strip()} takes the chain's end")


# ---------------------------------------------------------------------------
# Registers of the patched design
# ---------------------------------------------------------------------------

# Synthesis keeps register names, so the patched netlist must hold every
# register of 1.0 and, besides, exactly the registers that the plan adds
ADDED_REGISTERS = [r"u_align\.seen\[0\]", r"u_align\.seen\[1\]"]


def register_names(netlist):
    names = set()
    for name in netlist.cells:
        if netlist.is_register(name) and not SPARE.match(name) and not name.startswith("spare_"):
            names.add(re.sub(r"\$.*$", "", name.lstrip("\\").strip()))
    return names


def check_registers(plan, patched):
    released = register_names(plan.netlist)
    new = register_names(patched)
    missing = sorted(released - new)
    added = sorted(new - released)
    expected = [name for name in added if any(re.fullmatch(pattern, name) for pattern in ADDED_REGISTERS)]
    plan.report.append(f"registers: 1.0 has {len(released)}, 1.1 has {len(new)}; added {added}")
    if missing:
        raise SystemExit(f"plan: {len(missing)} registers of 1.0 are not in the patched netlist: {missing[:6]}")
    if len(expected) != len(ADDED_REGISTERS) or len(added) != len(expected):
        raise SystemExit(f"plan: the patched netlist adds {added}, the plan adds {ADDED_REGISTERS}")


# ---------------------------------------------------------------------------
# Check of the plan by simulation
# ---------------------------------------------------------------------------

def edited(netlist, edits):
    """A copy of the netlist with the plan's connections made."""
    copy = Netlist.__new__(Netlist)
    copy.cells = dict(netlist.cells)
    copy.pins = {name: dict(pins) for name, pins in netlist.pins.items()}
    copy.ports = dict(netlist.ports)
    copy.inputs = list(netlist.inputs)
    copy.outputs_ports = list(netlist.outputs_ports)
    index = {name.lstrip("\\").strip(): name for name in copy.cells}
    for instance, pin, net in edits:
        name = index[instance.lstrip("\\")]
        copy.pins[name][pin] = next((n for n in netlist.drivers if n.lstrip("\\").strip() == net.lstrip("\\")), net) \
            if not net.startswith("eco1_") else net
    copy.drivers = {}
    copy.loads = defaultdict(list)
    for name, pins in copy.pins.items():
        cell = copy.cells[name]
        for pin, net in pins.items():
            if Netlist.is_output(cell, pin):
                copy.drivers[net] = (name, pin)
            else:
                copy.loads[net].append((name, pin))
    return copy


def check_plan(plan, patched, functions, scope):
    """Every register of the scope takes the same next state in the edited
    1.0 netlist as in the patched netlist, from the same register values."""
    released = edited(plan.netlist, plan.edits)
    width = 2048
    values = {}
    generator = random.Random(7)

    def shared(key):
        if key not in values:
            values[key] = generator.getrandbits(width)
        return values[key]

    def base(name):
        bare = name.lstrip("\\").strip()
        return re.sub(r"\$.*$", "", plan.seen.get(bare, bare))

    def simulator(netlist):
        result = Simulator(netlist, functions, width=width)
        for name in netlist.cells:
            if netlist.is_register(name) and "Q" in netlist.pins[name]:
                value = shared("register " + base(name))
                if netlist.stored_inverted(name):
                    value = ~value & result.mask
                result.values[netlist.pins[name]["Q"]] = value
        for port in netlist.inputs:
            result.values[port] = shared("port " + port)
        return result

    left = simulator(released)
    right = simulator(patched)
    registers = {base(name): name for name in released.cells
                 if released.is_register(name) and (not name.startswith("spare_") or name in plan.seen)}
    compared = 0
    differ = []
    for name in patched.cells:
        if not patched.is_register(name) or not re.match(scope, base(name)):
            continue
        other = registers.get(base(name))
        if other is None:
            differ.append(f"{base(name)} has no register in the edited 1.0 netlist")
            continue
        for pin in ("D", "RESET_B"):
            if pin not in patched.pins[name]:
                continue
            first = left.value(released.pins[other][pin])
            second = right.value(patched.pins[name][pin])
            if released.stored_inverted(other) != patched.stored_inverted(name) and pin == "D":
                first = ~first & left.mask
            compared += 1
            if first != second:
                differ.append(f"{base(name)} pin {pin}")
    plan.report.append(f"check: {compared} register inputs of {scope} compared with the patched netlist "
                       f"on {width} random states, {len(differ)} differ")
    if differ:
        raise SystemExit("plan: the edited netlist differs from the patched one at " + ", ".join(differ[:8]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--swap-partner", action="store_true",
                        help="deliberate fault: the partner term and its inverse change places")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    places = read_placement(arguments.def_file)
    spares = Spares(netlist, places, arguments.reach)
    functions = read_functions(arguments.liberty)
    plan = Plan(netlist, places, spares)
    plan.swap_partner = int(arguments.swap_partner)

    free = {cell: len(names) for cell, names in spares.free.items()}
    plan.report.append("spares free in the 1.0 layout: " + ", ".join(f"{cell} {count}" for cell, count in sorted(free.items())))

    plan_aligner(plan)
    plan_identity(plan, functions)
    plan_scan(plan, 16)
    patched = Netlist(arguments.patched)
    check_registers(plan, patched)
    check_plan(plan, patched, functions, r"^u_(align|regs\.u_apb)\.")

    for name, cell, purpose, distance in spares.used:
        plan.report.append(f"spare {name:32} {cell:16} {distance:6.1f} um  {purpose}")
    plan.report.append(f"spares used: {len(spares.used)}, nets added: {len(plan.nets)}")

    with open(arguments.edits, "w") as handle:
        handle.write("# Generated by eco/plan_eco1.py from the 1.0 final netlist and DEF\n")
        handle.write("\n".join(plan.lines) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(plan.report) + "\n")
    print("\n".join(plan.report))


if __name__ == "__main__":
    main()
