#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def def_statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [" ".join(part.split()) for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    layout["dbu"] = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(v) / layout["dbu"] for v in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
    layout["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            components[name] = (master, int(place.group(2)) / layout["dbu"],
                                int(place.group(3)) / layout["dbu"], place.group(4))
        else:
            components[name] = (master, None, None, None)
    layout["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = words[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if len(places) == 1:
            places = places * len(layers)
        shapes = list(zip(layers, places)) or [(None, None)]
        for layer, place in shapes:
            box = None
            if layer and place:
                turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
                        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[place[2]]
                corners = [turn(int(layer[1]), int(layer[2])), turn(int(layer[3]), int(layer[4]))]
                xs = [int(place[0]) + c[0] for c in corners]
                ys = [int(place[1]) + c[1] for c in corners]
                box = tuple(v / layout["dbu"] for v in (min(xs), min(ys), max(xs), max(ys)))
            pins.setdefault(name, []).append({
                "layer": layer[0] if layer else None,
                "x": (box[0] + box[2]) / 2 if box else None,
                "y": (box[1] + box[3]) / 2 if box else None,
                "box": box,
                "use": use.group(1) if use else "SIGNAL",
            })
    layout["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[words[1]] = [(inst, pin) for inst, pin in connections if not re.match(r"-?\d+$", inst)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    layout["nets"] = nets
    layout["routed_layers"] = routed_layers
    return layout


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def cell_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(layout):
    if not layout["rows"]:
        return None
    dbu = layout["dbu"]
    return (min(r[0] for r in layout["rows"]) / dbu, min(r[1] for r in layout["rows"]) / dbu,
            max(r[2] for r in layout["rows"]) / dbu, None)


def check_utilization(report, floorplan, settings, sizes):
    die = floorplan["die"]
    margin = float(settings["core_margin"])
    rows = floorplan["rows"]
    if not rows:
        report.item("utilization", False, "the floorplan has no rows")
        return
    dbu = floorplan["dbu"]
    row_height = float(settings["row_height"])
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = {c[0] for c in floorplan["components"].values() if c[0] not in sizes}
    if missing:
        report.item("utilization", False, f"no LEF size for {sorted(missing)[:5]}")
        return
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan["components"].values())
    target = float(settings["utilization"])
    used = area / core_area
    report.item("utilization", abs(used - target) <= 0.02,
                f"{100 * used:.1f}% of a {core_area / 1e6:.3f} mm2 core, target {100 * target:.0f}% +- 2")
    report.item("core margin", core[0] >= margin - 1 and die[2] - core[2] >= margin - 1,
                f"core {core[0]:.2f} to {core[2]:.2f} um in a die of {die[2]:.2f} um")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.item("aspect ratio", (core[2] - core[0]) > (core[3] - core[1]),
                f"{aspect:.2f}, long axis west to east (plan {settings['aspect_ratio']})")


def check_outline(report, placed, settings, row_height):
    die_w, die_h = (float(v) for v in settings["die_size"])
    core_w, core_h = (float(v) for v in settings["core_size"])
    die = placed["die"]
    rows = placed["rows"]
    if not rows:
        report.item("frozen outline", False, "the placed design has no rows")
        return
    dbu = placed["dbu"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu + row_height)
    wanted_core = ((die_w - core_w) / 2, (die_h - core_h) / 2, (die_w + core_w) / 2, (die_h + core_h) / 2)
    die_ok = all(abs(a - b) < 0.005 for a, b in zip(die, (0.0, 0.0, die_w, die_h)))
    core_ok = all(abs(a - b) < 0.005 for a, b in zip(core, wanted_core))
    report.item("frozen outline", die_ok and core_ok,
                f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[0]:.2f}, {core[1]:.2f} to "
                f"{core[2]:.2f}, {core[3]:.2f} um; frozen die {die_w:.2f} x {die_h:.2f} um with a centred "
                f"{core_w:.2f} x {core_h:.2f} um core")


