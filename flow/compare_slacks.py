#!/usr/bin/env python3
"""Compare port slacks under the committed SDC and its standalone copy."""
import argparse
import re
import sys

TOLERANCE_PS = 0.5


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ['port', 'setup_ps', 'hold_ps']:
            sys.exit(f'{path}: unexpected header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f'{path}:{number}: unreadable line')
            slacks[fields[0]] = [None if value == '-' else float(value) for value in fields[1:]]
    if not slacks:
        sys.exit(f'{path}: no ports')
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return '-' if value is None else f'{value:.2f}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', nargs=3, action='append', required=True, metavar=('NAME', 'COMMITTED', 'STANDALONE'))
    options = parser.parse_args()

    misses = []
    print(f"{'case':<10} {'ports':<16} {'setup (ps)':>10} {'standalone':>10} {'hold (ps)':>10} {'standalone':>10}")
    for name, committed_path, standalone_path in options.case:
        committed = read_slacks(committed_path)
        standalone = read_slacks(standalone_path)
        if committed.keys() != standalone.keys():
            misses.append(f'{name}: the ports differ')
            continue
        for port in sorted(committed):
            for side, before, after in zip(('setup', 'hold'), committed[port], standalone[port]):
                if (before is None) != (after is None) or (before is not None and abs(before - after) > TOLERANCE_PS):
                    misses.append(f'{name}: {port} {side} {text(before)} against {text(after)} ps')
        groups = {}
        for port in committed:
            groups.setdefault(re.sub(r'\[\d+\]$', '', port), []).append(port)
        for group, ports in sorted(groups.items()):
            row = []
            for side in (0, 1):
                row += [worst(committed[port][side] for port in ports), worst(standalone[port][side] for port in ports)]
            print(f'{name:<10} {group:<16} ' + ' '.join(f'{text(value):>10}' for value in row))
    for miss in misses:
        print(f'MISS {miss}')
    if misses:
        sys.exit(f'standalone constraints: {len(misses)} slacks differ by more than {TOLERANCE_PS} ps')
    print(f'standalone constraints: every port within {TOLERANCE_PS} ps of the committed SDC')


if __name__ == '__main__':
    main()
