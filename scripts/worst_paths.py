#!/usr/bin/env python3
# ===========================================================================
# worst_paths.py
# Worst sign-off paths by mode and check
# ===========================================================================

import argparse
import glob
import os
import re
import sys

FIELDS = {
    "start": re.compile(r"^Startpoint: (\S+)"),
    "end": re.compile(r"^Endpoint: (\S+)"),
    "group": re.compile(r"^Path Group: (.+?)\s*$"),
    "type": re.compile(r"^Path Type: (max|min)\s*$"),
    "slack": re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$"),
}
POINT = re.compile(r"^\s.*\s[\^v] (\S+) \((\S+)\)\s*$")
CHECK = re.compile(r"^\s+\((recovery|removal) check against")


class ReportError(Exception):
    pass


def split_components(name):
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(point, ports):
    if point in ports:
        return None
    parts = split_components(point.split("/")[0])
    return ".".join(parts[:-1]) if len(parts) > 1 else "top"


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        raise ReportError(f"{path}: text before the first path")
    paths = []
    for number, block in enumerate(blocks[1:], start=1):
        found = {}
        end_pin = None
        last_point = None
        check = None
        ports = set()
        for line in block.splitlines():
            for key, pattern in FIELDS.items():
                match = pattern.match(line)
                if match and key not in found:
                    found[key] = match.group(1)
            if CHECK.match(line):
                check = CHECK.match(line).group(1)
            if "data arrival time" in line and end_pin is None:
                end_pin = last_point
            match = POINT.match(line)
            if match:
                last_point = match.group(1)
                if match.group(2) in ("in", "out"):
                    ports.add(last_point)
        missing = [key for key in FIELDS if key not in found]
        if missing or end_pin is None:
            what = ", ".join(missing + ([] if end_pin else ["end pin"]))
            raise ReportError(f"{path}: path {number} lacks {what}")
        if check is None:
            if found["group"] == "path delay":
                check = "max delay" if found["type"] == "max" else "min delay"
            else:
                check = "setup" if found["type"] == "max" else "hold"
        paths.append({
            "start": found["start"], "end": end_pin, "group": found["group"],
            "check": check, "slack": float(found["slack"]), "ports": ports,
        })
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def row(mode, corner, path):
    unit = unit_of(path["end"], path["ports"]) or unit_of(path["start"], path["ports"]) or "top"
    return (mode, corner, path["check"], path["start"], path["end"], unit, path["slack"])


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run")
    parser.add_argument("run", help="the sign-off command's output folder (the one holding timing/)")
    parser.add_argument("--count", type=int, default=5, help="paths per functional table")
    options = parser.parse_args()
    timing = os.path.join(options.run, "timing")

    rows = []
    try:
        for corner, report, kind in (("slow_1p08V_125C", "setup.rpt", "setup"),
                                     ("fast_1p32V_m40C", "hold.rpt", "hold")):
            paths = read_paths(os.path.join(timing, "func", corner, report))
            paths.sort(key=lambda path: path["slack"])
            rows.extend(row("func", corner, path) for path in paths[:options.count])

        corners = sorted(glob.glob(os.path.join(timing, "shift", "*")))
        if not corners:
            raise ReportError(f"{timing}/shift holds no corner")
        for report in ("setup.rpt", "hold.rpt"):
            worst = []
            for folder in corners:
                corner = os.path.basename(folder)
                worst.extend((path["slack"], corner, path)
                             for path in read_paths(os.path.join(folder, report)))
            slack, corner, path = min(worst, key=lambda item: item[0])
            rows.append(row("shift", corner, path))
    except ReportError as problem:
        print(f"worst_paths: FAIL, {problem}")
        return 1

    header = ("mode", "corner", "check", "start", "end", "unit", "slack_ns")
    widths = [max(len(str(item)) for item in column)
              for column in zip(header, *[(r[0], r[1], r[2], r[3], r[4], r[5], f"{r[6]:.4f}") for r in rows])]
    line = "  ".join(f"{{:<{width}}}" for width in widths[:-1]) + f"  {{:>{widths[-1]}}}"
    print(line.format(*header))
    for item in rows:
        print(line.format(*item[:6], f"{item[6]:.4f}"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
