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


# Read each routing layer's preferred direction from the technology LEF
def read_directions(path):
    directions = {}
    layer = None
    for raw in path.read_text().splitlines():
        words = raw.split()
        if re.match(r"^LAYER\s+\S+\s*$", raw):
            layer = words[1]
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1].lower()
    if not directions:
        fail(f"{path} gives no layer a direction")
    return directions


def outline_size(header, path):
    for line in header:
        match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail(f"{path} has no SIZE")


def pin_field(pin, key):
    for field in pin["fields"]:
        words = field.rstrip(" ;").split()
        if words[0] == key:
            return " ".join(words[1:])
    return ""


def pin_layers(pin):
    return sorted({layer for layer, _ in pin["shapes"]})


def pin_box(pin):
    numbers = [[float(value) for value in shape.split()[1:5]] for _, shape in pin["shapes"] if shape.startswith("RECT")]
    if not numbers:
        return None
    return (min(box[0] for box in numbers), min(box[1] for box in numbers),
            max(box[2] for box in numbers), max(box[3] for box in numbers))


# Find the edge that a signal pin stands on
# A pin is drawn deeper than it is wide, so its long side crosses its edge.
# It belongs to the nearer outline side across that axis when it lies within
# the reach of it, and otherwise to an inner edge of the outline, such as a
# notch, named by its axis and the pin's centre across it. Returns the edge's
# name, its axis, and the pin's position along the edge.
def pin_edge(box, width, height, reach):
    x1, y1, x2, y2 = box
    if y2 - y1 >= x2 - x1:
        along = (x1 + x2) / 2
        if min(y1, height - y2) <= reach:
            return ("bottom edge" if y1 <= height - y2 else "top edge"), "horizontal", along
        return f"inner horizontal edge at y {(y1 + y2) / 2:.1f}", "horizontal", along
    along = (y1 + y2) / 2
    if min(x1, width - x2) <= reach:
        return ("left edge" if x1 <= width - x2 else "right edge"), "vertical", along
    return f"inner vertical edge at x {(x1 + x2) / 2:.1f}", "vertical", along


def is_outer(edge):
    return not edge.startswith("inner")


# Place every signal pin of an abstract on its edge
def pin_places(pins, width, height, reach, path):
    places = {}
    for pin in pins:
        if pin_field(pin, "USE") in ("POWER", "GROUND"):
            continue
        box = pin_box(pin)
        if box is None:
            fail(f"{path}: pin {pin['name']} has no rectangle")
        places[pin["name"]] = pin_edge(box, width, height, reach)
    return places


def edge_order(places, names):
    return sorted(names, key=lambda name: (places[name][2], name))


def span(names):
    return names[0] if len(names) == 1 else f"{names[0]} to {names[-1]}"


