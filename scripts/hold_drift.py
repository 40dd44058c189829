#!/usr/bin/env python3
"""Fall of hold slack from each stage's parasitics to extraction, by endpoint group."""
import argparse
import csv
import re
from collections import defaultdict

ESTIMATES = (('placement', 'tree stage, placement estimate'), ('global', 'routing stage, global routes'))


def group(endpoint):
    if '/' not in endpoint:
        return 'output port'
    instance, pin = endpoint.rsplit('/', 1)
    if re.match(r'u_lane_\d+$', instance):
        return 'lane input'
    if instance.endswith('u_macro'):
        return 'SRAM ' + pin.split('[')[0]
    return {'D': 'flop D', 'SCD': 'flop SCD', 'GATE': 'clock gate', 'RESET_B': 'flop RESET_B'}.get(pin, pin)


def slack(text):
    return None if text in ('', '-') or text.startswith('>') else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('table', help='TSV from flow/lib/hold_drift.tcl')
    parser.add_argument('--below', type=float, default=0.15,
                        help="endpoints whose hold under the stage's estimate is below this, in ns")
    parser.add_argument('--report', help='file for the report as well as the screen')
    options = parser.parse_args()

    with open(options.table) as table:
        rows = list(csv.DictReader(table, delimiter='\t'))
    lines = []
    for estimate, title in ESTIMATES:
        falls = defaultdict(list)
        worst = []
        for row in rows:
            before, after = slack(row[estimate]), slack(row['extracted'])
            if before is None or after is None or before >= options.below:
                continue
            falls[group(row['endpoint'])].append(before - after)
            worst.append((before - after, row['scene'], row['endpoint'], before, after))
        lines.append(f'{title}: endpoints under {options.below} ns, fall of hold to extraction in ns')
        lines.append(f"  {'group':14s} {'count':>6s} {'worst':>8s} {'p99':>8s} {'median':>8s} {'least':>8s}")
        everything = []
        for name, values in sorted(falls.items()):
            values.sort()
            everything += values
            lines.append(row_text(name, values))
        everything.sort()
        if everything:
            lines.append(row_text('all', everything))
        for fall, scene, endpoint, before, after in sorted(worst, reverse=True)[:5]:
            lines.append(f'  {fall:.4f} {scene} {endpoint}: {before:.4f} -> {after:.4f}')
        lines.append('')
    text = '\n'.join(lines)
    print(text)
    if options.report:
        with open(options.report, 'w') as report:
            report.write(text + '\n')


def row_text(name, values):
    def share(fraction):
        return values[min(len(values) - 1, int(fraction * len(values)))]
    return f'  {name:14s} {len(values):6d} {values[-1]:8.4f} {share(0.99):8.4f} {share(0.5):8.4f} {values[0]:8.4f}'


if __name__ == '__main__':
    main()
