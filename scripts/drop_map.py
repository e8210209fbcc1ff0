#!/usr/bin/env python3
# ===========================================================================
# drop_map.py
# Static IR drop map of one supply rail
# ===========================================================================

"""Draws the static drop of one rail from a sign-off run folder: the worst
terminal drop in each square of the die, with a colour scale, as a PNG."""

import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

BIN_UM      = 10.0
SCALE       = 2
MARGIN      = 12
TITLE_H     = 40
FOOTER_H    = 26
BAR_GAP     = 14
BAR_W       = 16
LABEL_W     = 78
LEVELS      = 48
FONT        = "DejaVu-Sans"

# Perceptually ordered ramp from low drop to high drop
RAMP = numpy.array([(48, 18, 94), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
EMPTY  = (226, 226, 226)
PAPER  = (255, 255, 255)
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The log and the check's text give the worst drop to three digits
DIGITS = 3


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_voltages(path, rail):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    xs, ys, volts = [], [], []
    try:
        with path.open(newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != HEADER:
                raise InputError(f"{path}: header is {header}, expected {HEADER}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(HEADER):
                    raise InputError(f"{path}:{number}: {len(row)} fields")
                if not row[1].startswith(rail):
                    raise InputError(f"{path}:{number}: terminal {row[1]} is not on {rail}")
                try:
                    xs.append(float(row[3]))
                    ys.append(float(row[4]))
                    volts.append(float(row[5]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unreadable number in {row[3:6]}")
    except (UnicodeDecodeError, csv.Error) as error:
        raise InputError(f"{path} is not a readable CSV file ({error})")
    if not volts:
        raise InputError(f"{path} holds no terminal")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_log(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text(errors="replace")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    if not supply or not worst:
        raise InputError(f"{path} has no supply voltage or worst drop line")
    try:
        return float(supply.group(1)), float(worst.group(1)) * 1000.0
    except ValueError:
        raise InputError(f"{path}: unreadable supply voltage or worst drop")


def read_die(path):
    """Die size from the DIEAREA line of a DEF."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    units = None
    with path.open(errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match and units:
                return float(match.group(1)) / units, float(match.group(2)) / units
            if line.startswith(("COMPONENTS", "PINS")):
                break
    raise InputError(f"{path}: no UNITS line or DIEAREA from the origin before the components")


def read_report(path, rail):
    """Die size, power and the ir check's verdict on the rail."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power or ir check ({error})")

    # A run of some checks only has no die figures, so the die comes from
    # the layout that the run exported
    if "die_width_um" in figures and "die_height_um" in figures:
        die = float(figures["die_width_um"]), float(figures["die_height_um"])
    else:
        die = read_die(path.parent / "layout" / "final.def")
    sizes = die + (power_mw,)
    text = items.get(f"drop/{rail}")
    match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", text or "")
    if not match:
        raise InputError(f"{path}: the ir check has no readable item drop/{rail}")
    return sizes, tuple(float(value) for value in match.groups())


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def colours(fraction):
    """Ramp colours for fractions from 0 to 1, in LEVELS steps."""
    steps = numpy.floor(numpy.clip(fraction, 0.0, 1.0) * (LEVELS - 1) + 0.5) / (LEVELS - 1)
    position = steps * (len(RAMP) - 1)
    lower = numpy.minimum(numpy.floor(position).astype(int), len(RAMP) - 2)
    weight = (position - lower)[..., None]
    return RAMP[lower] * (1.0 - weight) + RAMP[lower + 1] * weight


def write_ppm(path, image):
    height, width, _ = image.shape
    with path.open("wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        handle.write(numpy.clip(image, 0, 255).astype(numpy.uint8).tobytes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--rail", required=True, help="supply net, as in ir/RAIL.voltage.csv")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--band", action="append", default=[], metavar="NAME=Y0:Y1",
                        help="print the worst and mean drop between two heights in um")
    args = parser.parse_args()

    try:
        xs, ys, volts = read_voltages(args.run / "ir" / f"{args.rail}.voltage.csv", args.rail)
        supply, logged_mv = read_log(args.run / "ir" / f"{args.rail}.log")
        (die_w, die_h, power_mw), (percent, limit, judged_mv) = read_report(args.run / "report.json", args.rail)
        bands = []
        for text in args.band:
            match = re.fullmatch(r"([^=]+)=([-0-9.]+):([-0-9.]+)", text)
            if not match:
                raise InputError(f"band {text} is not NAME=Y0:Y1")
            bands.append((match.group(1), float(match.group(2)), float(match.group(3))))
    except InputError as error:
        sys.exit(f"drop_map: {error}")

    drop = numpy.abs(volts - supply) * 1000.0
    worst = int(numpy.argmax(drop))
    worst_mv = drop[worst]
    for source, value in (("the log", logged_mv), ("report.json", judged_mv)):
        rounding = 0.6 * 10.0 ** (numpy.floor(numpy.log10(max(value, 1e-6))) - DIGITS + 1)
        if abs(worst_mv - value) > rounding:
            sys.exit(f"drop_map: the voltage file's worst drop {worst_mv:.3f} mV differs from "
                     f"{source}'s {value:.3f} mV")
    if numpy.any((xs < 0) | (xs > die_w) | (ys < 0) | (ys > die_h)):
        sys.exit("drop_map: terminals lie outside the die of report.json")

    # summary
    print(f"drop_map: {args.rail} worst {worst_mv:.3f} mV ({percent:g}%, at most {limit:g}%) "
          f"at ({xs[worst]:.2f}, {ys[worst]:.2f}), mean {drop.mean():.2f} mV over {len(drop)} terminals")
    for name, low, high in bands:
        inside = (ys >= low) & (ys < high)
        if not numpy.any(inside):
            sys.exit(f"drop_map: no terminal in band {name}")
        at = numpy.flatnonzero(inside)[int(numpy.argmax(drop[inside]))]
        print(f"drop_map: {args.rail} band {name} worst {drop[at]:.2f} mV at ({xs[at]:.1f}, {ys[at]:.1f}), "
              f"mean {drop[inside].mean():.2f} mV")

    # worst terminal of each bin
    columns = int(numpy.ceil(die_w / BIN_UM))
    rows = int(numpy.ceil(die_h / BIN_UM))
    column = numpy.minimum((xs / BIN_UM).astype(int), columns - 1)
    row = numpy.minimum((ys / BIN_UM).astype(int), rows - 1)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row, column), drop)
    grid = grid[::-1]

    low, high = float(drop.min()), float(worst_mv)
    span = max(high - low, 1e-9)
    tile = numpy.where((grid >= 0)[..., None], colours((grid - low) / span), numpy.array(EMPTY, float))
    tile = tile.repeat(SCALE, axis=0).repeat(SCALE, axis=1)

    # canvas with the map, the colour bar and room for text
    map_h, map_w = tile.shape[:2]
    width = MARGIN + map_w + BAR_GAP + BAR_W + LABEL_W
    height = TITLE_H + map_h + FOOTER_H
    canvas = numpy.empty((height, width, 3))
    canvas[:] = PAPER
    canvas[TITLE_H:TITLE_H + map_h, MARGIN:MARGIN + map_w] = tile
    bar_x = MARGIN + map_w + BAR_GAP
    ramp = colours(numpy.linspace(1.0, 0.0, map_h))[:, None, :]
    canvas[TITLE_H:TITLE_H + map_h, bar_x:bar_x + BAR_W] = ramp

    worst_x = MARGIN + (xs[worst] / BIN_UM) * SCALE
    worst_y = TITLE_H + (rows - ys[worst] / BIN_UM) * SCALE
    title = (f"{args.rail} static drop, worst {worst_mv:.2f} mV ({percent:.2f}%, limit {limit:g}%) "
             f"at {power_mw:.1f} mW")
    note = (f"die {die_w:g} x {die_h:g} um, north up, worst terminal per {BIN_UM:g} um square, "
            f"grey: no cell terminal; ring: worst point")
    footer = f"generated by make doc/ir_drop_{args.rail.lower()}.png"

    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        write_ppm(raw, canvas)
        command = [
            "convert", str(raw), "-font", FONT,
            "-fill", "none", "-stroke", "white", "-strokewidth", "3",
            "-draw", f"circle {worst_x:.0f},{worst_y:.0f} {worst_x + 8:.0f},{worst_y:.0f}",
            "-stroke", "red", "-strokewidth", "1.5",
            "-draw", f"circle {worst_x:.0f},{worst_y:.0f} {worst_x + 8:.0f},{worst_y:.0f}",
            "-stroke", "none", "-fill", "black",
            "-pointsize", "14", "-annotate", f"+{MARGIN}+18", title,
            "-pointsize", "10", "-annotate", f"+{MARGIN}+33", note,
            "-annotate", f"+{bar_x + BAR_W + 5}+{TITLE_H + 9}", f"{high:.2f} mV",
            "-annotate", f"+{bar_x + BAR_W + 5}+{TITLE_H + map_h // 2 + 4}", f"{(high + low) / 2:.2f} mV",
            "-annotate", f"+{bar_x + BAR_W + 5}+{TITLE_H + map_h}", f"{low:.2f} mV",
            "-fill", "gray40", "-annotate", f"+{MARGIN}+{height - 8}", footer,
            "-fill", "none", "-stroke", "gray30", "-strokewidth", "1",
            "-draw", f"rectangle {MARGIN - 1},{TITLE_H - 1} {MARGIN + map_w},{TITLE_H + map_h}",
            "-define", "png:exclude-chunks=date,time", "-set", "comment", footer,
            f"PNG24:{args.out}",
        ]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError:
            sys.exit("drop_map: ImageMagick's convert is not installed")
        if result.returncode != 0 or not args.out.is_file():
            args.out.unlink(missing_ok=True)
            sys.exit(f"drop_map: convert failed: {result.stderr.strip()}")
    print(f"drop_map: wrote {args.out}, {args.out.stat().st_size} bytes")


if __name__ == "__main__":
    main()
