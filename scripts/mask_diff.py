# GDS layer differences

import argparse
import concurrent.futures
import glob
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes or texts differ between two layouts.")
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--top", default="dse", help="top cell of both layouts")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp), technology (.lyt) or layer map, for the layer names")
    parser.add_argument("--out", help="report table (reStructuredText)")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    return parser.parse_args()


def fail(message):
    print(f"mask_diff: FAIL {message}", flush=True)
    sys.exit(1)


def kit_layer_file():
    flow_home = os.environ.get("FLOW_HOME", "")
    folder = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    found = sorted(glob.glob(os.path.join(folder, "*.lyp")))
    if not flow_home or not found:
        return None
    return found[0]


def lyp_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        match = re.search(r"(\d+)/(\d+)", source)
        if not match:
            continue
        spec = (int(match.group(1)), int(match.group(2)))

        # Drop the numbers that the kit puts in front of each name
        name = properties.findtext("name") or ""
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
        if name and spec not in names:
            names[spec] = name
    return names


def map_names(path):
    names = {}
    with open(path) as source:
        for line in source:
            line = line.split("#")[0].strip()
            if not line:
                continue

            # Take KLayout's "19/0 : M1" or "M1 : 19/0"
            match = re.fullmatch(r"(\d+)/(\d+)\s*:\s*(.+)", line)
            if match:
                names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip("'\" ")
                continue
            match = re.fullmatch(r"(.+?)\s*:\s*(\d+)/(\d+)", line)
            if match:
                names[(int(match.group(2)), int(match.group(3)))] = match.group(1).strip("'\" ")
                continue

            # Take the four-column "M1 drawing 19 0"
            fields = line.split()
            if len(fields) >= 4 and fields[2].isdigit() and fields[3].isdigit():
                names[(int(fields[2]), int(fields[3]))] = f"{fields[0]} {fields[1]}"
    return names


def read_layer_names(path):
    try:
        if path.endswith(".lyt"):
            technology = ElementTree.parse(path).getroot()
            properties = technology.findtext("layer-properties_file")
            if not properties:
                fail(f"{path} names no layer properties file")
            return lyp_names(os.path.join(os.path.dirname(path), properties))
        if path.endswith(".lyp"):
            return lyp_names(path)
        return map_names(path)
    except (OSError, ElementTree.ParseError) as problem:
        fail(f"cannot read the layer names in {path}: {problem}")


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    print(f"mask_diff: reading {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        fail(f"cannot read {path}: {problem}")
    top = layout.cell(top_name)
    if top is None:
        top_cells = " ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"no cell {top_name} in {path} (top cells: {top_cells})")
    return layout, top


def layer_specs(layout):
    specs = set()
    for info in layout.layer_infos():
        if info.layer >= 0 and info.datatype >= 0:
            specs.add((info.layer, info.datatype))
    return specs


def text_layers(layout, top):
    indexes = set()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            if index not in indexes and next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                indexes.add(index)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in indexes}


def text_set(top, index):
    # Compare string and position only, which is all that LVS reads
    texts = db.Texts(top.begin_shapes_rec(index))
    return {(text.string, text.x, text.y) for text in texts.each()}


def compare_layer(before, after, spec, store, labelled):
    # Find or create the layer in both layouts, so a missing layer reads as empty
    index_before = before[0].layer(*spec)
    index_after = after[0].layer(*spec)

    # Compare merged shapes through both hierarchies
    shapes_before = db.Region(before[1].begin_shapes_rec(index_before), store)
    shapes_after = db.Region(after[1].begin_shapes_rec(index_after), store)
    difference = shapes_before ^ shapes_after
    area = 0.0
    polygons = 0
    if not difference.is_empty():
        # Flatten only the difference, so its polygons are counted once each
        difference.flatten()
        difference.merge()
        area = difference.area() * before[0].dbu * before[0].dbu
        polygons = difference.count()

    # Compare pin and net labels
    texts = 0
    if spec in labelled:
        texts = len(text_set(before[1], index_before) ^ text_set(after[1], index_after))
    return area, polygons, texts


# Share the layouts with the worker processes
# The workers are forked after both files are read, so they share the
# parent's copy of the layouts, and each keeps its own shape store.
shared = {}


def compare_in_worker(spec):
    started = time.time()
    if "store" not in shared:
        shared["store"] = db.DeepShapeStore()
    try:
        result = compare_layer(shared["before"], shared["after"], spec, shared["store"], shared["labelled"])
    except RuntimeError as problem:
        return spec, None, str(problem), time.time() - started
    return spec, result, None, time.time() - started


