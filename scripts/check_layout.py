#!/usr/bin/env python3
# ===========================================================================
# check_layout.py
# Final layout against the requirements' layout targets
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

ASPECT_RANGE        = (1.5, 1.7)
UTILIZATION_TARGET  = 0.62
UTILIZATION_MARGIN  = 0.02
DECAP_SHARE         = 0.5
SPARE_SHARE_RANGE   = (0.008, 0.015)
SPARE_REACH         = 250.0
SPARE_GRID          = 10.0
TM2_WIDE            = 5.0
TM2_SPACING         = 5.0
TM2_RUN             = 50.0
SUPPLY_PINS         = 6
PORT_REGISTER_REACH = 100.0
SIGNAL_LAYERS       = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SIGNAL_CUTS         = ("Via1", "Via2", "Via3", "Via4")

SPARE_NAME = re.compile(r"^spare_(\d+)_")
PHYSICAL   = re.compile(r"^sg13g2_(fill|decap|antenna)")
DECAP      = re.compile(r"^sg13g2_decap_")
PORT_PIN   = re.compile(r"^(rxa_|rxb_|tx_)")
PASS_CELL  = re.compile(r"^sg13g2_(buf|dlygate)\w*_\d+$")
SCAN_PASS  = re.compile(r"^sg13g2_(buf|dlygate|inv)\w*_\d+$")
REGISTER   = re.compile(r"^sg13g2_(s?df|sdf)\w*$")
SCAN_PORT  = re.compile(r"^scan_(in|out)\[(\d+)\]$")
CHAIN_END  = re.compile(r"\bchain (\d+) ends on ([A-Za-z_]\w*(?:\[\d+\])?)")
REACH_ROW  = re.compile(r"(\d+(?:\.\d+)?) um from a group centre")
DECAP_ROW  = re.compile(r"(\d+\.\d+)% of the free row area")
TIE_CELL   = re.compile(r"^sg13g2_tie(lo|hi)$")
TIE_LEVEL  = {"L_LO": "low", "L_HI": "high"}
OUTPUT_PIN = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
LISTED_ITEMS = ("scan_chain_end", "spare_reach", "decap")

