#!/usr/bin/env python3
# Hold buffers by endpoint group

import argparse
import collections
import sys


def group(source, sinks):
    if source.startswith('port:'):
        return 'input port to register ({})'.format(source.split(':', 1)[1].split('[')[0])
    if sinks and all(sink.endswith('/SI') for sink in sinks):
        return 'scan shift (Q to SI)'
    if any(sink.startswith('macro:') for sink in sinks):
        return 'register to macro input'
    if any(sink.startswith('port:') for sink in sinks):
        return 'register to output port'
    return 'register to register D or gate enable'


# Count the buffers of each group
# Groups: scan shift (the chain feeds only scan inputs SI from a register),
# input port to register (by port bus), register to macro input, register to
# output port, and register to register D or gate enable. Prints one count a
# group, and with --detail the 15 largest driver-to-endpoint register
# groups. Exits 1 on a line it can't read or an empty list.
def main():
    parser = argparse.ArgumentParser(description='Sort the hold buffers that flow/hold_groups.tcl lists into endpoint groups')
    parser.add_argument('listing')
    parser.add_argument('--detail', action='store_true')
    args = parser.parse_args()
    groups = collections.Counter()
    pairs = collections.Counter()
    with open(args.listing) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                print(f'hold_groups: line {number} of {args.listing} has {len(fields)} fields', file=sys.stderr)
                return 1
            _, _, source, sinks = fields
            sinks = sinks.split()
            groups[group(source, sinks)] += 1
            pairs[(source, ' '.join(sorted(set(sinks)))[:100])] += 1
    if not groups:
        print(f'hold_groups: no hold buffers in {args.listing}', file=sys.stderr)
        return 1
    for name, count in groups.most_common():
        print(f'{count:6d}  {name}')
    print(f'{sum(groups.values()):6d}  all')
    if args.detail:
        print()
        for (source, sinks), count in pairs.most_common(15):
            print(f'{count:6d}  {source} -> {sinks}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
