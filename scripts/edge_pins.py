#!/usr/bin/env python3
"""Table of the pins on one edge of an abstract, for the integration notes.

Reads a LEF macro and prints, as a reStructuredText table, every signal pin
whose shape touches the chosen edge of the SIZE box, in order along the
edge: name, direction, layer and the centre of its shape in um.

Usage: scripts/edge_pins.py --lef build/dse_rect/views/dse.lef --edge right
"""

import argparse
import re


# Read each pin's direction and first shape
def read_pins(path):
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                name = words[1]
                pins[name] = {"direction": "", "use": "", "shape": None}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and pins[name]["shape"] is None:
                x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?\d+\.?\d*", line)[:4])
                pins[name]["shape"] = (layer, x0, y0, x1, y1)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None or not pins:
        raise SystemExit(f"edge_pins: no SIZE or no pins in {path}")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--edge", choices=["left", "right", "bottom", "top"], required=True)
    arguments = parser.parse_args()
    (width, height), pins = read_pins(arguments.lef)
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["shape"] is None:
            continue
        layer, x0, y0, x1, y1 = pin["shape"]
        touches = {"left": abs(x0) < 1e-3, "right": abs(x1 - width) < 1e-3,
                   "bottom": abs(y0) < 1e-3, "top": abs(y1 - height) < 1e-3}[arguments.edge]
        if touches:
            rows.append((name, pin["direction"].lower(), layer, (x0 + x1) / 2, (y0 + y1) / 2))
    if not rows:
        raise SystemExit(f"edge_pins: no pin on the {arguments.edge} edge of {arguments.lef}")
    along = 4 if arguments.edge in ("left", "right") else 3
    rows.sort(key=lambda row: row[along])
    widths = (max(len(row[0]) for row in rows) + 4, 9, 5, 9, 9)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(title.ljust(width) for title, width in zip(("Pin", "Direction", "Layer", "x", "y"), widths)).rstrip())
    print(rule)
    for name, direction, layer, x, y in rows:
        cells = (f"``{name}``", direction, layer, f"{x:.3f}", f"{y:.3f}")
        print(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