APB_PORTS  = {"pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"}
TAP_PORTS  = {"tck", "trst_n", "tms", "tdi", "tdo", "tdo_en"}
TEST_PORTS = {"test_mode", "scan_en", "scan_in", "scan_out"}


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Macro sizes, classes and input pins, and the rectangles of each fixed
    via by layer."""
    sizes, blocks, vias, inputs = {}, set(), {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"LEF {path} is missing")
        macro = via = layer = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                inputs[macro] = set()
            elif words[0].upper() == "VIA" and len(words) > 1 and macro is None:
                via, layer = words[1], None
                vias[via] = {}
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                if words[1] == via:
                    via = None
                if words[1] == pin:
                    pin = None
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and len(words) > 1 and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif macro and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif via and words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                vias[via].setdefault(layer, [])
            elif via and layer and words[0] == "RECT" and len(words) >= 5:
                vias[via][layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
    return sizes, blocks, vias, inputs


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

ORIENT = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),  "W":  lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),   "FW": lambda x, y: (-y, -x),
}


def statements(handle, first):
    """DEF statements of one section, joined and split at ';'."""
    words = first
    for line in handle:
        if line.startswith("END "):
            if words.strip():
                yield words
            return
        words += " " + line.strip()
        while ";" in words:
            statement, words = words.split(";", 1)
            if statement.strip():
                yield statement.strip()
    raise InputError("a DEF section has no END")


def read_def(path, want_nets=False):
    if not Path(path).is_file():
        raise InputError(f"DEF {path} is missing")
    layout = {"rows": [], "components": {}, "pins": [], "blockages": [], "vias": {},
              "special": [], "fills": [], "signal_layers": set(), "signal_vias": set(),
              "signal_tm2": [], "sections": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout["dbu"] = float(words[3])
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif key == "ROW":
                _, _, site, x, y, orient, _, count_x, _, count_y, _, step_x, step_y = words[:13]
                layout["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), site))
            elif key == "VIAS":
                layout["sections"].add(key)
                for statement in statements(handle, ""):
                    name = statement.split()[1]
                    layout["vias"][name] = statement
            elif key == "COMPONENTS":
                layout["sections"].add(key)
                for statement in statements(handle, ""):
                    parts = statement.split()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                    layout["components"][parts[1]] = (parts[2], location)
            elif key == "PINS":
                layout["sections"].add(key)
                for statement in statements(handle, ""):
                    layout["pins"].extend(pin_shapes(statement))
            elif key == "BLOCKAGES":
                layout["sections"].add(key)
                for statement in statements(handle, ""):
                    if "PLACEMENT" in statement and "PARTIAL" not in statement and "SOFT" not in statement:
                        numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
                                   for value in value]
                        layout["blockages"].append(tuple(numbers[:4]))
            elif key == "FILLS":
                layout["sections"].add(key)
                for statement in statements(handle, ""):
                    match = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                    if match and match.group(1) == "TopMetal2":
                        layout["fills"].append(tuple(int(value) for value in match.groups()[1:]))
            elif key == "SPECIALNETS":
                layout["sections"].add(key)
                for statement in statements(handle, ""):
                    layout["special"].append(statement)
            elif key == "NETS":
                layout["sections"].add(key)
                if want_nets:
                    read_nets(handle, layout)
                else:
                    for statement in statements(handle, ""):
                        pass
    for needed in ("dbu", "die"):
        if needed not in layout:
            raise InputError(f"{path} has no {needed.upper()}")
    if not layout["rows"]:
        raise InputError(f"{path} has no rows")
    return layout


ROUTE_START = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)(.*)$")
ROUTE_SKIP = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "+", "*", "(", ")",
              "ROUTED", "FIXED", "COVER", "NEW", "USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE"}


def read_nets(handle, layout):
    """Connections, layers, vias and TopMetal2 wires of the regular nets."""
    width = {"TopMetal2": 2000}
    connections = layout.setdefault("connections", {})
    net = None
    for line in handle:
        if line.startswith("END NETS"):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            connections[net] = []
        match = ROUTE_START.match(line)
        if not match:
            if net is not None and not stripped.startswith("+"):
                connections[net].extend(re.findall(r"\( (\S+) (\S+) \)", stripped))
            continue
        net = None
        layer, rest = match.group(1), match.group(2)
        layout["signal_layers"].add(layer)
        for word in re.findall(r"[A-Za-z_][\w\[\]$]*", rest):
            if word not in ROUTE_SKIP:
                layout["signal_vias"].add(word)
        if layer == "TopMetal2":
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", rest)
            layout["signal_tm2"].append((points, width["TopMetal2"]))
    raise InputError("NETS has no END")


def pin_shapes(statement):
    """Each port of a pin as (name, net, use, layer, box)."""
    name = statement.split()[1]
    net = re.search(r"\+ NET (\S+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = []
    for port in re.split(r"\+ PORT", statement):
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not layer or not place:
            continue
        x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        corners = [ORIENT[orient](int(layer.group(2)), int(layer.group(3))),
                   ORIENT[orient](int(layer.group(4)), int(layer.group(5)))]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        shapes.append((name, net.group(1) if net else name, use.group(1) if use else "SIGNAL",
                       layer.group(1), box))
    if not shapes:
        raise InputError(f"pin {name} has no placed shape")
    return shapes


def core_box(layout):
    rows = layout["rows"]
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] for row in rows)
    return x0, y0, x1, y1


def row_height(layout):
    heights = sorted({b[1] - a[1] for a, b in zip(sorted(layout["rows"], key=lambda r: r[1]),
                                                 sorted(layout["rows"], key=lambda r: r[1])[1:])
                      if b[1] > a[1]})
    if not heights:
        raise InputError("row height cannot be found")
    return heights[0]


def area(master, sizes):
    if master not in sizes:
        raise InputError(f"no LEF size for {master}")
    width, height = sizes[master]
    return width * height


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.lines = 0
        self.listed = []

    def line(self, name, passed, figure, listed=False):
        status = "FAIL" if not passed else "LISTED MISS" if listed else "PASS"
        print(f"{name:<22} {figure}  {status}")
        self.lines += 1
        if not passed:
            self.failed += 1
        elif listed:
            self.listed.append(name)


def check_aspect(report, final, settings):
    x0, y0, x1, y1 = core_box(final)
    ratio = (x1 - x0) / (y1 - y0 + row_height(final))
    passed = ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1]
    if "aspect_ratio" in settings:
        passed = passed and ASPECT_RANGE[0] <= float(settings["aspect_ratio"]) <= ASPECT_RANGE[1]
    dbu = final["dbu"]
    report.line("aspect", passed,
                f"core {(x1 - x0) / dbu:.2f} x {(y1 - y0 + row_height(final)) / dbu:.2f} um, "
                f"{ratio:.3f}:1 (limit {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")


def check_utilization(report, floorplan, sizes, blocks, settings):
    dbu = floorplan["dbu"]
    x0, y0, x1, y1 = core_box(floorplan)
    core = (x1 - x0) * (y1 - y0 + row_height(floorplan)) / dbu / dbu
    cells = macros = 0.0
    for master, _ in floorplan["components"].values():
        if PHYSICAL.match(master):
            continue
        if master in blocks:
            macros += area(master, sizes)
        else:
            cells += area(master, sizes)
    share = (cells + macros) / core
    passed = abs(share - UTILIZATION_TARGET) <= UTILIZATION_MARGIN and cells > 0
    if "utilization" in settings:
        passed = passed and abs(float(settings["utilization"]) - UTILIZATION_TARGET) <= UTILIZATION_MARGIN
    report.line("utilization", passed,
                f"({cells:.0f} cells + {macros:.0f} macros) / {core:.0f} um2 core = {100 * share:.1f}% "
                f"(target {100 * UTILIZATION_TARGET:.0f} +-{100 * UTILIZATION_MARGIN:.0f})")


def blocked_spans(row_y0, row_y1, boxes):
    spans = sorted((box[0], box[2]) for box in boxes if box[1] < row_y1 and box[3] > row_y0)
    merged = []
    for start, end in spans:
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def check_decap(report, placed, final, sizes, blocks, release, key, listed):
    """Free row area after placement: row area outside macros and hard
    placement blockages, less every placed cell. Decap area: every
    sg13g2_decap_* cell of the final layout. A share under the target passes
    only at or above the share that the release's row lists."""
    dbu = placed["dbu"]
    height = row_height(placed)
    macro_boxes = []
    for master, location in placed["components"].values():
        if master in blocks and location:
            width, tall = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            macro_boxes.append((x, y, x + round(width * dbu), y + round(tall * dbu)))
    boxes = macro_boxes + placed["blockages"]
    rows_area = 0.0
    for x, y, count_x, count_y, step_x, _ in placed["rows"]:
        row_x1 = x + count_x * step_x
        free = row_x1 - x
        for start, end in blocked_spans(y, y + height, boxes):
            free -= max(0, min(end, row_x1) - max(start, x))
        rows_area += free * height * max(count_y, 1)
    rows_area /= dbu * dbu
    cells = sum(area(master, sizes) for master, location in placed["components"].values()
                if master not in blocks and location)
    free = rows_area - cells
    decap = sum(area(master, sizes) for master, _ in final["components"].values() if DECAP.match(master))
    share = decap / free if free > 0 else 0.0
    detail = (f"{decap:.0f} um2 decap / ({rows_area:.0f} um2 open rows - {cells:.0f} um2 placed cells = "
              f"{free:.0f} um2 free) = {100 * share:.2f}% (at least {100 * DECAP_SHARE:.0f}%)")
    missed = share < DECAP_SHARE
    passed = free > 0
    if key is None or listed is None:
        passed = passed and not missed
        if missed and key is not None:
            detail += f", release {release} has no row {key}"
    elif not missed:
        passed = False
        detail += f", row {key} lists {listed:.2f}%, stale as the layout meets the share"
    elif round(100 * share, 2) < listed:
        passed = False
        detail += f", under the {listed:.2f}% that row {key} lists"
    else:
        detail += f", listed as a miss of release {release} by row {key}"
    report.line("decap", passed, detail, listed=missed and passed)


