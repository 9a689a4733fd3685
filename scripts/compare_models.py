#!/usr/bin/env python3
"""Largest changes between two releases' Liberty models of a block."""

import argparse
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$')


def read_tables(path):
    """Every table of every timing arc, keyed by pin, arc and table."""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    text = text.replace('\\\n', ' ')
    tables = {}
    stack = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = GROUP.match(line)
        if match:
            stack.append({'kind': match.group(1), 'name': match.group(2), 'attributes': {}, 'values': None})
            continue
        if line == '}':
            if not stack:
                sys.exit(f'{path}:{number}: unbalanced braces')
            group = stack.pop()
            if group['values'] is not None:
                timing = next((g for g in reversed(stack) if g['kind'] == 'timing'), None)
                pin = next((g for g in reversed(stack) if g['kind'] in ('pin', 'bus')), None)
                if timing and pin:
                    key = (pin['name'], timing['attributes'].get('timing_type', 'combinational'),
                           timing['attributes'].get('related_pin', ''), group['kind'])
                    tables[key] = group['values']
            continue
        match = ATTRIBUTE.match(line)
        if match and stack:
            stack[-1]['attributes'][match.group(1)] = match.group(2)
            continue
        if line.startswith('values') and stack:
            numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', line[line.index('('):])
            stack[-1]['values'] = [float(value) for value in numbers]
    if stack:
        sys.exit(f'{path}: {len(stack)} groups left open')
    if not tables:
        sys.exit(f'{path}: no timing tables')
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    options = parser.parse_args()

    before = read_tables(options.before)
    after = read_tables(options.after)
    missing = sorted(set(before) ^ set(after))
    for key in missing:
        print(f"only in {'the first' if key in before else 'the second'}: {' '.join(key)}")

    worst_any = (0.0, None)
    worst_point = (0.0, None)
    for key in sorted(set(before) & set(after)):
        old, new = before[key], after[key]
        if len(old) != len(new):
            print(f"table size differs: {' '.join(key)}")
            missing.append(key)
            continue
        change = max((b - a for a, b in zip(old, new)), key=abs)
        if abs(change) > abs(worst_any[0]):
            worst_any = (change, key)
        if abs(new[0] - old[0]) > abs(worst_point[0]):
            worst_point = (new[0] - old[0], key, old[0], new[0])

    print(f"arcs compared: {len(set(before) & set(after))}")
    if worst_any[1]:
        print("largest change of any table entry: %+.1f ps (%s)" % (worst_any[0], ' '.join(worst_any[1])))
    if worst_point[1]:
        print("largest change at the first table point: %+.1f ps, %.1f to %.1f ps (%s)"
              % (worst_point[0], worst_point[2], worst_point[3], ' '.join(worst_point[1])))
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
