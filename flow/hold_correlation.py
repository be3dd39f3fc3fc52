#!/usr/bin/env python3
# Hold slack of the flow against sign-off

import argparse
import re
import statistics
import sys

END_LINE = re.compile(r'^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$')


def flow_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = END_LINE.match(line.rstrip('\n'))
            if match:
                name, slack = match.group(1), float(match.group(2))
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def signoff_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) >= 6 and fields[0] == 'slack' and fields[1] == 'min':
                slack = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    return slacks


# Compare the endpoint slacks
# Reads the endpoint reports that flow/hold_timing.tcl writes (one a corner)
# and the per-endpoint slack table of a sign-off run of the same layout
# (timing/func/CORNER/sta.tsv in its folder), and prints, for each corner,
# the 20 endpoints with the least hold slack at sign-off with both figures,
# and how far the flow's slack lies above sign-off's over all endpoints.
# Exits 1 if a file is missing or an endpoint of one side is missing from
# the other.
def main():
    parser = argparse.ArgumentParser(description="Set the flow's hold slack per endpoint beside a sign-off run's")
    parser.add_argument('--flow', required=True, help='folder of hold_CORNER.end')
    parser.add_argument('--signoff', required=True, help='folder of a sign-off run')
    parser.add_argument('--corners', default='FF SS')
    parser.add_argument('--worst', type=int, default=20)
    args = parser.parse_args()

    failed = False
    for corner in args.corners.split():
        flow = flow_slacks(f'{args.flow}/hold_{corner}.end')
        signoff = signoff_slacks(f'{args.signoff}/timing/func/{corner}/sta.tsv')
        if not flow or not signoff:
            print(f'hold_correlation: no endpoints read at {corner}', file=sys.stderr)
            failed = True
            continue
        only_flow = set(flow) - set(signoff)
        only_signoff = set(signoff) - set(flow)
        if only_flow or only_signoff:
            print(f'hold_correlation: {corner}: {len(only_flow)} endpoints only in the flow, '
                  f'{len(only_signoff)} only at sign-off', file=sys.stderr)
            failed = True
        common = sorted(set(flow) & set(signoff))
        over = [flow[name] - signoff[name] for name in common]
        worst = sorted(common, key=lambda name: signoff[name])[:args.worst]
        worst_over = [flow[name] - signoff[name] for name in worst]
        print(f'{corner}: {len(common)} endpoints; flow minus sign-off hold slack: '
              f'mean {statistics.mean(over):+.2f} ps, largest {max(over):+.2f} ps, least {min(over):+.2f} ps')
        print(f'{corner}: on the {len(worst)} least at sign-off: largest {max(worst_over):+.2f} ps, '
              f'mean {statistics.mean(worst_over):+.2f} ps')
        print(f'{"endpoint":<72} {"flow":>8} {"sign-off":>9} {"diff":>7}')
        for name in worst:
            print(f'{name:<72} {flow[name]:8.2f} {signoff[name]:9.2f} {flow[name] - signoff[name]:+7.2f}')
        print()
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