def check_spares(report, final, sizes, settings, release, key, listed):
    dbu = final["dbu"]
    groups = {}
    logic = 0
    for name, (master, location) in final["components"].items():
        if PHYSICAL.match(master):
            continue
        logic += 1
        match = SPARE_NAME.match(name)
        if not match:
            continue
        if not location:
            raise InputError(f"spare cell {name} is not placed")
        width, height = sizes[master] if master in sizes else (0.0, 0.0)
        box = (location[0] / dbu, location[1] / dbu, location[0] / dbu + width, location[1] / dbu + height)
        groups.setdefault(match.group(1), []).append(box)
    spares = sum(len(boxes) for boxes in groups.values())
    share = spares / logic if logic else 0.0
    report.line("spare share", SPARE_SHARE_RANGE[0] <= share <= SPARE_SHARE_RANGE[1],
                f"{spares} spare cells in {len(groups)} groups / {logic} instances without fill, decap "
                f"and diodes = {100 * share:.2f}% (limit {100 * SPARE_SHARE_RANGE[0]:.1f} to "
                f"{100 * SPARE_SHARE_RANGE[1]:.1f}%)")

    # Grid of core points
    core = [value / dbu for value in core_box(final)]
    core[3] += row_height(final) / dbu
    xs = numpy.append(numpy.arange(core[0], core[2], SPARE_GRID), core[2])
    ys = numpy.append(numpy.arange(core[1], core[3], SPARE_GRID), core[3])
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    grid_x, grid_y = grid_x.ravel(), grid_y.ravel()

    # A group's centre is the centre of the bounding box of its cells, ties
    # included. The distance to the nearest cell is shown for comparison.
    names = sorted(groups, key=int)
    if not names:
        report.line("spare reach", False, "no spare groups")
        return
    centres = numpy.array([((min(box[0] for box in groups[name]) + max(box[2] for box in groups[name])) / 2.0,
                            (min(box[1] for box in groups[name]) + max(box[3] for box in groups[name])) / 2.0)
                           for name in names])
    to_centre = numpy.full(grid_x.shape, numpy.inf)
    nearest = numpy.zeros(grid_x.shape, dtype=int)
    to_cell = numpy.full(grid_x.shape, numpy.inf)
    for index, name in enumerate(names):
        distance = numpy.hypot(grid_x - centres[index][0], grid_y - centres[index][1])
        closer = distance < to_centre
        to_centre[closer] = distance[closer]
        nearest[closer] = index
        for x0, y0, x1, y1 in groups[name]:
            dx = numpy.maximum(numpy.maximum(x0 - grid_x, grid_x - x1), 0.0)
            dy = numpy.maximum(numpy.maximum(y0 - grid_y, grid_y - y1), 0.0)
            numpy.minimum(to_cell, numpy.hypot(dx, dy), out=to_cell)
    worst = int(numpy.argmax(to_centre))
    measured = float(to_centre[worst])
    group = int(nearest[worst])
    detail = (f"furthest core point ({grid_x[worst]:.0f}, {grid_y[worst]:.0f}) {measured:.1f} um from a group "
              f"centre (group {names[group]} at ({centres[group][0]:.1f}, {centres[group][1]:.1f})), "
              f"{float(numpy.max(to_cell)):.1f} um from a group's nearest cell, {grid_x.size} points on a "
              f"{SPARE_GRID:.0f} um grid (limit {SPARE_REACH:.0f} um)")

    reach = float(settings.get("spare_reach", SPARE_REACH))
    passed = reach <= SPARE_REACH
    if not passed:
        detail += f", settings give {reach:.0f} um"
    missed = round(measured, 1) > SPARE_REACH
    if key is None:
        passed = passed and not missed
        if missed:
            detail += ", no release named, so no miss can be listed"
    elif listed is None:
        passed = passed and not missed
        if missed:
            detail += f", release {release} has no row {key}"
    elif not missed:
        passed = False
        detail += f", row {key} lists {listed:.1f} um, stale as the layout meets the reach"
    elif round(measured, 1) > listed:
        passed = False
        detail += f", beyond the {listed:.1f} um that row {key} lists"
    else:
        detail += f", listed as a miss of release {release} by row {key}"
    report.line("spare reach", passed, detail, listed=missed)


