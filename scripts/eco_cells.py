#!/usr/bin/env python3
"""Cells that an ECO stage added, by cause, from the netlists before and after it."""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(', re.M)

# the repairs name their cells by what they mend
CAUSES = [
    ('hold', re.compile(r'^hold\d+$')),
    ('capacitance', re.compile(r'^max_cap\d+$')),
    ('slew', re.compile(r'^(max_slew|load_slew)\d+$')),
    ('fanout', re.compile(r'^(max_fanout|fanout)\d+$')),
    ('wire length', re.compile(r'^(wire|split)\d+$')),
    ('setup', re.compile(r'^(rebuffer|rebuf|buffer|gate_clone|clone)\d+$')),
    ('antenna', re.compile(r'^ANTENNA')),
    ('fill', re.compile(r'^FILLER_')),
]


def instances(path):
    with open(path) as netlist:
        text = netlist.read()
    found = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        found[name.lstrip('\\')] = cell
    if not found:
        sys.exit(f'{path}: no instances read')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--function', action='append', default=[],
                        help='a name pattern of cells that the ECO adds for the function')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    before = instances(args.before)
    after = instances(args.after)
    functions = [re.compile(pattern) for pattern in args.function]
    added = Counter()
    masters = {}
    unknown = []
    for name, cell in sorted(after.items()):
        if name in before:
            continue
        cause = None
        if any(pattern.search(name) for pattern in functions):
            cause = 'function'
        for label, pattern in CAUSES:
            if cause is None and pattern.search(name):
                cause = label
        if cause is None:
            unknown.append(f'{name} ({cell})')
            continue
        added[cause] += 1
        masters.setdefault(cause, Counter())[cell] += 1
    removed = [name for name in before if name not in after and not name.startswith('FILLER_')]
    resized = [name for name in before if name in after and before[name] != after[name]
               and not name.startswith('FILLER_')]

    with open(args.report, 'w') as report:
        report.write(f'cells added from {args.before} to {args.after}, by cause\n')
        for cause in ['function'] + [label for label, _ in CAUSES]:
            if added[cause]:
                cells = ', '.join(f'{cell} {count}' for cell, count in sorted(masters[cause].items()))
                report.write(f'  {cause:12s} {added[cause]:6d}  ({cells})\n')
        other = sum(count for cause, count in added.items() if cause != 'fill')
        report.write(f'cells added, fill aside: {other}\n')
        report.write(f'cells removed, fill aside: {len(removed)}\n')
        report.write(f'cells resized, fill aside: {len(resized)}\n')
        for name in unknown:
            report.write(f'  no cause known: {name}\n')
    with open(args.report) as report:
        print(report.read(), end='')
    if unknown:
        sys.exit(f'{len(unknown)} added cells have no known cause')


if __name__ == '__main__':
    main()
