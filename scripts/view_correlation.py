#!/usr/bin/env python3
"""Correlate the hand-off views' timing with the block's sign-off timing.

The view check (flow/check_views.tcl) times the delivered netlist, SPEF and
each mode's constraints at each corner, and writes every path end's slack to
CHECKS/netlist-CORNER-MODE/endpoints.tsv. The sign-off command times the
same layout and writes its path ends to SIGNOFF/timing/MODE/CORNER/sta.tsv.
A grade other than the one the layout was built to has constraints views of
its own, whose check sessions are named by the grade (netlist-SS-941_func);
--modes func=941_func compares those with sign-off's func mode.
For every mode, corner and side (setup and hold) this compares:

* the worst slack: the views may be no kinder than sign-off by more than the
  tolerance, and no stricter by more than it unless an --allow entry names
  the engine difference that causes it;
* the 20 worst endpoints of each side: each endpoint's slack in the other
  timing, which must exist and lie within the tolerance.

Any missing file, corner, section or figure, any line that does not parse,
and a file whose last line is cut, fails the check. Exit status 0 only when every comparison holds.
"""

import argparse
import hashlib
import json
import math
import os
import sys

SIDES = {"max": "setup", "min": "hold"}


class CheckError(Exception):
    pass


def read_signoff(path):
    """Return ({side: {endpoint: slack_ps}}, {side: worst_ps}) from sta.tsv."""
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off timing report {path}")
    ends = {"max": {}, "min": {}}
    worst = {}
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            if not line.endswith("\n"):
                raise CheckError(f"{path}:{number}: the last line is cut")
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in SIDES:
                    raise CheckError(f"{path}:{number}: unparsed slack line")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError as problem:
                    raise CheckError(f"{path}:{number}: unparsed slack {fields[4]!r}") from problem
                endpoint = fields[5]
                side = ends[fields[1]]
                side[endpoint] = min(slack, side.get(endpoint, math.inf))
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise CheckError(f"{path}:{number}: unparsed worst line")
                try:
                    worst[fields[1]] = float(fields[2]) * 1000.0
                except ValueError as problem:
                    raise CheckError(f"{path}:{number}: unparsed worst slack {fields[2]!r}") from problem
    for side in SIDES:
        if not ends[side]:
            raise CheckError(f"{path}: no {SIDES[side]} path ends")
        if side not in worst:
            raise CheckError(f"{path}: no worst {SIDES[side]} slack")
    return ends, worst


def read_views(path):
    """Return {side: {endpoint: slack_ps}} from the view check's endpoints.tsv."""
    if not os.path.isfile(path):
        raise CheckError(f"no view timing {path}")
    ends = {"max": {}, "min": {}}
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            if not line.endswith("\n"):
                raise CheckError(f"{path}:{number}: the last line is cut")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in SIDES:
                raise CheckError(f"{path}:{number}: unparsed line")
            try:
                slack = float(fields[3])
            except ValueError as problem:
                raise CheckError(f"{path}:{number}: unparsed slack {fields[3]!r}") from problem
            endpoint = fields[2].replace("\\", "")
            side = ends[fields[0]]
            side[endpoint] = min(slack, side.get(endpoint, math.inf))
    for side in SIDES:
        if not ends[side]:
            raise CheckError(f"{path}: no {SIDES[side]} path ends")
    return ends


