#!/usr/bin/env python3
# View comparison between two releases

import argparse
import hashlib
import re
import sys
from pathlib import Path


def fail(message):
    print(f"view_diff: FAIL {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Read the tables of a Liberty view
# Each table is keyed by its pin, related pin, timing type, timing sense,
# table name and count, and holds its indexes, from its template where it
# has none of its own, and its values.
def read_tables(path):
    text = path.read_text()
    if not re.search(r"^\s*library\s*\(", text, re.M):
        fail(f"{path} is no Liberty file")
    tables = {}
    templates = {}
    pin_fields = {}
    pins = []
    stack = []
    attributes = []
    token = re.compile(r'([A-Za-z_0-9]+)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_0-9]+)\s*:\s*("[^"]*"|[^;{}\n]*);|'
                       r'(index_\d|values)\s*\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)\s*;', re.S)
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            attributes.append({})
            if match.group(1) == "pin":
                pins.append(match.group(2).strip().strip('"'))
        elif match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            group, name = stack.pop()
            fields = attributes.pop()
            if group == "pin":
                pin_fields[name] = fields
            if group == "lu_table_template":
                templates[name] = fields
            elif "values" in fields:
                keys = dict(stack)
                timing = attributes[-1] if attributes else {}
                key = (keys.get("pin", ""), timing.get("related_pin", ""), timing.get("timing_type", ""),
                       timing.get("timing_sense", ""), group)
                count = 0
                while key + (count,) in tables:
                    count += 1
                if not any(field.startswith("index_") for field in fields):
                    if name not in templates and name != "scalar":
                        fail(f"{path}: table {key} names no known template ({name})")
                    fields.update(templates.get(name, {}))
                tables[key + (count,)] = fields
        elif match.group(3):
            if attributes:
                attributes[-1][match.group(3)] = match.group(4).strip().strip('"')
        else:
            numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(6))]
            if attributes:
                attributes[-1][match.group(5)] = numbers
    if stack:
        fail(f"{path}: unbalanced braces")
    if not tables:
        fail(f"{path} has no timing tables")
    return pins, tables, pin_fields


def compare_liberty(before, after):
    pins_before, tables_before, fields_before = read_tables(before)
    pins_after, tables_after, fields_after = read_tables(after)
    if sorted(pins_before) != sorted(pins_after):
        return f"ports differ ({len(pins_before)} against {len(pins_after)})"
    if set(tables_before) != set(tables_after):
        only = len(set(tables_before) ^ set(tables_after))
        return f"arcs differ ({only} tables in one view only)"
    changed_attributes = sum(fields_before[pin] != fields_after[pin] for pin in fields_before)
    largest = 0.0
    reindexed = 0
    for key, table in tables_before.items():
        other = tables_after[key]
        indexes = [name for name in table if name.startswith("index_")]
        if any(table[name] != other.get(name) for name in indexes):
            reindexed += 1
            continue
        if len(table["values"]) != len(other["values"]):
            return f"table {key} changed size"
        for value, other_value in zip(table["values"], other["values"]):
            largest = max(largest, abs(value - other_value))
    return (f"same {len(pins_before)} pins and {len(tables_before)} tables, values within "
            f"{largest:.2f} ps, {reindexed} tables indexed differently, "
            f"{changed_attributes} pins with other attributes")


# Read the outline and pins of a LEF abstract
# Returns the macro's header statements, the pins in their order with their
# direction, use and shapes, and the obstruction shapes.
def read_abstract(path):
    header = []
    pins = []
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    in_macro = False
    for raw in path.read_text().splitlines():
        line = raw.strip()
        if line.startswith("MACRO "):
            in_macro = True
            continue
        if not in_macro:
            continue
        if line.startswith("PIN "):
            pin = {"name": line.split()[1], "fields": [], "shapes": []}
            pins.append(pin)
        elif pin is not None and line == f"END {pin['name']}":
            pin = None
        elif line == "OBS":
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith(("RECT", "POLYGON")):
            shape = (layer, " ".join(line.rstrip(" ;").split()))
            if in_obs:
                obstructions.append(shape)
            elif pin is not None:
                pin["shapes"].append(shape)
            else:
                fail(f"{path}: a shape outside a pin or OBS: {line}")
        elif pin is not None and line.startswith(("DIRECTION", "USE", "SHAPE")):
            pin["fields"].append(line)
        elif pin is None and not in_obs and line.startswith(("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE")):
            header.append(line)
        elif line.startswith("END ") and pin is None and not in_obs:
            in_macro = False
    if not header or not pins:
        fail(f"{path} has no macro outline or no pins")
    return header, pins, obstructions


# Compare two abstracts: outline and pins must be equal
# Returns the report line and whether outline and pins are equal.
def compare_lef(before, after):
    header_before, pins_before, obs_before = read_abstract(before)
    header_after, pins_after, obs_after = read_abstract(after)
    problems = []
    if header_before != header_after:
        problems.append(f"outline differs ({' '.join(header_before)} against {' '.join(header_after)})")
    names_before = [pin["name"] for pin in pins_before]
    names_after = [pin["name"] for pin in pins_after]
    if sorted(names_before) != sorted(names_after):
        only = sorted(set(names_before) ^ set(names_after))
        problems.append(f"pins differ ({len(names_before)} against {len(names_after)}, {len(only)} in one only, first {only[:1]})")
    elif names_before != names_after:
        problems.append("pin order differs")
    else:
        moved = [a["name"] for a, b in zip(pins_before, pins_after) if a != b]
        if moved:
            problems.append(f"{len(moved)} pins differ in direction, use, layer or shape, first {moved[0]}")
    obstructions = "obstructions unchanged" if obs_before == obs_after else \
        f"obstructions differ ({len(obs_before)} and {len(obs_after)} shapes)"
    if problems:
        return "; ".join(problems) + f"; {obstructions}", False
    return (f"outline and {len(pins_after)} pins equal (order, direction, use, layers and shapes), "
            f"{obstructions}"), True


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two releases")
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--views", required=True, nargs="+")
    arguments = parser.parse_args()

    unequal = []
    for view in arguments.views:
        paths = [arguments.before / view, arguments.after / view]
        for path in paths:
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"{path} is missing or empty")
        sizes = [path.stat().st_size for path in paths]
        if digest(paths[0]) == digest(paths[1]):
            print(f"view_diff: {view}: unchanged, byte for byte ({sizes[1]} bytes)")
        elif view.endswith(".lef"):
            report, equal = compare_lef(*paths)
            print(f"view_diff: {view}: {report} ({sizes[0]} and {sizes[1]} bytes)")
            if not equal:
                unequal.append(view)
        elif view.endswith(".lib"):
            print(f"view_diff: {view}: {compare_liberty(*paths)} ({sizes[0]} and {sizes[1]} bytes)")
        else:
            print(f"view_diff: {view}: changed ({sizes[0]} and {sizes[1]} bytes)")
    if unequal:
        fail(f"outline or pins differ in {' '.join(unequal)}")


if __name__ == "__main__":
    main()
