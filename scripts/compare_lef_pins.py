#!/usr/bin/env python3
"""Compare the size and the pin shapes of an abstract LEF with a reference.

Every pin of the block is compared by name, direction, use, layer and
rectangle, to the database unit of 1 nm. Obstructions are not compared.
Exits 1 on any difference, and on a file that cannot be read.
"""

import argparse
import re
import sys


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_abstract(path, macro):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f'{path}: {error.strerror}')

    size = None
    pins = {}
    inside = False
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split('#')[0].replace(';', ' ').split()
        if not words:
            continue
        keyword = words[0]
        if keyword == 'MACRO':
            inside = words[1:2] == [macro]
            continue
        if not inside:
            continue
        if keyword == 'END':
            if words[1:2] == [macro]:
                inside = False
            elif section == 'pin' and words[1:2] == [pin]:
                section = None
            elif section == 'obs' and len(words) == 1:
                section = None
            continue
        if keyword == 'SIZE' and len(words) == 4 and words[2] == 'BY':
            size = (nanometres(words[1]), nanometres(words[3]))
        elif keyword == 'PIN' and len(words) == 2:
            pin = words[1]
            section = 'pin'
            layer = None
            pins[pin] = {'direction': None, 'use': None, 'shapes': set()}
        elif keyword == 'OBS':
            section = 'obs'
        elif section == 'pin':
            if keyword in ('DIRECTION', 'USE') and len(words) == 2:
                pins[pin][keyword.lower()] = words[1]
            elif keyword == 'LAYER':
                layer = words[1]
            elif keyword == 'RECT':
                if layer is None or len(words) != 5:
                    fail(f'{path}:{number}: rectangle of pin {pin} not understood')
                pins[pin]['shapes'].add((layer, *(nanometres(value) for value in words[1:])))
            elif keyword not in ('PORT', 'SHAPE', 'ANTENNAGATEAREA', 'ANTENNADIFFAREA', 'CLASS'):
                fail(f'{path}:{number}: not understood in pin {pin}: {line.strip()}')
    if size is None:
        fail(f'{path}: no SIZE of macro {macro}')
    if not pins:
        fail(f'{path}: no pins of macro {macro}')
    for name, pin in pins.items():
        if not pin['shapes']:
            fail(f'{path}: pin {name} has no shape')
    return size, pins


def nanometres(value):
    return round(float(value) * 1000)


def microns(value):
    return f'{value / 1000:.3f}'


def describe(shapes):
    return ', '.join(f'{layer} ({" ".join(microns(v) for v in box)})' for layer, *box in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('lef', help='abstract LEF to check')
    parser.add_argument('--reference', default='views/cru.lef', help='abstract LEF that it must match')
    parser.add_argument('--macro', default='cru')
    parser.add_argument('--show', type=int, default=10, help='differences listed of each kind')
    options = parser.parse_args()

    size, pins = read_abstract(options.lef, options.macro)
    reference_size, reference_pins = read_abstract(options.reference, options.macro)

    problems = 0
    if size != reference_size:
        print(f'FAIL size {microns(size[0])} x {microns(size[1])} um, '
              f'{options.reference} has {microns(reference_size[0])} x {microns(reference_size[1])} um')
        problems += 1

    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    changed = []
    for name in sorted(set(pins) & set(reference_pins)):
        ours = pins[name]
        theirs = reference_pins[name]
        if ours != theirs:
            changed.append(name)
    for kind, names in (('missing', missing), ('extra', extra)):
        if names:
            print(f'FAIL {len(names)} pins {kind}: {" ".join(names[:options.show])}')
            problems += len(names)
    for name in changed[:options.show]:
        ours = pins[name]
        theirs = reference_pins[name]
        for key in ('direction', 'use'):
            if ours[key] != theirs[key]:
                print(f'FAIL {name}: {key} {ours[key]}, reference {theirs[key]}')
        if ours['shapes'] != theirs['shapes']:
            print(f'FAIL {name}: {describe(ours["shapes"] - theirs["shapes"])} '
                  f'in place of {describe(theirs["shapes"] - ours["shapes"])}')
    if len(changed) > options.show:
        print(f'FAIL {len(changed) - options.show} more pins differ')
    problems += len(changed)

    shapes = sum(len(pin['shapes']) for pin in pins.values())
    if problems:
        print(f'{problems} differences between {options.lef} and {options.reference}')
        sys.exit(1)
    print(f'ok   {len(pins)} pins ({shapes} shapes) and the size {microns(size[0])} x {microns(size[1])} um '
          f'of {options.lef} match {options.reference}')


if __name__ == '__main__':
    main()
