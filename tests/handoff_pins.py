#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_bands import read_bands  # noqa: E402


def read_macro(path):
    """Size and pins of the macro: {name: (use, [(layer, x0, y0, x1, y1)])}."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', text, re.M)
    origin = re.search(r'^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;', text, re.M)
    foreign = re.search(r'^\s*FOREIGN (\S+) (-?[\d.]+) (-?[\d.]+) ;', text, re.M)
    symmetry = re.search(r'^\s*SYMMETRY ([^;]+);', text, re.M)
    if not size:
        raise ValueError(f'{path} has no macro size')
    pins = {}
    for name, body in re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', text, re.M | re.S):
        use = re.search(r'USE (\w+)', body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = (use.group(1) if use else 'SIGNAL', shapes)
    return {
        'width': float(size.group(1)), 'height': float(size.group(2)),
        'origin': origin.groups() if origin else ('0', '0'),
        'foreign': foreign.groups() if foreign else None,
        'symmetry': symmetry.group(1).strip() if symmetry else 'none',
        'pins': pins,
    }


def edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if y0 <= 0:
        return 'south', (x0 + x1) / 2
    if y1 >= height:
        return 'north', (x0 + x1) / 2
    if x0 <= 0:
        return 'west', (y0 + y1) / 2
    if x1 >= width:
        return 'east', (y0 + y1) / 2
    return 'inside', (x0 + x1) / 2


def spacing(positions):
    steps = [round(b - a, 4) for a, b in zip(positions, positions[1:])]
    if not steps:
        return None, None
    return min(steps), collections.Counter(steps).most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(description='outline, pins, supply straps and reserved bands of the hand-off abstract')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', help="the router's DEF, for the reserved bands")
    parser.add_argument('--layer', default='M7')
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef)
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    width, height = macro['width'], macro['height']
    print(f'outline {width} x {height} um, origin {" ".join(macro["origin"])}, foreign {macro["foreign"]}, '
          f'symmetry {macro["symmetry"]}')

    # signal pins by edge and layer
    groups = collections.defaultdict(list)
    for name, (use, shapes) in macro['pins'].items():
        if use in ('POWER', 'GROUND'):
            continue
        if len(shapes) != 1:
            print(f'FAIL pin {name} has {len(shapes)} shapes')
            return 1
        side, position = edge(shapes[0], width, height)
        groups[(side, shapes[0][0])].append((position, re.sub(r'\[\d+\]$', '', name), shapes[0]))
    print(f'{"edge":<6} {"layer":<5} {"pins":>5} {"from um":>9} {"to um":>9} {"least step":>10} {"usual step":>10}  ports')
    for (side, layer), pins in sorted(groups.items()):
        pins.sort()
        least, usual = spacing([position for position, _, _ in pins])
        names = collections.Counter(name for _, name, _ in pins)
        listed = ', '.join(f'{name} {count}' for name, count in sorted(names.items()))
        print(f'{side:<6} {layer:<5} {len(pins):>5} {pins[0][0]:>9.3f} {pins[-1][0]:>9.3f} {least or 0:>10.3f} '
              f'{usual or 0:>10.3f}  {listed}')
    sizes = collections.Counter((round(s[3] - s[1], 3), round(s[4] - s[2], 3)) for pins in groups.values() for _, _, s in pins)
    print('pin shapes (w x h um): ' + ', '.join(f'{w} x {h} ({count})' for (w, h), count in sizes.most_common()))

    # supply straps
    for name, (use, shapes) in sorted(macro['pins'].items()):
        if use not in ('POWER', 'GROUND'):
            continue
        layers = collections.Counter(shape[0] for shape in shapes)
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        widths = collections.Counter(round(shape[3] - shape[1], 3) for shape in shapes)
        _, usual = spacing(centres)
        print(f'{name} ({use.lower()}): {len(shapes)} straps on {", ".join(layers)}, width {", ".join(map(str, widths))} um, '
              f'pitch {usual} um, centres {centres[0]:.3f} to {centres[-1]:.3f} um, '
              f'y {min(s[2] for s in shapes):.3f} to {max(s[4] for s in shapes):.3f} um')

    # reserved bands
    if args.def_file:
        bands, tracks, _ = read_bands(args.def_file, args.layer)
        for band in sorted(bands, key=lambda band: band.x0):
            held = sum(1 for x in tracks if band.x0 < x < band.x1)
            print(f'{args.layer} band x {band.x0:.3f} to {band.x1:.3f} um, {band.x1 - band.x0:.3f} um wide, {held} tracks')
        if len(tracks) > 1:
            print(f'{args.layer} tracks: {len(tracks)}, pitch {tracks[1] - tracks[0]:.3f} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
