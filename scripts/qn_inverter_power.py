#!/usr/bin/env python3
"""Power of the inverters on flops' QN outputs, by the unit of the flop.

The kit's scan flops have only QN, so an inverter follows many of them. For
each such inverter (flop_qn = 1 in the power breakdown's instance list) the
script finds the flop that drives it in the final DEF and adds the
inverter's power from the sign-off run's instance power to that flop's unit.
It prints, by unit, the inverter count and their internal, switching and
total power in mW.

Usage: scripts/qn_inverter_power.py --def build/dse_rect/final/dse.def \
    --list build/dse_rect/power_breakdown/instances.tsv \
    --power build/signoff/dse_rect/power/instances.tsv
"""

import argparse
import collections
import csv
import re


# Name a flop's unit
def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) > 2 and parts[1].startswith("g_lane"):
        return ".".join(parts[:3])
    if len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# Read the inverters on a flop's QN
def read_list(path):
    inverters = set()
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["flop_qn"] == "1":
                inverters.add(row["instance"])
    if not inverters:
        raise SystemExit(f"qn_inverter_power: no inverter on a flop's QN in {path}")
    return inverters


# Read each instance's power
def read_power(path):
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["total_w"]))
    if not power:
        raise SystemExit(f"qn_inverter_power: no power rows in {path}")
    return power


# Find the flop behind each inverter
# A net's connections run from its "- name" line to the first "+" clause.
def read_drivers(path, inverters):
    drivers = {}
    inside = False
    collecting = False
    pins = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                collecting = True
                pins = []
                text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
            if collecting:
                head = text.split("+", 1)[0]
                pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if "+" in text or text.endswith(";"):
                    collecting = False
                    flops = [inst for inst, pin in pins if pin == "QN"]
                    if len(flops) == 1:
                        for inst, pin in pins:
                            if pin == "A" and inst in inverters:
                                drivers[inst] = flops[0]
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--power", required=True)
    arguments = parser.parse_args()
    inverters = read_list(arguments.list)
    power = read_power(arguments.power)
    drivers = read_drivers(arguments.layout, inverters)
    missing = [inst for inst in inverters if inst not in drivers]
    if len(missing) > len(inverters) // 100:
        raise SystemExit(f"qn_inverter_power: {len(missing)} of {len(inverters)} inverters have no flop found in {arguments.layout}")
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, flop in drivers.items():
        if inst not in power:
            raise SystemExit(f"qn_inverter_power: no power row for {inst}")
        entry = units[unit_of(flop)]
        entry[0] += 1
        for index, value in enumerate(power[inst]):
            entry[index + 1] += 1000 * value
    print(f"{'unit of the flop':40s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'total':>9s}")
    totals = [0, 0.0, 0.0, 0.0]
    for unit in sorted(units, key=lambda key: -units[key][3]):
        count, internal, switching, total = units[unit]
        print(f"{unit:40s} {count:6d} {internal:9.3f} {switching:9.3f} {total:9.3f}")
        totals = [totals[0] + count, totals[1] + internal, totals[2] + switching, totals[3] + total]
    print(f"{'all':40s} {totals[0]:6d} {totals[1]:9.3f} {totals[2]:9.3f} {totals[3]:9.3f}")
    if missing:
        print(f"{len(missing)} inverters without a flop found")


if __name__ == "__main__":
    main()