def worst_endpoints(ends, count):
    return sorted(ends, key=lambda name: (ends[name], name))[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the configuration")
    parser.add_argument("--checks", required=True, help="view check folder")
    parser.add_argument("--modes", nargs="+", required=True,
                        help="sign-off modes; MODE=VIEWS compares sign-off's MODE with the view check's "
                             "netlist-CORNER-VIEWS session (func=941_func)")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints compared on each side")
    parser.add_argument("--allow", action="append", default=[],
                        help="MODE/CORNER/SIDE=REASON: an engine difference that lets the views be stricter")
    parser.add_argument("--layout", required=True,
                        help="final DEF of the views; the sign-off report must name the same content")
    parser.add_argument("--table", help="write the correlation table here (tab-separated)")
    options = parser.parse_args()

    allowed = {}
    for entry in options.allow:
        key, _, reason = entry.partition("=")
        if key.count("/") != 2 or not reason.strip():
            print(f"view_correlation: FAIL allowance {entry!r} is not MODE/CORNER/SIDE=REASON")
            return 1
        allowed[key] = reason.strip()

    failures = []
    rows = []
    # The sign-off run must have judged this layout
    report = os.path.join(options.signoff, "report.json")
    try:
        with open(options.layout, "rb") as source:
            layout_hash = hashlib.sha256(source.read()).hexdigest()
        with open(report, encoding="utf-8") as source:
            inputs = json.load(source)["inputs"]
        judged = [value for key, value in inputs.items() if key.endswith("final/dse.def")]
    except (OSError, ValueError, KeyError, AttributeError) as problem:
        print(f"view_correlation: FAIL cannot compare the layouts: {problem}")
        return 1
    if judged != [layout_hash]:
        print(f"view_correlation: FAIL {report} judged DEF {judged or 'none'}, the views come from {layout_hash}")
        return 1
    print(f"view_correlation: sign-off in {options.signoff} judged the views' layout, DEF {layout_hash[:16]}")
    used = set()
    tolerance = options.tolerance
    for entry in options.modes:
        mode, _, view_mode = entry.partition("=")
        view_mode = view_mode or mode
        if not mode or not view_mode.replace("_", "").isalnum():
            print(f"view_correlation: FAIL mode {entry!r} is not MODE or MODE=VIEWS")
            return 1
        for corner in options.corners:
            where = f"{mode} {corner}" if view_mode == mode else f"{mode} {corner} (views {view_mode})"
            try:
                signoff_ends, signoff_worst = read_signoff(
                    os.path.join(options.signoff, "timing", mode, corner, "sta.tsv"))
                view_ends = read_views(
                    os.path.join(options.checks, f"netlist-{corner}-{view_mode}", "endpoints.tsv"))
            except CheckError as problem:
                failures.append(f"{where}: {problem}")
                continue
            for side, word in SIDES.items():
                sign = signoff_worst[side]
                view = min(view_ends[side].values())
                difference = view - sign
                key = f"{mode}/{corner}/{word}"
                verdict = "ok"
                if difference > tolerance:
                    verdict = "views kinder"
                    failures.append(f"{where} worst {word}: views {view:+.1f} ps, sign-off {sign:+.1f} ps, "
                                    f"the views are kinder by {difference:.1f} ps")
                elif difference < -tolerance:
                    if key in allowed:
                        verdict = "stricter, allowed"
                        used.add(key)
                    else:
                        verdict = "views stricter"
                        failures.append(f"{where} worst {word}: views {view:+.1f} ps, sign-off {sign:+.1f} ps, "
                                        f"the views are stricter by {-difference:.1f} ps")
                # The worst endpoints of each timing, looked up in the other
                compared = []
                missing = []
                for source, ends, other_ends in (("sign-off", signoff_ends[side], view_ends[side]),
                                                 ("views", view_ends[side], signoff_ends[side])):
                    for endpoint in worst_endpoints(ends, options.count):
                        if endpoint not in other_ends:
                            missing.append(f"{endpoint} ({source} only)")
                        elif endpoint not in compared:
                            compared.append(endpoint)
                gaps = {endpoint: view_ends[side][endpoint] - signoff_ends[side][endpoint] for endpoint in compared}
                largest = max(gaps.items(), key=lambda item: (abs(item[1]), item[0]), default=(None, 0.0))
                largest = (largest[1], largest[0])
                beyond = [endpoint for endpoint, gap in gaps.items()
                          if gap > tolerance or (gap < -tolerance and key not in allowed)]
                if missing:
                    failures.append(f"{where} {word}: {len(missing)} of the {options.count} worst endpoints of one "
                                    f"timing have no path end in the other, first {missing[0]}")
                if beyond:
                    failures.append(f"{where} {word}: {len(beyond)} of the {len(compared)} worst endpoints differ "
                                    f"by more than {tolerance} ps, most {largest[0]:+.1f} ps at {largest[1]}")
                rows.append((view_mode, corner, word, sign, view, difference, largest[0], largest[1], verdict))
                print(f"view_correlation: figure {where} {word} sign-off {sign:+.1f} ps, views {view:+.1f} ps, "
                      f"difference {difference:+.1f} ps; largest among the {options.count} worst endpoints of "
                      f"either {largest[0]:+.1f} ps at {largest[1] or '-'} ({verdict})")
    for key in sorted(set(allowed) - used):
        failures.append(f"allowance {key} matches no stricter view figure")

    if options.table:
        with open(options.table, "w", encoding="utf-8") as target:
            target.write("mode\tcorner\tside\tsignoff_ps\tviews_ps\tdifference_ps\tlargest_endpoint_gap_ps\tat\tverdict\n")
            for row in rows:
                target.write("\t".join([row[0], row[1], row[2], f"{row[3]:.1f}", f"{row[4]:.1f}",
                                        f"{row[5]:.1f}", f"{row[6]:.1f}", row[7], row[8]]) + "\n")
    for failure in failures[:40]:
        print(f"view_correlation: FAIL {failure}")
    if len(failures) > 40:
        print(f"view_correlation: FAIL {len(failures) - 40} more differences")
    if failures:
        print(f"view_correlation: FAIL {len(failures)} findings: differences beyond {tolerance} ps, or figures missing or unreadable")
        return 1
    print(f"view_correlation: PASS {len(rows)} figures within {tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
