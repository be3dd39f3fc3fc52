#!/usr/bin/env python3
# Netlist copy for equivalence

import argparse
import fnmatch
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
EMPTY_PINS = re.compile(r"[ \t]*\)[ \t]*;[ \t]*\n?")


def drop_port(text, top, port, source):
    # Find the top module header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"copy_netlist: module {top} not found in {source}")

    # Remove the port from the header
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"copy_netlist: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # Turn its declaration into a wire
    body_start = text.index(";", header.start()) + 1
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
    body, count = declaration.subn(r"wire\1" + port + ";", body)
    if count != 1:
        sys.exit(f"copy_netlist: found {count} declarations of output {port}")
    return text[:body_start] + body + text[body_end:]


def drop_cells(text, patterns):
    kept = []
    dropped = Counter()
    position = 0
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            continue

        # Refuse a physical cell with connections
        # Fill, tap and decap cells have no signal pins, so a connection
        # means the pattern caught a cell that has a function.
        pins = EMPTY_PINS.match(text, match.end())
        if not pins:
            line = text.count("\n", 0, match.start()) + 1
            sys.exit(f"copy_netlist: line {line}: {cell} {match.group(2)} has connections, not dropped")
        kept.append(text[position:match.start()])
        position = pins.end()
        dropped[cell] += 1
    kept.append(text[position:])
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for the equivalence run.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[], metavar="PATTERN")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()

    # Remove ports
    for port in args.drop_port:
        text = drop_port(text, args.top, port, args.source)
        print(f"copy_netlist: {port} removed from {args.top}")

    # Remove physical cells
    text, dropped = drop_cells(text, args.drop_cells)
    print(f"copy_netlist: {sum(dropped.values())} physical cells removed")
    for cell, count in sorted(dropped.items()):
        print(f"copy_netlist:   {count:8d} {cell}")

    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"copy_netlist: wrote {args.copy}")


if __name__ == "__main__":
    main()
