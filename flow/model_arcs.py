#!/usr/bin/env python3
"""Arcs of each port of a block's timing model; fails where a port lacks one."""
import argparse
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$')
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"')


def read_ports(path):
    ports = {}
    stack = []
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = GROUP.match(line)
        if match:
            stack.append({'kind': match.group(1), 'name': match.group(2), 'attributes': {}, 'values': []})
            continue
        if line == '}':
            if not stack:
                sys.exit(f'{path}:{number}: unbalanced braces')
            group = stack.pop()
            owner = next((g for g in reversed(stack) if g['kind'] in ('pin', 'bus')), None)
            if group['kind'] in ('pin', 'bus'):
                port = ports.setdefault(group['name'], {'arcs': set(), 'tree': {}})
                port['kind'] = group['kind']
                port['direction'] = group['attributes'].get('direction') or (
                    owner['attributes'].get('direction') if owner else None)
                port['clock'] = group['attributes'].get('clock') == 'true'
                port['bus'] = owner['name'] if owner and owner['kind'] == 'bus' else None
            elif group['kind'] == 'timing' and owner:
                port = ports.setdefault(owner['name'], {'arcs': set(), 'tree': {}})
                kind = group['attributes'].get('timing_type', 'combinational')
                related = group['attributes'].get('related_pin', '')
                port['arcs'].add((kind, related))
                if kind.endswith('clock_tree_path') and group['values']:
                    port['tree'][kind] = (min if kind.startswith('min') else max)(group['values'])
            if stack and stack[-1]['kind'] == 'timing':
                stack[-1]['values'] += group['values']
            continue
        match = ATTRIBUTE.match(line)
        if match and stack:
            stack[-1]['attributes'][match.group(1)] = match.group(2)
            continue
        match = VALUES.search(line)
        if match and stack:
            stack[-1]['values'].append(float(match.group(1).split(',')[0]))
    if stack:
        sys.exit(f'{path}: {len(stack)} groups left open')
    if not ports:
        sys.exit(f'{path}: no pins')
    return ports


def bits(ports):
    """Each port bit with the arcs of its bus added to its own."""
    found = {}
    for name, port in ports.items():
        if port['kind'] != 'pin':
            continue
        arcs = set(port['arcs'])
        if port['bus']:
            arcs |= ports[port['bus']]['arcs']
        found[name] = dict(port, arcs=arcs)
    return found


def summary(arcs):
    names = {
        'setup_rising': 'setup', 'hold_rising': 'hold', 'rising_edge': 'clock to output',
        'recovery_rising': 'recovery', 'removal_rising': 'removal', 'combinational': 'combinational',
    }
    words = []
    for kind, related in sorted(arcs):
        if kind in ('min_pulse_width', 'minimum_period') or kind.endswith('clock_tree_path'):
            continue
        words.append(f"{names.get(kind, kind)} ({related})" if related else names.get(kind, kind))
    return ', '.join(words) or 'none'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', nargs='+')
    options = parser.parse_args()

    failures = []
    for path in options.liberty:
        ports = bits(read_ports(path))
        print(path)
        groups = {}
        for name in sorted(ports):
            base = re.sub(r'\[\d+\]$', '', name)
            groups.setdefault((base, ports[name]['direction'], summary(ports[name]['arcs'])), []).append(name)
        print(f"  {'ports':<24} {'dir':<7} arcs")
        for (base, direction, arcs), names in sorted(groups.items()):
            label = names[0] if len(names) == 1 else f'{base} ({len(names)})'
            print(f'  {label:<24} {direction:<7} {arcs}')
        for name, port in sorted(ports.items()):
            kinds = {kind for kind, _ in port['arcs']}
            if port['direction'] == 'input' and port['clock']:
                for kind in ('max_clock_tree_path', 'min_clock_tree_path'):
                    if kind not in port['tree']:
                        failures.append(f'{path}: clock {name} has no {kind}')
                if port['tree']:
                    print(f"  {name} insertion delay at the least slew: min {port['tree'].get('min_clock_tree_path', 0):.1f} ps, "
                          f"max {port['tree'].get('max_clock_tree_path', 0):.1f} ps")
            elif port['direction'] == 'input':
                if not any(kind.startswith('setup_') for kind in kinds):
                    failures.append(f'{path}: input {name} has no setup arc')
                if not any(kind.startswith('hold_') for kind in kinds):
                    failures.append(f'{path}: input {name} has no hold arc')
            elif port['direction'] == 'output':
                if not kinds & {'rising_edge', 'falling_edge'}:
                    failures.append(f'{path}: output {name} has no clock-to-output arc')
            else:
                failures.append(f"{path}: {name} has direction {port['direction']}")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(f'model arcs: {len(failures)} missing')


if __name__ == '__main__':
    main()
