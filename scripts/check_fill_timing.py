#!/usr/bin/env python3
# ===========================================================================
# check_fill_timing.py
# Slack summary of the timing on filled parasitics
# ===========================================================================

import argparse
import os
import re
import sys

FIGURES = {
    "mode": re.compile(r"^[a-z]+$"),
    "corner": re.compile(r"^[a-z]+$"),
    "setup_slack_ns": re.compile(r"^-?[0-9]+\.[0-9]+$"),
    "hold_slack_ns": re.compile(r"^-?[0-9]+\.[0-9]+$"),
    "setup_failing": re.compile(r"^[0-9]+$"),
    "hold_failing": re.compile(r"^[0-9]+$"),
}
SECTIONS = ("Setup paths", "Hold paths")
SESSION_ERROR = re.compile(r"^(Error|\[ERROR)")
DERATE = re.compile(r"^set_timing_derate (-early|-late)")
PROPAGATED = re.compile(r"^set_propagated_clock ")


def read_report(path, mode, corner):
    """Figures and faults of one report."""
    faults = []
    figures = {}
    if not os.path.isfile(path):
        return figures, [f"missing report {path}"]
    with open(path) as stream:
        lines = stream.read().splitlines()
    heading = True
    paths = {section: 0 for section in SECTIONS}
    section = None
    for number, line in enumerate(lines, 1):
        if heading:
            if line.startswith("#"):
                continue
            if not line.strip():
                heading = False
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in FIGURES or not FIGURES[words[0]].match(words[1]):
                faults.append(f"unparsed line {number}: {line.strip()}")
                continue
            if words[0] in figures:
                faults.append(f"figure {words[0]} given twice")
            figures[words[0]] = words[1]
            continue
        if line in SECTIONS:
            section = line
        elif section and line.startswith("Startpoint: "):
            paths[section] += 1
    for key in FIGURES:
        if key not in figures:
            faults.append(f"no figure {key}")
    if figures.get("mode", mode) != mode or figures.get("corner", corner) != corner:
        faults.append(f"report of {figures.get('mode')}/{figures.get('corner')}, not {mode}/{corner}")
    for section, count in paths.items():
        if not count:
            faults.append(f"no paths under {section}")
    return figures, faults


def read_log(path):
    if not os.path.isfile(path):
        return [f"missing session log {path}"]
    with open(path, errors="replace") as stream:
        return [f"session error: {line.strip()}" for line in stream if SESSION_ERROR.match(line)]


def read_constraints(path):
    if not os.path.isfile(path):
        return [f"missing constraints {path}"]
    with open(path) as stream:
        lines = stream.read().splitlines()
    faults = []
    kinds = {match.group(1) for match in map(DERATE.match, lines) if match}
    for kind in ("-early", "-late"):
        if kind not in kinds:
            faults.append(f"no {kind} derate in the constraints")
    if not any(PROPAGATED.match(line) for line in lines):
        faults.append("no propagated clock in the constraints")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of fill_timing_MODE_CORNER.{txt,log,sdc}")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    rows = []
    failed = False
    for mode in args.modes:
        for corner in args.corners:
            stem = os.path.join(args.reports, f"fill_timing_{mode}_{corner}")
            figures, faults = read_report(stem + ".txt", mode, corner)
            faults += read_log(stem + ".log")
            faults += read_constraints(stem + ".sdc")
            for check in ("setup", "hold"):
                slack = figures.get(f"{check}_slack_ns")
                if slack is not None and float(slack) < 0:
                    faults.append(f"{check} slack {slack} ns is negative")
                failing = figures.get(f"{check}_failing")
                if failing is not None and int(failing) > 0:
                    faults.append(f"{failing} {check} endpoints fail")
            verdict = "FAIL" if faults else "PASS"
            failed = failed or bool(faults)
            rows.append((mode, corner, figures.get("setup_slack_ns", "-"), figures.get("hold_slack_ns", "-"),
                         verdict, faults))

    with open(args.summary, "w") as out:
        out.write(f"{'mode':<6} {'corner':<6} {'setup_ns':>9} {'hold_ns':>9}  verdict\n")
        for mode, corner, setup, hold, verdict, faults in rows:
            out.write(f"{mode:<6} {corner:<6} {setup:>9} {hold:>9}  {verdict}\n")
            for fault in faults:
                out.write(f"  {mode}/{corner}: {fault}\n")
        out.write(f"timing-with-fill: {'FAIL' if failed else 'PASS'}\n")
    with open(args.summary) as stream:
        sys.stdout.write(stream.read())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
