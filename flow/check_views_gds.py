# Read-back check of the GDS view

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the GDS view back and compare it with the LEF and netlist views.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="LEF abstract, for the outline size")
    parser.add_argument("--netlist", required=True, help="final netlist, for the macro count")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", required=True, help="macro master that must be placed")
    return parser.parse_args()


def lef_size(path, top):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^MACRO {re.escape(top)}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M)
    if not match:
        return None
    return float(match.group(1)), float(match.group(2))


def netlist_count(path, master):
    pattern = re.compile(rf"^\s*{re.escape(master)}\s+\S+\s*\(", re.M)
    with open(path) as source:
        return len(pattern.findall(source.read()))


def main():
    arguments = parse_arguments()
    failures = []

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as problem:
        print(f"check_views: FAIL gds_read: {problem}")
        sys.exit(1)
    top_cells = [cell.name for cell in layout.top_cells()]
    print(f"check_views: figure gds_cells {layout.cells()}, top cells {' '.join(top_cells)}")
    if top_cells != [arguments.top]:
        failures.append(f"gds_top: expected the one top cell {arguments.top}, found {' '.join(top_cells) or 'none'}")
        top = None
    else:
        top = layout.cell(arguments.top)

    # Compare the outline with the LEF
    # The routed shapes reach the outline, so the top cell's box must match
    # the abstract's size within a micron.
    size = lef_size(arguments.lef, arguments.top)
    if top is not None:
        box = top.dbbox()
        shapes = 0
        for layer in layout.layer_indexes():
            shapes += top.shapes(layer).size()
        print(f"check_views: figure gds_top_box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, {shapes} shapes in the top cell")
        if top.is_empty() or shapes == 0:
            failures.append("gds_empty: the top cell holds no shapes")
        if size is None:
            failures.append(f"gds_outline: no size of {arguments.top} in {arguments.lef}")
        elif abs(box.width() - size[0]) > 1.0 or abs(box.height() - size[1]) > 1.0:
            failures.append(f"gds_outline: box {box.width():.3f} x {box.height():.3f} against the LEF's {size[0]} x {size[1]}")

    # Count the placed macros and cells
    if top is not None:
        placed = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()
        print(f"check_views: figure gds_masters {len(placed)}, instances {sum(placed.values())}")
        for macro in arguments.macro:
            expected = netlist_count(arguments.netlist, macro)
            found = placed.get(macro, 0)
            print(f"check_views: figure gds_macro {macro} {found} placed, {expected} in the netlist")
            if expected == 0 or found != expected:
                failures.append(f"gds_macro: {found} instances of {macro}, the netlist has {expected}")
        layouts = [name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty() and name not in arguments.macro]
        if layouts:
            failures.append(f"gds_cells: {len(layouts)} masters without layout, first {layouts[0]}")

    # Give the verdict
    for failure in failures:
        print(f"check_views: FAIL {failure}")
    if failures:
        print(f"check_views: FAIL gds: {len(failures)} items failed")
        sys.exit(1)
    print("check_views: PASS gds")


if __name__ == "__main__":
    main()
