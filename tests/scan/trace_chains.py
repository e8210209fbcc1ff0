#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py
# Scan chains traced through the final netlist
# ===========================================================================

import argparse
import math
import re
import sys

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
CLOCKS = ("clk", "pclk", "tck")

NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")


def clean(name):
    return name.strip()


def read_netlist(path):
    instances = {}
    drivers = {}
    loads = {}
    aliases = {}
    with open(path) as handle:
        text = handle.read()
    module = text.find("module tubeworm4")
    if module < 0:
        sys.exit(f"trace_chains: no module tubeworm4 in {path}")
    header = text.find(";", module)
    statement = []
    for line in text[header + 1:].splitlines():
        if not statement and line.lstrip().startswith(("input", "output", "wire", "module", "endmodule", "//")):
            continue
        if not statement:
            match = ASSIGN.match(line)
            if match:
                aliases[clean(match.group(2))] = clean(match.group(1))
                continue
        if not line.strip():
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        body = " ".join(statement)
        statement = []
        match = INSTANCE.match(body)
        if not match:
            sys.exit(f"trace_chains: unparsed statement: {body[:120]}")
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if statement:
        sys.exit("trace_chains: netlist ends inside a statement")
    return instances, drivers, loads, aliases


# ---------------------------------------------------------------------------
# Clock of each flop
# ---------------------------------------------------------------------------

def clock_origin(net, instances, drivers, memo):
    seen = []
    inversions = 0
    while net not in CLOCKS:
        if net in memo:
            clock, more = memo[net]
            inversions += more
            break
        seen.append((net, inversions))
        if net not in drivers or len(seen) > 200:
            return None, 0
        inst, _ = drivers[net]
        master, pins = instances[inst]
        if INVERTER.match(master):
            inversions += 1
            net = pins.get("A")
        elif PASS_THROUGH.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            return None, 0
        if net is None:
            return None, 0
    else:
        clock = net
    for node, before in seen:
        memo[node] = (clock, inversions - before)
    return clock, inversions


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def next_stage(net, instances, loads, aliases, port):
    """Scan inputs and the scan output reached from a net through buffers."""
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        node, inversions = stack.pop()
        if node in visited:
            continue
        visited.add(node)
        if aliases.get(node) == port or node == port:
            found.append(("port", port, inversions))
        for inst, pin in loads.get(node, []):
            master, pins = instances[inst]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst, inversions))
            elif PASS_THROUGH.match(master) and pin == "A" and "X" in pins:
                stack.append((pins["X"], inversions))
            elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions + 1))
    return found


def trace(path, chains):
    instances, drivers, loads, aliases = read_netlist(path)
    flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    memo = {}
    results = []
    on_chain = set()
    failures = 0
    for index in range(chains):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        net = port_in
        members = []
        inversions = 0
        problem = None
        while True:
            found = next_stage(net, instances, loads, aliases, port_out)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found[:4]) or "nothing"
                problem = f"after {members[-1] if members else port_in} the chain reaches {names}"
                break
            kind, name, more = found[0]
            inversions += more
            if kind == "port":
                break
            if name in on_chain or len(members) > len(flops):
                problem = f"{name} is reached twice"
                break
            on_chain.add(name)
            members.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                problem = f"{name} has no Q net"
                break
        # A bit driven a quarter period after a rising edge is taken by each
        # flop at its next active edge, and scan_out is read an eighth of a
        # period before the next rising edge
        clocks = set()
        rising = 0
        time = 0.25
        for name in members:
            clock, flips = clock_origin(instances[name][1].get("CLK"), instances, drivers, memo)
            clocks.add(clock)
            if flips % 2 == 0:
                rising += 1
                time = math.floor(time) + 1.0
            else:
                time = math.floor(time + 0.5) + 0.5
        latency = math.ceil(time - 0.875)
        if problem is None and (len(clocks) != 1 or None in clocks):
            problem = "clocks " + ", ".join(sorted(str(clock) for clock in clocks))
        if problem is None and not members:
            problem = "no flops"
        if problem:
            failures += 1
        results.append((index, members, clocks, rising, latency, inversions % 2, problem))
    # Spare flops stay off the chains until an ECO uses one, with their scan
    # enable tied low; any other flop off the chains is a fault
    loose, spares = [], []
    for name in flops:
        if name in on_chain:
            continue
        enable = instances[name][1].get("SCE")
        driver = drivers.get(enable, (None, None))[0]
        if name.startswith("spare_") and driver and instances[driver][0] == "sg13g2_tielo":
            spares.append(name)
        else:
            loose.append(name)
    return results, len(flops), loose, spares, failures


# ---------------------------------------------------------------------------
# Report and table for the testbench
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True, help="include file for the testbench")
    args = parser.parse_args()

    results, total, loose, spares, failures = trace(args.netlist, args.chains)
    print(f"{'chain':>5}  {'clock':<5}  {'flops':>6}  {'rising':>6}  {'cycles':>6}  {'inverted':>8}  result")
    for index, members, clocks, rising, latency, inverted, problem in results:
        clock = "/".join(sorted(str(clock) for clock in clocks)) or "-"
        print(f"{index:>5}  {clock:<5}  {len(members):>6}  {rising:>6}  {latency:>6}  {inverted:>8}  "
              f"{problem or 'traced'}")
    traced = sum(len(item[1]) for item in results)
    print(f"scan flops {total}, on chains {traced}, unused spares with scan enable tied low {len(spares)}, "
          f"on no chain {len(loose)}")
    for name in loose[:10]:
        print(f"  on no chain: {name}")
    if loose:
        failures += 1

    with open(args.table, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        for key, column in (("CHAIN_CLOCK", lambda item: CLOCKS.index(next(iter(item[2])))
                             if len(item[2]) == 1 and None not in item[2] else 0),
                            ("CHAIN_LENGTH", lambda item: len(item[1])),
                            ("CHAIN_LATENCY", lambda item: item[4]),
                            ("CHAIN_INVERTED", lambda item: item[5])):
            values = ", ".join(str(column(item)) for item in results)
            handle.write(f"localparam int {key} [CHAINS] = '{{{values}}};\n")

    if failures:
        print(f"trace_chains: FAIL, {failures} problems")
        return 1
    print("trace_chains: every chain traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
