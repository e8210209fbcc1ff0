#!/usr/bin/env python3
# ===========================================================================
# check_flow.py
# Verdict on the layout flow's own checks
# ===========================================================================

"""Reads the flow's check reports of each mode and fails on any fault, on
negative slack that signoff/pending does not list, or on a macro clocked
after its capture registers."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "tubeworm4"

# Counts that must be zero, and the mode whose report holds them
ZERO_COUNTS = {
    "unmatched_constraints": None,
    "check_setup_warnings": None,
    "illegal_macros": "func",
    "unconnected_supplies": "func",
    "unrouted_nets": "func",
    "wiring_faults": "func",
    "router_violations": "func",
}


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def pending_covers(rows, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern, _ in rows)


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        values[parts[0]] = parts[1]
    return values


class GateError(Exception):
    pass


# The placement gate of the specification: every clk logic path at +0.3 ns
# before the tree, SRAM read paths at their own budget before the tree and
# at +0.3 ns after it
GATE_LOGIC_NS = 0.3
GATE_READ_PLACED_NS = 0.25
GATE_READ_TREE_NS = 0.3


def read_unit_slacks(path):
    """Worst clk setup slack by unit from a stage's timing summary."""
    units = {}
    in_units = False
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts[:2] == ["unit", "wns_ns"]:
            in_units = True
            continue
        if not in_units or not parts:
            continue
        if len(parts) != 3:
            raise ValueError(f"{path}: unparsed line '{line}'")
        units[parts[0]] = (float(parts[1]), parts[2])
    if not units:
        raise ValueError(f"{path}: no unit table")
    return units


def read_macro_reads(path):
    """Worst read path slack of each SRAM from a stage's macro report."""
    macros = {}
    for line in path.read_text().splitlines()[1:]:
        parts = line.split()
        if line.startswith("worst read path slack:"):
            continue
        if len(parts) != 3:
            raise ValueError(f"{path}: unparsed line '{line}'")
        macros[parts[0]] = float(parts[1])
    if not macros:
        raise ValueError(f"{path}: no macro lines")
    return macros


def check_gate(reports, lines):
    """Misses of the placement gate as text. A report that can't be read
    raises, since pending covers misses and never a gate left unjudged."""
    failures = []
    try:
        units = read_unit_slacks(reports / "place_timing.txt")
        placed = read_macro_reads(reports / "place_macro_reads.txt")
        tree = read_macro_reads(reports / "clock_tree_macro_reads.txt")
    except (OSError, ValueError) as error:
        raise GateError(f"placement gate could not be judged: {error}") from error

    logic = {unit: figure for unit, figure in units.items()
             if not (unit.endswith(".u_ram") and ".rdata[" in figure[1])}
    worst_unit = min(logic, key=lambda unit: logic[unit][0])
    worst_logic, endpoint = logic[worst_unit]
    lines.append(f"{'gate':6s} {'logic_before_tree':24s} {worst_logic:.3f} ({endpoint})")
    if worst_logic < GATE_LOGIC_NS:
        failures.append(f"logic path {endpoint} has {worst_logic:.3f} ns before the tree")

    for label, figures, limit in (("reads_before_tree", placed, GATE_READ_PLACED_NS),
                                  ("reads_after_tree", tree, GATE_READ_TREE_NS)):
        macro = min(figures, key=figures.get)
        lines.append(f"{'gate':6s} {label:24s} {figures[macro]:.3f} ({macro}, {len(figures)} macros)")
        if figures[macro] < limit:
            failures.append(f"{label} {figures[macro]:.3f} ns at {macro}, limit {limit} ns")
    if len(placed) != len(tree):
        failures.append(f"{len(placed)} macros placed but {len(tree)} after the tree")
    return failures


def check_macro_clocks(path, lines):
    """Faults of the final layout's macro clock report: a macro clocked after
    its capture registers or without a clock arrival, and a report that is
    missing, cut short or unparsed."""
    if not path.exists():
        return [f"macro clocks: no report {path}"]
    failures = []
    late = []
    counted = None
    macros = 0
    for line in path.read_text().splitlines()[1:]:
        parts = line.split()
        count = re.fullmatch(r"macros clocked after their capture registers: (\d+)", line.strip())
        if count:
            counted = int(count.group(1))
            continue
        if line.endswith("no clock arrival found") and len(parts) == 5:
            macros += 1
            late.append(parts[0])
            failures.append(f"macro clocks: {parts[0]} has no clock arrival")
            continue
        try:
            if len(parts) != 4:
                raise ValueError
            margin = float(parts[3])
        except ValueError:
            failures.append(f"macro clocks: {path}: unparsed line '{line}'")
            continue
        macros += 1
        if margin < 0:
            late.append(parts[0])
            failures.append(f"macro clocks: {parts[0]} is clocked {-margin:.3f} ns after its capture registers")
    if counted is None:
        failures.append(f"macro clocks: {path} has no count line")
    elif counted != len(late):
        failures.append(f"macro clocks: the count line gives {counted}, the rows {len(late)}")
    if macros == 0:
        failures.append(f"macro clocks: {path} lists no macro")
    lines.append(f"{'final':6s} {'late_macro_clocks':24s} {len(late)} of {macros}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--macro-clocks", type=Path,
                        help="macro clock report, by default final_macro_clocks.txt in --reports")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = []
    lines = []

    for mode in args.modes:
        path = args.reports / f"checks_{mode}.txt"
        if not path.exists():
            failures.append(f"{mode}: no report {path}")
            continue
        try:
            values = read_report(path)
        except ValueError as error:
            failures.append(str(error))
            continue

        for name, only in ZERO_COUNTS.items():
            if only is not None and only != mode:
                continue
            value = values.get(name)
            if value is None:
                failures.append(f"{mode}: {name} was not measured")
                continue
            lines.append(f"{mode:6s} {name:24s} {value}")
            if int(value) != 0:
                failures.append(f"{mode}: {name} is {value}")

        if "unread_inputs" in values:
            lines.append(f"{mode:6s} {'unread_inputs':24s} {values['unread_inputs']}")

        slacks = {k: v for k, v in values.items() if k.startswith("slack:")}
        if not slacks:
            failures.append(f"{mode}: no slack was measured")
        for key, value in sorted(slacks.items()):
            lines.append(f"{mode:6s} {key:24s} {value}")
            if value == "none":
                continue
            if float(value) < 0:
                item = f"{DESIGN}:{key}"
                if pending_covers(pending, item):
                    lines.append(f"{'':6s} {'':24s} listed in pending as {item}")
                else:
                    failures.append(f"{mode}: {key} is {value} ns and {item} is not pending")

    try:
        misses = check_gate(args.reports, lines)
    except GateError as error:
        misses = []
        failures.append(str(error))
    for failure in misses:
        if pending_covers(pending, "placement_gate"):
            lines.append(f"{'gate':6s} {failure}, listed in pending as placement_gate")
        else:
            failures.append(f"placement gate: {failure}, and placement_gate is not pending")

    macro_clocks = args.macro_clocks or args.reports / "final_macro_clocks.txt"
    failures += check_macro_clocks(macro_clocks, lines)

    print("\n".join(lines))
    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_flow: PASS")


if __name__ == "__main__":
    main()
