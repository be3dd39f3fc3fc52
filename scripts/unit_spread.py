#!/usr/bin/env python3
"""Where each unit of dse lies in a placed or routed DEF.

For every unit with at least 50 instances the script prints the instance
count and the 10th, 50th and 90th percentiles of the instances' x and y
origins in um. Units are the first two levels of the hierarchy under
u_control and u_datapath, and each decode lane's units by lane.

Usage: scripts/unit_spread.py build/dse_rect/place/dse.def
"""

import collections
import re
import sys


# Read the placed components
def read_components(path):
    units = collections.defaultdict(list)
    units_per_micron = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                parts = name.split(".")
                if parts[0] in ("u_control", "u_datapath") and len(parts) > 2:
                    key = ".".join(parts[:3] if parts[1].startswith("g_lane") else parts[:2])
                else:
                    key = parts[0]
                units[key].append((int(match.group(2)), int(match.group(3))))
    if units_per_micron is None:
        raise SystemExit(f"unit_spread: no UNITS line in {path}")
    if not units:
        raise SystemExit(f"unit_spread: no placed components in {path}")
    return units, units_per_micron


# Print each unit's spread
def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: unit_spread.py LAYOUT.def")
    units, scale = read_components(sys.argv[1])
    print(f"{'unit':40s} {'cells':>6s}  {'x 10% / 50% / 90% (um)':>24s}  {'y 10% / 50% / 90% (um)':>24s}")
    for key in sorted(units):
        points = units[key]
        if len(points) < 50:
            continue
        count = len(points)
        xs = sorted(point[0] / scale for point in points)
        ys = sorted(point[1] / scale for point in points)
        pick = lambda values: (values[count // 10], values[count // 2], values[9 * count // 10])
        print(f"{key:40s} {count:6d}  {'%6.1f / %6.1f / %6.1f' % pick(xs):>24s}  {'%6.1f / %6.1f / %6.1f' % pick(ys):>24s}")


if __name__ == "__main__":
    main()