def check_spare_ties(report, final, inputs):
    """Every input of a spare cell not in use, but its clock, on a tie cell;
    a scan flop's scan enable on a low tie."""
    components = final["components"]
    drivers, loads, nets_of, _ = connectivity(final)

    def level(net):
        cells = drivers.get(net, []) if net else []
        if len(cells) == 1 and TIE_CELL.match(components[cells[0][0]][0]):
            return TIE_LEVEL[cells[0][1]]
        return None

    def in_use(name):
        for term, net in nets_of.get(name, {}).items():
            if term not in OUTPUT_PIN:
                continue
            if any(inst == "PIN" or not components[inst][0].startswith("sg13g2_antenna")
                   for inst, _ in final["connections"][net] if inst != name):
                return True
        return False

    spares, used, checked, flops, scan = 0, 0, 0, 0, 0
    faults = []
    for name, (master, _) in sorted(components.items()):
        if not SPARE_NAME.match(name) or TIE_CELL.match(master):
            continue
        spares += 1
        if master not in inputs:
            raise InputError(f"no LEF pins for {master}")
        if in_use(name):
            used += 1
            continue
        pins = nets_of.get(name, {})
        for term in sorted(inputs[master] - {"CLK"}):
            checked += 1
            tied = level(pins.get(term))
            if tied is None:
                faults.append(f"{name} {term} is not on a tie cell")
            elif term == "SCE" and tied != "low":
                faults.append(f"{name} SCE is tied {tied}")
        if REGISTER.match(master):
            flops += 1
            scan += {"SCE", "SCD"} <= inputs[master]
    report.line("spare ties", spares > 0 and not faults,
                f"{spares} spare cells, {used} in use, {checked} inputs of the others but clocks, {flops} flops "
                f"of which {scan} with scan, whose SCE must be tied low, {len(faults)} inputs not tied")
    for line in faults[:10]:
        print(f"  {line}")


def segment_boxes(statement, layer, vias):
    """Rectangles of one layer in a special net: wires, flush at their ends,
    and the pads of vias."""
    boxes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = part.split()
        if len(words) < 2:
            continue
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", part):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        via = re.search(r"\)\s+([A-Za-z_]\w*)\s*$", part.strip())
        if words[0] == layer and words[1].isdigit() and len(points) >= 2:
            half = int(words[1]) // 2
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ay == by:
                    boxes.append((min(ax, bx), ay - half, max(ax, bx), ay + half))
                else:
                    boxes.append((ax - half, min(ay, by), ax + half, max(ay, by)))
        if via and points:
            name = via.group(1)
            if name not in vias:
                raise InputError(f"via {name} is not defined")
            x, y = points[-1]
            for box in vias[name].get(layer, []):
                boxes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    return boxes


