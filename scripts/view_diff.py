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


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two releases")
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--views", required=True, nargs="+")
    arguments = parser.parse_args()

    for view in arguments.views:
        paths = [arguments.before / view, arguments.after / view]
        for path in paths:
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"{path} is missing or empty")
        sizes = [path.stat().st_size for path in paths]
        if digest(paths[0]) == digest(paths[1]):
            print(f"view_diff: {view}: unchanged, byte for byte ({sizes[1]} bytes)")
        elif view.endswith(".lib"):
            print(f"view_diff: {view}: {compare_liberty(*paths)} ({sizes[0]} and {sizes[1]} bytes)")
        else:
            print(f"view_diff: {view}: changed ({sizes[0]} and {sizes[1]} bytes)")


if __name__ == "__main__":
    main()
