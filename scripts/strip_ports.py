#!/usr/bin/env python3
# ===========================================================================
# strip_ports.py
# Turn named output ports of a netlist into wires
# ===========================================================================

"""Copies a flat Verilog netlist and makes the named ports internal wires, so
that an equivalence check can leave out outputs that the reference lacks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    header = re.search(r"\bmodule\s+tubeworm4\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_ports: no module tubeworm4 in " + args.source)

    # port list
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    if len(kept) != len(ports) - len(args.port):
        sys.exit("strip_ports: a named port is missing from the port list")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # declarations
    for port in args.port:
        text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")

    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