def via_shapes(final, lef_vias_text):
    """Each via's rectangles by layer, from the DEF's generated vias."""
    shapes = {}
    for name, statement in final["vias"].items():
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if not layers:
            raise InputError(f"via {name} has no layers")
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if not (size and spacing and enclosure and rowcol):
            raise InputError(f"via {name} is not a generated array")
        cut_x, cut_y = int(size.group(1)), int(size.group(2))
        gap_x, gap_y = int(spacing.group(1)), int(spacing.group(2))
        rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
        array_x = cols * cut_x + (cols - 1) * gap_x
        array_y = rows * cut_y + (rows - 1) * gap_y
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
        bottom, _, top = layers.groups()
        shapes[name] = {
            bottom: [(-(array_x // 2 + bottom_x), -(array_y // 2 + bottom_y),
                      array_x // 2 + bottom_x, array_y // 2 + bottom_y)],
            top: [(-(array_x // 2 + top_x), -(array_y // 2 + top_y), array_x // 2 + top_x, array_y // 2 + top_y)],
        }
    shapes.update(lef_vias_text)
    return shapes


def check_top_metal2(report, final, via_table):
    dbu = final["dbu"]
    shapes = []
    for statement in final["special"]:
        net = statement.split()[1]
        for box in segment_boxes(statement, "TopMetal2", via_table):
            shapes.append((net, "strap", box))
    for name, net, use, layer, box in final["pins"]:
        if layer == "TopMetal2":
            shapes.append((net, "pin", box))
    for box in final["fills"]:
        shapes.append(("fill", "fill", box))
    for points, width in final["signal_tm2"]:
        (ax, ay), (bx, by) = points[0], points[-1]
        ax, ay = int(ax), int(ay)
        bx = ax if bx == "*" else int(bx)
        by = ay if by == "*" else int(by)
        half = width // 2
        shapes.append(("signal", "wire", (min(ax, bx) - half, min(ay, by) - half,
                                          max(ax, bx) + half, max(ay, by) + half)))

    wide_limit = TM2_WIDE * dbu
    run_limit = TM2_RUN * dbu
    space_limit = TM2_SPACING * dbu
    long_shapes = [shape for shape in shapes
                   if max(shape[2][2] - shape[2][0], shape[2][3] - shape[2][1]) > run_limit]
    worst = None
    faults = []
    pairs = 0
    for i, (net_a, kind_a, a) in enumerate(long_shapes):
        for net_b, kind_b, b in long_shapes[i + 1:]:
            width_a = min(a[2] - a[0], a[3] - a[1])
            width_b = min(b[2] - b[0], b[3] - b[1])
            if max(width_a, width_b) <= wide_limit:
                continue
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if gap_x <= 0 and gap_y <= 0:
                continue
            if gap_x > 0 and gap_y > 0:
                continue
            gap = gap_x if gap_x > 0 else gap_y
            run = -gap_y if gap_x > 0 else -gap_x
            if run <= run_limit:
                continue
            pairs += 1
            if worst is None or gap < worst[0]:
                worst = (gap, net_a, kind_a, net_b, kind_b, run)
            if gap < space_limit:
                faults.append((gap, net_a, kind_a, a, net_b, kind_b, b))
    detail = f"{len(shapes)} TopMetal2 shapes, {pairs} wide pairs side by side over {TM2_RUN:.0f} um"
    if worst:
        detail += f", least gap {worst[0] / dbu:.2f} um ({worst[1]} {worst[2]} to {worst[3]} {worst[4]})"
    detail += f", {len(faults)} under {TM2_SPACING:.0f} um"
    report.line("TopMetal2 spacing", not faults and bool(shapes), detail)
    for gap, net_a, kind_a, a, net_b, kind_b, b in faults[:5]:
        print(f"  {gap / dbu:.2f} um between {net_a} {kind_a} {[v / dbu for v in a]} "
              f"and {net_b} {kind_b} {[v / dbu for v in b]}")


def side_of(box, die):
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def check_pins(report, final):
    die = final["die"]
    middle = (die[1] + die[3]) / 2.0
    counted = 0
    wrong = []
    for name, net, use, layer, box in final["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        side, x, y = side_of(box, die)
        if base.startswith("rxa_"):
            expected, ok = "west, upper half", side == "west" and y >= middle
        elif base.startswith("rxb_"):
            expected, ok = "west, lower half", side == "west" and y < middle
        elif base in ("clk", "rst_n"):
            expected, ok = "west", side == "west"
        elif base.startswith("tx_"):
            expected, ok = "east", side == "east"
        elif base in APB_PORTS | TAP_PORTS | TEST_PORTS:
            expected, ok = "south", side == "south"
        else:
            expected, ok = "a known port", False
        counted += 1
        if not ok:
            wrong.append(f"{name} on {side} at ({x / final['dbu']:.0f}, {y / final['dbu']:.0f}), "
                         f"expected {expected}")
    report.line("pin sides", counted > 0 and not wrong,
                f"{counted} signal pins, {len(wrong)} on a wrong side")
    for line in wrong[:10]:
        print(f"  {line}")


def connectivity(final):
    """Drivers and loads of each net, the nets of each cell and the nets of
    each pin, built once from the final DEF."""
    if "drivers" not in final:
        if "connections" not in final:
            raise InputError("the final DEF's connections were not read")
        drivers, loads, nets_of, pin_nets = {}, {}, {}, {}
        for net, connections in final["connections"].items():
            for inst, term in connections:
                if inst == "PIN":
                    pin_nets.setdefault(term, set()).add(net)
                    continue
                nets_of.setdefault(inst, {})[term] = net
                side = drivers if term in OUTPUT_PIN else loads
                side.setdefault(net, []).append((inst, term))
        final.update(drivers=drivers, loads=loads, nets_of=nets_of, pin_nets=pin_nets)
    return final["drivers"], final["loads"], final["nets_of"], final["pin_nets"]


def pin_net(final, pin):
    nets = sorted(connectivity(final)[3].get(pin, ()))
    if len(nets) != 1:
        raise InputError(f"pin {pin} is on {len(nets)} nets")
    return nets[0]


def port_path(final, pin, output):
    """Cells from a port pin through buffers and delay cells to its register."""
    components = final["components"]
    drivers, loads, nets_of, _ = connectivity(final)
    path, net = [], pin_net(final, pin)
    for _ in range(16):
        if output:
            cells = [inst for inst, _ in drivers.get(net, [])]
        else:
            cells = [inst for inst, _ in loads.get(net, []) if not components[inst][0].startswith("sg13g2_antenna")]
        if len(cells) != 1:
            return path, f"{len(cells)} cells on net {net}"
        inst = cells[0]
        master = components[inst][0]
        path.append(inst)
        if REGISTER.match(master):
            return path, None
        if not PASS_CELL.match(master):
            return path, f"reaches {master} {inst} before a register"
        net = nets_of[inst].get("A" if output else "X")
        if net is None:
            return path, f"{inst} has no {'input' if output else 'output'} net"
    return path, "no register within 16 cells"


def check_port_registers(report, final, sizes):
    connectivity(final)
    dbu = final["dbu"]
    worst, faults, counted = (0.0, ""), [], 0
    for name, net, use, layer, box in final["pins"]:
        if use in ("POWER", "GROUND") or not PORT_PIN.match(name):
            continue
        counted += 1
        pin_x, pin_y = (box[0] + box[2]) / 2.0 / dbu, (box[1] + box[3]) / 2.0 / dbu
        path, problem = port_path(final, name, name.startswith("tx_"))
        if problem:
            faults.append(f"{name}: {problem}")
        for inst in path:
            master, location = final["components"][inst]
            if location is None:
                faults.append(f"{name}: {inst} is not placed")
                continue
            width, height = sizes[master]
            distance = (abs(location[0] / dbu + width / 2 - pin_x) + abs(location[1] / dbu + height / 2 - pin_y))
            if distance > worst[0]:
                worst = (distance, f"{name} to {inst}")
            if distance > PORT_REGISTER_REACH:
                faults.append(f"{name}: {inst} is {distance:.0f} um from the pin")
    report.line("port registers", counted > 0 and not faults,
                f"{counted} receive and merged pins, farthest cell {worst[0]:.1f} um ({worst[1]}), "
                f"limit {PORT_REGISTER_REACH:.0f} um, {len(faults)} faults")
    for line in faults[:10]:
        print(f"  {line}")


def scan_trace(final, pin, forward):
    """Register reached from a scan port through buffers, delay cells and
    inverters: at its scan input from scan_in, at its output from scan_out."""
    components = final["components"]
    drivers, loads, nets_of, pin_nets = connectivity(final)
    if len(pin_nets.get(pin, ())) != 1:
        return None, f"is on {len(pin_nets.get(pin, ()))} nets"
    net = next(iter(pin_nets[pin]))
    for _ in range(16):
        if forward:
            cells = [(inst, term) for inst, term in loads.get(net, [])
                     if not components[inst][0].startswith("sg13g2_antenna")]
        else:
            cells = drivers.get(net, [])
        if len(cells) != 1:
            return None, f"{len(cells)} {'loads' if forward else 'drivers'} on net {net}"
        inst, term = cells[0]
        master = components[inst][0]
        if REGISTER.match(master):
            if forward and term != "SCD":
                return None, f"reaches {inst} at {term}, not at its scan input"
            return inst, None
        if not SCAN_PASS.match(master) or (forward and term != "A"):
            return None, f"reaches {master} {inst} at {term} before a register"
        pins = nets_of[inst]
        net = pins.get("X", pins.get("Y")) if forward else pins.get("A")
        if net is None:
            return None, f"{inst} has no {'output' if forward else 'input'} net"
    return None, "no register within 16 cells"


def port_registers(final):
    """Register of each receive and merged pin, found as for the port
    register item, and the pins whose register was not found."""
    registers, unknown = {}, []
    names = sorted({shape[0] for shape in final["pins"]
                    if shape[2] not in ("POWER", "GROUND") and PORT_PIN.match(shape[0])})
    for name in names:
        path, problem = port_path(final, name, name.startswith("tx_"))
        if problem:
            unknown.append(f"{name}: {problem}")
        else:
            registers.setdefault(path[-1], []).append(name)
    return registers, unknown


def read_listed(path, release):
    """Rows of the list of misses that name the release checked, by item."""
    if release is None:
        return None, {}
    if not Path(path).is_file():
        raise InputError(f"list of misses {path} is missing")
    suffix = re.sub(r"\W", "_", release)
    row_key = re.compile(rf"^({'|'.join(LISTED_ITEMS)})_(\w+)$")
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if words[0].startswith("fill_timing_"):
            continue
        match = row_key.match(words[0])
        if not match:
            raise InputError(f"line {number} of {path} names no known item")
        if match.group(2) != suffix:
            continue
        if match.group(1) in rows:
            raise InputError(f"{path} has more than one row {words[0]}")
        rows[match.group(1)] = words[1] if len(words) > 1 else ""
    return suffix, rows


def listed_ends(suffix, rows):
    """Chain ends that the release's row names as a miss."""
    if suffix is None:
        return None, set()
    key = f"scan_chain_end_{suffix}"
    if "scan_chain_end" not in rows:
        return key, set()
    listed = {(int(chain), port) for chain, port in CHAIN_END.findall(rows["scan_chain_end"])}
    if not listed:
        raise InputError(f"row {key} names no 'chain N ends on PORT'")
    return key, listed


def listed_reach(suffix, rows):
    """Distance from a group centre that the release's row names as a miss."""
    if suffix is None:
        return None, None
    key = f"spare_reach_{suffix}"
    if "spare_reach" not in rows:
        return key, None
    match = REACH_ROW.search(rows["spare_reach"])
    if not match:
        raise InputError(f"row {key} names no 'N um from a group centre'")
    return key, float(match.group(1))


def listed_decap(suffix, rows):
    """Decap share in percent that the release's row names as a miss."""
    if suffix is None:
        return None, None
    key = f"decap_{suffix}"
    if "decap" not in rows:
        return key, None
    match = DECAP_ROW.search(rows["decap"])
    if not match:
        raise InputError(f"row {key} names no 'N.NN% of the free row area'")
    return key, float(match.group(1))


def plain(name):
    return name.replace("\\", "") if name else "-"


def check_scan_chain_ends(report, final, release, key, listed):
    chains = {}
    for shape in final["pins"]:
        match = SCAN_PORT.match(shape[0])
        if match:
            chains.setdefault(int(match.group(2)), set()).add(match.group(1))
    registers, unknown = port_registers(final)

    ends, found, untraced = [], set(), []
    for index in sorted(chains):
        traced, problems = {}, []
        for side in ("in", "out"):
            pin = f"scan_{side}[{index}]"
            if side not in chains[index]:
                problems.append(f"no {pin} pin")
                continue
            register, problem = scan_trace(final, pin, side == "in")
            if problem:
                problems.append(f"{pin} {problem}")
            traced[side] = register
        ports = registers.get(traced.get("out"), [])
        found |= {(index, port) for port in ports}
        ends.append((index, traced.get("in"), traced.get("out"), ports))
        if problems:
            untraced.append(f"chain {index}: {', '.join(problems)}")

    def named(pairs):
        return ", ".join(f"chain {index} on {port}" for index, port in sorted(pairs))

    unlisted, stale = found - listed, listed - found
    detail = (f"{len(chains)} chains, {len(chains) - len(untraced)} traced at both ends, "
              f"{len({index for index, _ in found})} ending on a receive or merged port register"
              + (f" ({named(found)})" if found else ""))
    if key is None:
        detail += ", no release named, so no miss can be listed"
    elif not listed:
        detail += f", release {release} has no row {key}"
    elif not unlisted and not stale:
        detail += f", listed as a miss of release {release} by row {key}"
    else:
        detail += f", row {key} lists {named(listed)}"
        if unlisted:
            detail += f", leaving {named(unlisted)} unlisted"
        if stale:
            detail += f", stale for {named(stale)}"
    # Untraced chains and ports fail on a line of their own, which no row can list
    passed = bool(chains) and not unlisted and not stale
    report.line("scan chain ends", passed, detail, listed=bool(found))
    for index, first, last, ports in ends:
        print(f"  chain {index:>2}  first {plain(first)}  last {plain(last)}"
              + (f", register of {', '.join(ports)}" if ports else ""))
    if untraced or unknown or not chains:
        report.line("unparsed input", False,
                    f"{len(untraced)} of {len(chains)} scan chains and {len(unknown)} port pins not traced")
        for line in (untraced + unknown)[:10]:
            print(f"  {line}")


def check_supply_pins(report, final):
    die = final["die"]
    figures = []
    passed = True
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        ports = [shape for shape in final["pins"] if shape[1] == rail]
        good = [shape for shape in ports
                if shape[3] == "TopMetal2" and side_of(shape[4], die)[0] == "north" and shape[2] == use]
        figures.append(f"{rail} {len(good)} of {len(ports)} on TopMetal2 at the north edge")
        passed = passed and len(ports) == SUPPLY_PINS and len(good) == SUPPLY_PINS
    report.line("supply pins", passed, ", ".join(figures) + f" (exactly {SUPPLY_PINS} a rail)")


def check_signal_layers(report, final, lef_vias):
    layers = final["signal_layers"]
    allowed = set(SIGNAL_LAYERS) | set(SIGNAL_CUTS)
    bad_layers = sorted(layers - set(SIGNAL_LAYERS))
    bad_vias = []
    unknown = []
    for via in sorted(final["signal_vias"]):
        if via in final["vias"]:
            used = set(re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", final["vias"][via]).groups())
        elif via in lef_vias:
            used = set(lef_vias[via])
        else:
            unknown.append(via)
            continue
        if not used <= allowed:
            bad_vias.append(via)
    detail = (f"wires on {', '.join(sorted(layers)) or 'no layer'}, {len(final['signal_vias'])} via kinds"
              + (f", layers outside Metal1 to Metal5: {bad_layers}" if bad_layers else "")
              + (f", vias beyond Metal5: {bad_vias[:5]}" if bad_vias else "")
              + (f", unknown words: {unknown[:5]}" if unknown else ""))
    report.line("signal layers", bool(layers) and not bad_layers and not bad_vias and not unknown, detail)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    if path is None:
        return settings
    if not Path(path).is_file():
        raise InputError(f"settings {path} are missing")
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--pdk", required=True)
    parser.add_argument("--release", help="release whose misses the list may name")
    parser.add_argument("--listed", help="list of misses of the releases, read with --release")
    args = parser.parse_args()
    if (args.release is None) != (args.listed is None):
        parser.error("--release and --listed go together")

    report = Report()
    kit = Path(args.pdk) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_tech.lef", kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit / "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
    try:
        settings = read_settings(args.settings)
        sizes, blocks, lef_vias, inputs = read_lef(lefs)
        final = read_def(args.final, want_nets=True)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan)
        for layout, name in ((final, args.final), (placed, args.placed), (floorplan, args.floorplan)):
            for section in ("COMPONENTS", "PINS"):
                if section not in layout["sections"]:
                    raise InputError(f"{name} has no {section}")
        if "NETS" not in final["sections"] or "SPECIALNETS" not in final["sections"]:
            raise InputError(f"{args.final} has no NETS or SPECIALNETS")
        if final["dbu"] != 1000:
            raise InputError("the LEF vias are read for 1000 units a micron")
        via_table = via_shapes(final, lef_vias)
        suffix, rows = read_listed(args.listed, args.release)
        chain_row, chain_ends = listed_ends(suffix, rows)
        reach_row, reach_figure = listed_reach(suffix, rows)
        decap_row, decap_figure = listed_decap(suffix, rows)
    except (InputError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"{'inputs':<22} {error}  FAIL")
        print("check_layout: FAIL")
        return 1

    checks = (
        lambda: check_aspect(report, final, settings),
        lambda: check_utilization(report, floorplan, sizes, blocks, settings),
        lambda: check_decap(report, placed, final, sizes, blocks, args.release, decap_row, decap_figure),
        lambda: check_spares(report, final, sizes, settings, args.release, reach_row, reach_figure),
        lambda: check_spare_ties(report, final, inputs),
        lambda: check_top_metal2(report, final, via_table),
        lambda: check_pins(report, final),
        lambda: check_port_registers(report, final, sizes),
        lambda: check_scan_chain_ends(report, final, args.release, chain_row, chain_ends),
        lambda: check_supply_pins(report, final),
        lambda: check_signal_layers(report, final, lef_vias),
    )
    for check in checks:
        try:
            check()
        except (InputError, ValueError, IndexError, KeyError, AttributeError, ZeroDivisionError) as error:
            report.line("unparsed input", False, str(error))

    listed = f", listed miss of release {args.release}: {', '.join(report.listed)}" if report.listed else ""
    print(f"check_layout: {'FAIL' if report.failed else 'PASS'}, {report.failed} of {report.lines} checks failed"
          + listed)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