def spec_text(spec):
    return f"{spec[0]}/{spec[1]}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(path, arguments, names_path, rows, changed):
    header = ["Layer", "GDS", "XOR area (um2)", "XOR polygons", "Texts differing", "Changed"]
    lines = ["Mask differences", "================", ""]
    lines.append(f":Before: {arguments.before}")
    lines.append(f":After: {arguments.after}")
    lines.append(f":Top cell: {arguments.top}")
    lines.append(f":Layer names: {names_path or 'none found, layers named by number'}")
    lines.append("")
    lines += rst_table(header, rows)
    lines.append("")
    if changed:
        lines.append(f"{len(changed)} of {len(rows)} layers changed: {', '.join(changed)}.")
    else:
        lines.append(f"None of the {len(rows)} layers changed.")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    started = time.time()

    # Remove an old report first, so a failed run leaves none behind
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Read the layer names
    names_path = arguments.layers or kit_layer_file()
    names = {}
    if names_path:
        names = read_layer_names(names_path)
        print(f"mask_diff: {len(names)} layer names from {names_path}", flush=True)
    else:
        print("mask_diff: no layer properties file under $FLOW_HOME/platforms/asap7/KLayout, layers are named by number", flush=True)

    # Read both layouts
    before = read_layout(arguments.before, arguments.top)
    after = read_layout(arguments.after, arguments.top)
    if abs(before[0].dbu - after[0].dbu) > 1e-12:
        fail(f"database units differ, {before[0].dbu} um against {after[0].dbu} um")
    specs = sorted(layer_specs(before[0]) | layer_specs(after[0]))
    if not specs:
        fail("neither layout holds a layer")
    labelled = text_layers(*before) | text_layers(*after)
    print(f"mask_diff: comparing {len(specs)} layers below {arguments.top}, {len(labelled)} of them with texts", flush=True)

    # Compare the layers in worker processes
    # Both layouts go into one shape store per worker, which maps their
    # cells onto each other, so the standard cells and vias that did not
    # change are compared once per cell and not once per instance.
    shared.update(before=before, after=after, labelled=labelled)
    results = {}
    context = multiprocessing.get_context("fork")
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, arguments.jobs), mp_context=context) as pool:
            futures = [pool.submit(compare_in_worker, spec) for spec in specs]
            for future in concurrent.futures.as_completed(futures):
                spec, result, problem, seconds = future.result()
                name = names.get(spec, spec_text(spec))
                if problem is not None:
                    print(f"mask_diff: FAIL {name} ({spec_text(spec)}) could not be compared: {problem}", flush=True)
                    continue
                area, polygons, texts = result
                state = "changed" if area > 0 or polygons > 0 or texts > 0 else "same"
                print(f"mask_diff: {name} ({spec_text(spec)}) {state}, XOR {area:.6f} um2 in {polygons} polygons, "
                      f"{texts} texts differing, {seconds:.1f} s", flush=True)
                results[spec] = result
    except concurrent.futures.BrokenExecutor as problem:
        fail(f"a comparison process ended early ({problem}), so no list of changed layers is given")

    # Give no list unless every layer was compared
    if len(results) != len(specs):
        failed = sorted(set(specs) - set(results))
        fail(f"{len(failed)} layers could not be compared ({' '.join(spec_text(spec) for spec in failed)}), so no list of changed layers is given")

    # Collect the table in layer order
    rows = []
    changed = []
    for spec in specs:
        name = names.get(spec, spec_text(spec))
        area, polygons, texts = results[spec]
        is_changed = area > 0 or polygons > 0 or texts > 0
        rows.append([name, spec_text(spec), f"{area:.6f}", polygons, texts, "yes" if is_changed else "no"])
        if is_changed:
            changed.append(f"{name} ({spec_text(spec)})")

    # Report the changed layers
    if arguments.out:
        write_report(arguments.out, arguments, names_path, rows, changed)
        print(f"mask_diff: report in {arguments.out}", flush=True)
    print(f"mask_diff: compared {len(specs)} layers in {time.time() - started:.0f} s", flush=True)
    if changed:
        print(f"mask_diff: changed layers: {', '.join(changed)}")
    else:
        print("mask_diff: no layer changed")


if __name__ == "__main__":
    main()
