#!/usr/bin/env python3
# Worst path excerpts of a sign-off run

import argparse
import re
import sys


def paths(text):
    for block in re.split(r'\n(?=Startpoint: )', text):
        if not block.startswith('Startpoint:'):
            continue
        slack = re.search(r'^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)', block, re.M)
        if slack:
            yield float(slack.group(1)), block


def excerpt(block):
    """The data path from its launch to the arrival, and the capture side's
    clock arrival, uncertainty, library time and slack, with the columns
    Delay, Time and Description."""
    lines = block.splitlines()
    header = [line for line in lines[:3] if line.startswith(('Startpoint', 'Endpoint'))]
    body = [line for line in lines if re.search(r'\d\.\d{4}', line)]
    arrival_index = next(i for i, line in enumerate(body) if 'data arrival time' in line)
    launch_index = 0
    for i, line in enumerate(body[:arrival_index]):
        if 'input external delay' in line or re.search(r'/(CLK|clk) \(', line):
            launch_index = i
    kept = body[launch_index:arrival_index + 1]
    capture = body[arrival_index + 1:]
    capture_clock = [line for line in capture if re.search(r'/(CLK|clk) \(', line)][:1]
    tail = [line for line in capture if re.search(r'uncertainty|library|slack', line)]
    out = []
    for line in header + kept + capture_clock + tail:
        fields = line.split()
        if line.startswith(('Startpoint', 'Endpoint')):
            out.append('  ' + line)
            continue
        numbers = [field for field in fields if re.fullmatch(r'-?\d+\.\d{4}', field)]
        words = ' '.join(field for field in fields if field not in numbers and not field.isdigit())
        delay_time = '  '.join(numbers[-2:]) if len(numbers) >= 2 else (numbers[0] if numbers else '')
        out.append(f'    {delay_time:>16}  {words}')
    return out


# Print the worst paths
# Reads timing/MODE/CORNER/setup.rpt or hold.rpt of a sign-off run folder,
# which hold the worst paths of each path group, and prints the N with the
# least slack over all groups: start, end, slack, the clock arrival at both
# ends, the data path's cells in one line, and the required-time lines.
# Exits 1 when the report is missing or no path in it can be read.
def main():
    parser = argparse.ArgumentParser(description="Excerpts of the worst paths from a sign-off run's timing reports")
    parser.add_argument('run')
    parser.add_argument('--mode', default='func')
    parser.add_argument('--corner', required=True)
    parser.add_argument('--check', choices=['setup', 'hold'], required=True)
    parser.add_argument('--count', type=int, default=5)
    parser.add_argument('--full', action='store_true', help='print each path report whole')
    args = parser.parse_args()
    path = f'{args.run}/timing/{args.mode}/{args.corner}/{args.check}.rpt'
    try:
        text = open(path).read()
    except OSError as error:
        print(f'worst_paths: {error}', file=sys.stderr)
        return 1
    found = sorted(paths(text), key=lambda item: item[0])
    if not found:
        print(f'worst_paths: no path read from {path}', file=sys.stderr)
        return 1
    print(f'{args.check} at {args.corner} ({args.mode}), {len(found)} paths in {path}, '
          f'the {min(args.count, len(found))} with least slack:')
    for number, (slack, block) in enumerate(found[:args.count], 1):
        print(f'{number}. slack {slack * 1000:+.1f} ps')
        if args.full:
            print(block.rstrip())
        else:
            print('\n'.join(excerpt(block)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