def check_macros(report, placed, settings, sizes):
    sram = settings["sram_cell"]
    halo = float(settings["macro_halo"])
    macros = {n: c for n, c in placed["components"].items() if c[0] == sram}
    lanes = defaultdict(dict)
    for name, component in macros.items():
        match = re.match(r"u_lane\\?\[(\d+)\\?\]\.(\w+)\.", name)
        if not match:
            report.item("macro names", False, f"{name} is not in a lane")
            continue
        lanes[int(match.group(1))][match.group(2)] = component
    order = settings["macro_order"]
    report.item("macro count", len(macros) == 5 * len(lanes) and len(lanes) > 0,
                f"{len(macros)} macros in {len(lanes)} lanes")

    report.item("macro orientation", all(c[3] == "N" for c in macros.values()),
                ", ".join(sorted({f"{c[3]}" for c in macros.values()})) + " (R0 is N)")
    for lane, units in sorted(lanes.items()):
        by_x = [unit for unit, _ in sorted(units.items(), key=lambda item: item[1][1])]
        report.item(f"lane {lane} strip order", by_x == order, " ".join(by_x))
    heights = [min(c[2] for c in lanes[lane].values()) for lane in sorted(lanes)]
    report.item("lane order", heights == sorted(heights, reverse=True),
                "lane 0 at the north" if heights == sorted(heights, reverse=True) else f"strip heights {heights}")

    keep_outs = [(c[1] - halo, c[2] - halo, cell_box(c, sizes)[2] + halo, cell_box(c, sizes)[3] + halo)
                 for c in macros.values()]
    intruders = []
    for name, component in placed["components"].items():
        master = component[0]
        if master == sram or component[1] is None or master not in sizes:
            continue
        box = cell_box(component, sizes)
        if any(overlaps(box, keep) for keep in keep_outs):
            intruders.append(name)
    report.item("macro keep-out", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [n for n, c in placed["components"].items() if c[1] is None]
    report.item("placement", not unplaced, f"{len(unplaced)} unplaced instances")


def edge_of(pin, die):
    box = pin["box"]
    if box is None:
        return None
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def check_pins(report, placed, settings):
    die = placed["die"]
    middle_y = (die[1] + die[3]) / 2
    third = (die[2] - die[0]) / 3
    rules = [
        ("receive A", r"rxa_", lambda p, e: e == "west" and p["y"] > middle_y),
        ("receive B", r"rxb_", lambda p, e: e == "west" and p["y"] < middle_y),
        ("core clock", r"(clk|rst_n)$", lambda p, e: e == "west"),
        ("merged", r"tx_", lambda p, e: e == "east"),
        ("APB", r"(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)",
         lambda p, e: e == "south" and p["x"] < die[0] + third),
        ("TAP", r"(tck|trst_n|tms|tdi|tdo|tdo_en)$",
         lambda p, e: e == "south" and die[0] + third <= p["x"] <= die[0] + 2 * third),
        ("test", r"(test_mode|scan_en|scan_in|scan_out)",
         lambda p, e: e == "south" and p["x"] > die[0] + 2 * third),
    ]
    low, high = settings["signal_layers"].split("-")
    allowed = [f"Metal{i}" for i in range(int(low[-1]), int(high[-1]) + 1)]
    for label, pattern, rule in rules:
        names = [n for n in placed["pins"] if re.match(pattern, n)]
        wrong = [n for n in names for p in placed["pins"][n] if not rule(p, edge_of(p, die))]
        report.item(f"pins {label}", bool(names) and not wrong,
                    f"{len(names)} pins" + (f", misplaced: {' '.join(sorted(wrong)[:6])}" if wrong else "")
                    if names else "no such pins")
    signal = [(n, p) for n, shapes in placed["pins"].items() for p in shapes if p["use"] not in ("POWER", "GROUND")]
    high_pins = sorted({n for n, p in signal if p["layer"] not in allowed})
    report.item("signal pin layers", not high_pins,
                f"all on {low} to {high}" if not high_pins else f"above {high}: {' '.join(high_pins[:6])}")
    count = int(settings["supply_pins"])
    for supply in ("VDD", "VSS"):
        shapes = placed["pins"].get(supply, [])
        good = [p for p in shapes if p["layer"] == "TopMetal2" and edge_of(p, die) == "north"]
        report.item(f"supply pins {supply}", len(good) == count == len(shapes),
                    f"{len(good)} of {len(shapes)} on TopMetal2 at the north edge, {count} wanted")


# Signals may use Metal1 to Metal5, and Metal1 also serves pin access
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def check_routing_layers(report, placed, settings):
    low, high = settings["signal_layers"].split("-")
    allowed = set(SIGNAL_LAYERS)
    report.item("routing layer setting", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                f"signals on {settings['signal_layers']}, within Metal1 to Metal5")
    extra = placed["routed_layers"] - allowed
    report.item("routed layers", not extra,
                "no signal wiring outside the range" if not extra else f"wiring on {sorted(extra)}")


def check_chains(report, placed, settings):
    components = placed["components"]
    # Spare flops serve later changes and stay off the chains, scan flops
    # among them, until a change joins one to a chain
    spare = {n for n in components if n.startswith("spare_")}
    flops = {n for n, c in components.items() if c[0].startswith("sg13g2_sdf") and n not in spare}
    spares = [n for n, c in components.items() if re.match(r"sg13g2_s?df", c[0]) and n in spare]
    plain = [n for n, c in components.items() if re.match(r"sg13g2_df", c[0]) and n not in spare]
    report.item("scan flops", not plain and bool(flops),
                f"{len(flops)} scan flops, {len(plain)} without scan, {len(spares)} spare flops")

    loads = defaultdict(list)
    output_net = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            elif inst in components:
                master = components[inst][0]
                if pin in ("Q", "X") or (pin == "Y" and "inv" in master):
                    output_net[inst] = net
                else:
                    loads[net].append((inst, pin))

    def next_stops(net):
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif pin == "SCD":
                    stops.append((inst, pin))
                elif re.match(r"sg13g2_(buf|dlygate|inv)_", components[inst][0]) and inst in output_net:
                    queue.append(output_net[inst])
        return stops

    port_net = {pin: net for net, connections in placed["nets"].items()
                for inst, pin in connections if inst == "PIN"}
    chains = sorted((p for p in placed["pins"] if p.startswith("scan_in")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    wanted = sum(int(v) for v in settings["scan_chains"][1::2])
    report.item("chain count", len(chains) == wanted, f"{len(chains)} scan inputs, {wanted} chains planned")

    on_chain = defaultdict(int)
    for scan_in in chains:
        index = re.search(r"\d+", scan_in).group()
        net, members, problem = port_net.get(scan_in), [], None
        while problem is None:
            stops = next_stops(net) if net else []
            if len(stops) != 1:
                problem = f"{len(stops)} next stops after {members[-1] if members else scan_in}"
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problem = f"ends at {pin}"
                break
            if inst in members:
                problem = f"loops at {inst}"
                break
            members.append(inst)
            on_chain[inst] += 1
            net = output_net.get(inst)
        last = members[-1] if members else ""
        if problem is None and re.search(r"stage1", last):
            problem = f"ends on the synchronizer stage {last}"
        report.item(f"chain {index}", problem is None and bool(members),
                    f"{len(members)} flops" + (f", {problem}" if problem else ""))
    missing = sorted(flops - set(on_chain))
    twice = sorted(n for n, count in on_chain.items() if count > 1)
    report.item("flops on chains", not missing and not twice,
                f"{len(flops) - len(missing)} of {len(flops)} on a chain"
                + (f", off chains: {' '.join(missing[:4])}" if missing else "")
                + (f", twice: {' '.join(twice[:4])}" if twice else ""))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pdk", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        kit = Path(args.pdk) / "ihp-sg13g2/libs.ref"
        sizes = read_lef_sizes([kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                                kit / f"sg13g2_sram/lef/{settings['sram_cell']}.lef"])
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(report, floorplan, settings, sizes)
        check_outline(report, placed, settings, float(settings["row_height"]))
        check_macros(report, placed, settings, sizes)
        check_pins(report, placed, settings)
        check_routing_layers(report, placed, settings)
        check_chains(report, placed, settings)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        report.item("check", False, f"could not run: {error!r}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
