#!/usr/bin/env python3
"""Worst clock to output of each output port group in block timing models.

For each Liberty file given, and each group of output ports (a bus or a
single port, matched by the prefixes given), prints the largest first value
(the least input slew and the least load) of the cell_rise and cell_fall
tables of its rising_edge arcs, in the file's time unit. A group without such
an arc fails.
"""
import argparse
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$')
VALUES = re.compile(r'values\s*\(\s*\\?\s*"([^"]*)"')


def clock_to_output(path):
    """Port or bus name -> largest first table value of its rising_edge arcs."""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    text = text.replace('\\\n', ' ')
    worst = {}
    stack = []
    unit = None
    for raw in text.splitlines():
        line = raw.strip()
        if not line:
            continue
        match = GROUP.match(line)
        if match:
            stack.append({'kind': match.group(1), 'name': match.group(2), 'attributes': {}, 'first': []})
            continue
        if line == '}':
            group = stack.pop()
            if group['kind'] in ('cell_rise', 'cell_fall') and stack and group['first']:
                stack[-1]['first'].append(group['first'][0])
            elif group['kind'] == 'timing' and group['attributes'].get('timing_type') == 'rising_edge' and group['first']:
                owners = [g for g in stack if g['kind'] in ('pin', 'bus')]
                if owners:
                    name = owners[0]['name']
                    worst[name] = max(worst.get(name, float('-inf')), max(group['first']))
            continue
        match = ATTRIBUTE.match(line)
        if match and stack:
            stack[-1]['attributes'][match.group(1)] = match.group(2)
            if match.group(1) == 'time_unit':
                unit = match.group(2)
            continue
        match = VALUES.search(line)
        if match and stack:
            stack[-1]['first'].append(float(match.group(1).split(',')[0]))
    return worst, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('libs', nargs='+')
    parser.add_argument('--ports', nargs='+', default=['dm_data', 'dm_mod', 'dm_valid', 'dm_sof', 'st_frame_error',
                                                       'st_lock', 'st_slip', 'st_slip_dir'])
    args = parser.parse_args()
    tables = [(lib, *clock_to_output(lib)) for lib in args.libs]
    print('port group'.ljust(18) + ''.join(lib.ljust(34) for lib in args.libs))
    missing = []
    for port in args.ports:
        row = port.ljust(18)
        for lib, worst, unit in tables:
            values = [value for name, value in worst.items() if name == port or re.fullmatch(rf'{port}\[\d+\]', name)]
            if not values:
                missing.append(f'{lib}: no clock-to-output arc of {port}')
                row += 'missing'.ljust(34)
            else:
                row += f'{max(values):.1f} ({unit})'.ljust(34)
        print(row)
    for line in missing:
        print(f'FAIL {line}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
