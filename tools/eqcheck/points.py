#!/usr/bin/env python3
# Compared points of an equivalence report

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: points.py REPORT.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)

    # Read the counts
    comparison = report.get("comparison", {})
    counted = report.get("counted", {})
    registers = counted.get("stores", ["?", "?"])
    dropped = counted.get("instances_dropped", ["?", "?"])

    print(f"eqcheck: {comparison.get('compare_points_compared', '?')} compare points compared "
          f"({counted.get('outputs_compared', '?')} outputs, {counted.get('box_pins_compared', '?')} macro pins)")
    print(f"eqcheck: sequential outputs {registers[0]} in the RTL, {registers[1]} in the netlist")
    print(f"eqcheck: instances dropped by the checker {dropped[0]} in the RTL, {dropped[1]} in the netlist")


if __name__ == "__main__":
    main()