# Compare a derivative's abstract with the product it derives from
# The outline, the pin positions, the edge of pins that stood on an inner
# edge, and the obstructions may differ and are reported. The pin set, each
# pin's direction and use, its layer class, the order of every edge's pins
# and the supply pins must hold. A pin's layer class is the preferred
# direction of its layer, which must cross the pin's edge (vertical layers
# on the bottom and top, horizontal on the sides). Pins on an outer edge of
# the earlier abstract must keep that edge and their exact layer. Pins of an
# inner edge may move to one outer edge as a group, and their layer then
# takes that edge's class. Order is the sequence of pins by position along
# the edge, left to right or bottom to top, taken per group of the earlier
# abstract's edges; on the derivative each group must stand in one run.
def compare_derivative(before, after, directions, reach):
    header_before, pins_before, obs_before = read_abstract(before)
    header_after, pins_after, obs_after = read_abstract(after)
    lines = []
    problems = []

    def report(check, message):
        lines.append(f"{check}: {message}")

    def problem(check, message):
        problems.append(f"{check}: {message}")
        lines.append(f"FAIL {check}: {message}")

    # Compare the outline
    size_before = outline_size(header_before, before)
    size_after = outline_size(header_after, after)
    report("outline", f"{size_before[0]:g} x {size_before[1]:g} um against {size_after[0]:g} x {size_after[1]:g} um"
           + (", equal" if size_before == size_after else ", expected to differ"))
    other_before = [line for line in header_before if not line.startswith("SIZE")]
    other_after = [line for line in header_after if not line.startswith("SIZE")]
    if other_before != other_after:
        problem("macro", f"{' '.join(other_before)} against {' '.join(other_after)}")

    # Compare the pin set
    by_name_before = {pin["name"]: pin for pin in pins_before}
    by_name_after = {pin["name"]: pin for pin in pins_after}
    missing = sorted(set(by_name_before) - set(by_name_after))
    extra = sorted(set(by_name_after) - set(by_name_before))
    if missing:
        problem("pin set", f"{len(missing)} pins missing from the derivative, first {missing[0]}")
    if extra:
        problem("pin set", f"{len(extra)} pins in the derivative alone, first {extra[0]}")
    if not missing and not extra:
        report("pin set", f"the same {len(by_name_after)} pin names")
    common = [name for name in by_name_before if name in by_name_after]

    # Compare direction and use
    changed = [name for name in common
               if (pin_field(by_name_before[name], "DIRECTION"), pin_field(by_name_before[name], "USE"))
               != (pin_field(by_name_after[name], "DIRECTION"), pin_field(by_name_after[name], "USE"))]
    if changed:
        first = changed[0]
        problem("direction and use", f"{len(changed)} pins differ, first {first} "
                f"({pin_field(by_name_before[first], 'DIRECTION')} {pin_field(by_name_before[first], 'USE')} against "
                f"{pin_field(by_name_after[first], 'DIRECTION')} {pin_field(by_name_after[first], 'USE')})")
    else:
        report("direction and use", f"equal on all {len(common)} common pins")

    # Check the supply pins
    supply = [name for name in common if pin_field(by_name_before[name], "USE") in ("POWER", "GROUND")]
    for use in ("POWER", "GROUND"):
        if not any(pin_field(pin, "USE") == use for pin in pins_after):
            problem("supply", f"no {use} pin in the derivative")
    for name in supply:
        layers_before = pin_layers(by_name_before[name])
        layers_after = pin_layers(by_name_after[name])
        if layers_before != layers_after:
            problem("supply", f"{name} on {' '.join(layers_before)} against {' '.join(layers_after)}")
        else:
            report("supply", f"{name} {pin_field(by_name_after[name], 'USE')} on {' '.join(layers_after)}, "
                   f"{len(by_name_before[name]['shapes'])} against {len(by_name_after[name]['shapes'])} shapes")

    # Place the signal pins on their edges
    places_before = pin_places(pins_before, *size_before, reach, before)
    places_after = pin_places(pins_after, *size_after, reach, after)
    signals = [name for name in common if name in places_before and name in places_after]
    inner = sorted(name for name in signals if not is_outer(places_after[name][0]))
    if inner:
        problem("edge", f"{len(inner)} pins of the derivative stand on no side of its outline, first {inner[0]}")

    # Check each pin's layer class against its edge
    wrong_class = []
    for places, pins in ((places_before, by_name_before), (places_after, by_name_after)):
        for name in signals:
            edge, axis, _ = places[name]
            crossing = "vertical" if axis == "horizontal" else "horizontal"
            layers = pin_layers(pins[name])
            if any(directions.get(layer) != crossing for layer in layers):
                wrong_class.append(f"{name} on {' '.join(layers)} at the {edge}"
                                   f"{'' if pins is by_name_before else ' of the derivative'}")
    if wrong_class:
        problem("layer class", f"{len(wrong_class)} pins on a layer that does not cross their edge, first {wrong_class[0]}")
    else:
        report("layer class", f"every one of {len(signals)} signal pins in both abstracts on a layer that crosses its edge")

    # Group the pins by the earlier abstract's edges
    groups = {}
    for name in signals:
        groups.setdefault(places_before[name][0], []).append(name)
    group_of = {name: edge for edge, names in groups.items() for name in names}
    for edge_before in sorted(groups, key=lambda edge: (not is_outer(edge), edge)):
        names = groups[edge_before]
        edges_after = sorted({places_after[name][0] for name in names})
        order_before = edge_order(places_before, names)
        if is_outer(edge_before):
            left = [name for name in names if places_after[name][0] != edge_before]
            if left:
                problem("edge", f"{len(left)} of the {len(names)} pins of the {edge_before} left it, "
                        f"first {left[0]} (now at the {places_after[left[0]][0]})")
                continue
            relayered = [name for name in names if pin_layers(by_name_before[name]) != pin_layers(by_name_after[name])]
            if relayered:
                first = relayered[0]
                problem("layer", f"{len(relayered)} pins of the {edge_before} changed layer, first {first} "
                        f"({' '.join(pin_layers(by_name_before[first]))} to {' '.join(pin_layers(by_name_after[first]))})")
            move = f"stay on the {edge_before} with their layers"
        elif len(edges_after) > 1:
            problem("edge", f"the {len(names)} pins of the {edge_before} are split over the {' and the '.join(edges_after)}")
            continue
        else:
            layers_before = sorted({layer for name in names for layer in pin_layers(by_name_before[name])})
            layers_after = sorted({layer for name in names for layer in pin_layers(by_name_after[name])})
            classes = [sorted({directions.get(layer, "unknown") for layer in layers}) for layers in (layers_before, layers_after)]
            move = (f"move to the {edges_after[0]} as expected, from {' '.join(layers_before)} to {' '.join(layers_after)} "
                    f"({' '.join(classes[0])} layers to {' '.join(classes[1])})")
        order_after = edge_order(places_after, names)
        if order_after != order_before:
            index = next(index for index, pair in enumerate(zip(order_before, order_after)) if pair[0] != pair[1])
            problem("order", f"{edge_before}: position {index + 1} of {len(names)} holds {order_after[index]}, "
                    f"the earlier abstract has {order_before[index]} there")
        else:
            report("edge", f"{len(names)} pins of the {edge_before} ({span(order_before)}) {move}, in the same order")

    # Check that each group stands in one run along the derivative's edges
    for edge_after in sorted({places_after[name][0] for name in signals}):
        names = edge_order(places_after, [name for name in signals if places_after[name][0] == edge_after])
        runs = []
        for name in names:
            if not runs or runs[-1][0] != group_of[name]:
                runs.append([group_of[name], 0])
            runs[-1][1] += 1
        interleaved = [group for group, _ in runs if sum(run[0] == group for run in runs) > 1]
        if interleaved:
            problem("order", f"{edge_after} of the derivative interleaves the pins of the {interleaved[0]} with others")
        elif len(runs) > 1:
            report("runs", f"{edge_after} of the derivative holds, from its start, "
                   + ", then ".join(f"{count} pins of the {group}" for group, count in runs))

    # Report what may differ
    moved = sum(by_name_before[name]["shapes"] != by_name_after[name]["shapes"] for name in signals)
    report("positions", f"{moved} of {len(signals)} signal pins moved, expected")
    layers_before = sorted({layer for layer, _ in obs_before})
    layers_after = sorted({layer for layer, _ in obs_after})
    report("obstructions", f"{len(obs_before)} shapes on {len(layers_before)} layers against {len(obs_after)} "
           f"on {len(layers_after)} layers, expected to differ")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two releases")
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--views", required=True, nargs="+")
    parser.add_argument("--derivative", action="store_true",
                        help="the after views are a derivative with its own outline and pin places")
    parser.add_argument("--tech-lef", type=Path, help="technology LEF with the layer directions, for --derivative")
    parser.add_argument("--reach", type=float, default=1.0, help="largest distance in um of a pin from its side")
    arguments = parser.parse_args()

    # Compare a derivative's abstract
    if arguments.derivative:
        if arguments.tech_lef is None or not arguments.tech_lef.is_file():
            fail("--derivative needs --tech-lef naming the technology LEF")
        directions = read_directions(arguments.tech_lef)
        failed = []
        for view in arguments.views:
            if not view.endswith(".lef"):
                fail(f"--derivative compares abstracts only, not {view}")
            paths = [arguments.before / view, arguments.after / view]
            for path in paths:
                if not path.is_file() or path.stat().st_size == 0:
                    fail(f"{path} is missing or empty")
            print(f"view_diff: {view}: derivative {paths[1]} against {paths[0]}")
            lines, problems = compare_derivative(*paths, directions, arguments.reach)
            for line in lines:
                print(f"view_diff: {view}: {line}")
            if problems:
                failed.append(f"{view} ({len(problems)} failed {'check' if len(problems) == 1 else 'checks'}, "
                              f"first {problems[0]})")
            else:
                print(f"view_diff: {view}: the derivative keeps the pin set, direction, use, layer class, "
                      f"order on every edge and the supply pins")
        if failed:
            fail(f"the derivative differs where it must not in {'; '.join(failed)}")
        return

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
