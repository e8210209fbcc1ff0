#!/usr/bin/env python3
# ===========================================================================
# feed_currents.py
# Current through each supply pin of a rail
# ===========================================================================
"""Sums the static analysis' segment currents that leave each supply pin.

The pins are read from the final DEF, and the segment currents from the
sign-off output folder's ir/RAIL.current.csv. A segment counts for a pin
when one of its nodes lies inside the pin's shape and the other outside.
"""

import argparse
import csv
import re
import sys


# ---------------------------------------------------------------------------
# Supply pins of the rail
# ---------------------------------------------------------------------------

def read_pins(def_file, rail):
    units = None
    pins = []
    inside = False
    current = None
    port_box = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            if words[0] == "PINS":
                inside = True
                continue
            if not inside:
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            if words[0] == "-":
                current = words[1] if "NET" in words and words[words.index("NET") + 1] == rail else None
                continue
            if current is None:
                continue
            match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                port_box = (match.group(1),) + tuple(int(value) for value in match.groups()[1:])
            match = re.search(r"(FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", line)
            if match and port_box:
                x, y = int(match.group(2)), int(match.group(3))
                layer, x0, y0, x1, y1 = port_box
                pins.append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                port_box = None
    if units is None:
        sys.exit(f"feed_currents: no UNITS line in {def_file}")
    if not pins:
        sys.exit(f"feed_currents: no pin of {rail} in {def_file}")
    return pins


# ---------------------------------------------------------------------------
# Segment currents
# ---------------------------------------------------------------------------

def inside(pin, x, y):
    _, x0, y0, x1, y1 = pin
    return x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--rail", required=True)
    args = parser.parse_args()

    pins = read_pins(args.def_file, args.rail)
    feeds = [0.0] * len(pins)
    rows = 0
    with open(f"{args.run}/ir/{args.rail}.current.csv") as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"feed_currents: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                sys.exit(f"feed_currents: unparsed row {row}")
            rows += 1
            layer0, x0, y0, layer1, x1, y1, amperes = row
            x0, y0, x1, y1, amperes = float(x0), float(y0), float(x1), float(y1), float(amperes)
            for index, pin in enumerate(pins):
                first = layer0 == pin[0] and inside(pin, x0, y0)
                second = layer1 == pin[0] and inside(pin, x1, y1)
                if first != second:
                    feeds[index] += abs(amperes)
    if rows == 0:
        sys.exit(f"feed_currents: {args.run}/ir/{args.rail}.current.csv has no segment")

    print(f"{'rail':6} {'pin centre x (um)':>18} {'current (mA)':>13}")
    for pin, amperes in sorted(zip(pins, feeds), key=lambda item: item[0][1]):
        print(f"{args.rail:6} {(pin[1] + pin[3]) / 2:18.2f} {1000 * amperes:13.2f}")
    print(f"{args.rail:6} {'total':>18} {1000 * sum(feeds):13.2f}")
    if min(feeds) <= 0.0:
        sys.exit(f"feed_currents: a pin of {args.rail} carries no current")


if __name__ == "__main__":
    main()
