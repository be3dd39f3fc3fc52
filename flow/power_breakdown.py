#!/usr/bin/env python3
"""Power and area of a layout by instance group."""
import argparse
import collections
import math
import re
import sys

GROUPS = [
    ('macro', 'macros', True),
    ('flop', 'flops', True),
    ('clock_tree', 'clock tree buffers and inverters', True),
    ('clock_gate', 'clock gates', True),
    ('hold_buffer', 'hold buffers', False),
    ('repair_buffer', 'repair buffers', False),
    ('inverter', 'other inverters', False),
    ('logic', 'data-path logic', True),
    ('tie', 'tie cells', False),
    ('physical', 'taps, fill and decap', True),
]
REPAIR_KINDS = [
    ('port', '  of them port buffers', ('input', 'output')),
    ('scan', '  of them scan enable and scan out', ('scan_enable_', 'scan_out_buffer_')),
    ('other', '  of them other repair buffers', ()),
]
LIST_HEADER = ['instance', 'master', 'group', 'area_um2', 'clock_net', 'clock_gated', 'flop_qn']
POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


class InputError(Exception):
    pass


def read_table(path, header):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    rows = {}
    with handle:
        first = handle.readline().rstrip('\n').split('\t')
        if first != header:
            raise InputError(f'{path} does not start with the header {" ".join(header)}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise InputError(f'line {number} of {path} has {len(fields)} fields, not {len(header)}')
            if fields[0] in rows:
                raise InputError(f'line {number} of {path} repeats instance {fields[0]}')
            rows[fields[0]] = (number, fields[1:])
    if not rows:
        raise InputError(f'{path} lists no instances')
    return rows


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f'line {line} of {path} has {text!r} where a number belongs')
    if not math.isfinite(value) or value < 0:
        raise InputError(f'line {line} of {path} has the value {text}')
    return value


def join(listing, power, list_path, power_path):
    # Match the instances of both sides
    missing = sorted(set(listing) - set(power))
    extra = sorted(set(power) - set(listing))
    if missing or extra:
        for name in missing[:5]:
            print(f'power_breakdown: {name} is in the layout but not in {power_path}', file=sys.stderr)
        for name in extra[:5]:
            print(f'power_breakdown: {name} is in {power_path} but not in the layout', file=sys.stderr)
        raise InputError(f'{len(missing)} layout instances without power, {len(extra)} power rows without an instance')

    # Sum every instance into its group
    known = {group for group, _, _ in GROUPS}
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in known}
    qn = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    gated = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    ungated = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    repair = {kind: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for kind, _, _ in REPAIR_KINDS}
    inverters = {'INV': 0, 'CKINV': 0}
    inverters_on_qn = {'INV': 0, 'CKINV': 0}
    for name, (list_line, (master, group, area, clock_net, clock_gated, flop_qn)) in listing.items():
        power_line, (cell, *values) = power[name]
        if group not in known:
            raise InputError(f'line {list_line} of {list_path} has the unknown group {group}')
        if {clock_net, clock_gated, flop_qn} - {'0', '1'}:
            raise InputError(f'line {list_line} of {list_path} has flags {clock_net} {clock_gated} {flop_qn}, not 0 or 1')
        if cell != master:
            raise InputError(f'line {power_line} of {power_path} gives {name} the cell {cell}, the layout {master}')
        internal, switching, leakage, total = (number(value, power_path, power_line) for value in values)
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise InputError(f'line {power_line} of {power_path} has a total that is not the sum of its parts')
        if group == 'physical' and total > 0:
            raise InputError(f'line {power_line} of {power_path} gives the physical cell {name} power')
        row = [1, internal, switching, leakage, total, number(area, list_path, list_line)]
        sums[group] = [a + b for a, b in zip(sums[group], row)]
        if group == 'flop' and clock_gated == '1':
            gated = [a + b for a, b in zip(gated, row)]
        elif group == 'flop':
            register = re.sub(r'\$.*', '', re.sub(r'\[[0-9]+\]', '[*]', name))
            ungated[register] = [a + b for a, b in zip(ungated[register], row)]

        # Split the repair buffers by name
        if group == 'repair_buffer':
            kind = next(kind for kind, _, prefixes in REPAIR_KINDS if not prefixes or name.startswith(prefixes))
            repair[kind] = [a + b for a, b in zip(repair[kind], row)]

        # Count inverters, and those on a flop's QN
        kind = 'INV' if master.startswith('INV') else 'CKINV' if master.startswith('CKINV') else None
        if kind:
            inverters[kind] += 1
        if flop_qn == '1' and kind:
            inverters_on_qn[kind] += 1
            if group == 'inverter':
                qn = [a + b for a, b in zip(qn, row)]
    return sums, qn, gated, ungated, repair, inverters, inverters_on_qn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--list', required=True, help='instance list from flow/power_breakdown.tcl')
    parser.add_argument('--power', required=True, help="sign-off power run's instances.tsv")
    args = parser.parse_args()

    # Read both sides and join them by instance
    try:
        listing = read_table(args.list, LIST_HEADER)
        power = read_table(args.power, POWER_HEADER)
        print(f'power_breakdown: {len(listing)} layout instances, {len(power)} power rows')
        sums, qn, gated, ungated, repair, inverters, inverters_on_qn = join(listing, power, args.list, args.power)
    except InputError as error:
        print(f'power_breakdown: {error}', file=sys.stderr)
        return 1

    # Print the table in mW and um2
    total = [sum(row[column] for row in sums.values()) for column in range(6)]
    print(f'{"group":36s} {"count":>7s} {"internal":>9s} {"switching":>9s} {"leakage":>9s} {"total":>9s} {"share":>6s} {"area":>9s}')
    print(f'{"":36s} {"":7s} {"mW":>9s} {"mW":>9s} {"mW":>9s} {"mW":>9s} {"%":>6s} {"um2":>9s}')

    def line(label, row, area_only=False):
        count, internal, switching, leakage, power_w, area = row
        if area_only:
            figures = f'{"-":>9s} {"-":>9s} {"-":>9s} {"-":>9s} {"-":>6s}'
        else:
            share = 100 * power_w / total[4] if total[4] else 0.0
            figures = f'{internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:9.3f} {power_w * 1e3:9.2f} {share:6.1f}'
        print(f'{label:36s} {count:7d} {figures} {area:9.1f}')

    for group, label, _ in GROUPS:
        line(label, sums[group], group == 'physical')
        if group == 'flop':
            line('  of them behind a clock gate', gated)
        if group == 'repair_buffer':
            for kind, label, _ in REPAIR_KINDS:
                line(label, repair[kind])
        if group == 'inverter':
            line("  of them on a flop's QN", qn)
    line('all', total)
    cells = [a - b for a, b in zip(total, sums['physical'])]
    line('all but taps, fill and decap', cells)
    for kind in inverters:
        print(f"{kind} inverters fed straight from a flop's QN: {inverters_on_qn[kind]} of {inverters[kind]}")
    print(f'flops: {sums["flop"][0]}')

    # List the largest registers outside every clock gate
    print('registers outside every clock gate, by power:')
    for register, row in sorted(ungated.items(), key=lambda item: -item[1][4])[:8]:
        print(f'  {row[0]:6d} flops {row[4] * 1e3:6.2f} mW  {register}')

    # Refuse a group that this design must have
    empty = [label for group, label, required in GROUPS if required and not sums[group][0]]
    if empty:
        print(f'power_breakdown: no instances in {", ".join(empty)}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
