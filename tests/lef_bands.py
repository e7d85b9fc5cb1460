#!/usr/bin/env python3
import argparse
import math
import re
import sys


class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def overlap(self, other):
        width = min(self.x1, other.x1) - max(self.x0, other.x0)
        height = min(self.y1, other.y1) - max(self.y0, other.y0)
        return Rect(0, 0, width, height) if width > 0 and height > 0 else None

    def minus(self, other):
        if not self.overlap(other):
            return [self]
        pieces = []
        if self.x0 < other.x0:
            pieces.append(Rect(self.x0, self.y0, other.x0, self.y1))
        if other.x1 < self.x1:
            pieces.append(Rect(other.x1, self.y0, self.x1, self.y1))
        x0, x1 = max(self.x0, other.x0), min(self.x1, other.x1)
        if self.y0 < other.y0:
            pieces.append(Rect(x0, self.y0, x1, other.y0))
        if other.y1 < self.y1:
            pieces.append(Rect(x0, other.y1, x1, self.y1))
        return pieces


def read_bands(path, layer):
    """Routing blockages on the layer, its vertical tracks and the die, in um from the die's corner."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    blockages = re.search(r'^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES', text, re.M | re.S)
    track = re.search(rf'^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;', text, re.M)
    if not units or not die or not track:
        raise ValueError(f'{path} has no units, die area or vertical {layer} tracks')
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    bands = []
    if blockages:
        for found in re.findall(rf'-\s+LAYER\s+{layer}\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*'
                                rf'\(\s*(-?\d+)\s+(-?\d+)\s*\)', blockages.group(1)):
            bx0, by0, bx1, by1 = (int(value) / dbu for value in found)
            bands.append(Rect(bx0 - x0, by0 - y0, bx1 - x0, by1 - y0))
    start, count, step = (int(value) for value in track.groups())
    tracks = [(start + index * step) / dbu - x0 for index in range(count)]
    die = Rect(0, 0, x1 - x0, y1 - y0)
    return bands, [x for x in tracks if die.x0 <= x <= die.x1], die


def obstruction_lines(lines):
    """(index, layer, Rect) of each RECT in the macro's OBS section."""
    inside, layer = False, None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['OBS']:
            inside = True
        elif inside and words[:1] == ['END']:
            inside = False
        elif inside and words[:1] == ['LAYER']:
            layer = words[1]
        elif inside and words[:1] == ['RECT']:
            yield index, layer, Rect(*(float(value) for value in words[1:5]))


def pin_shapes(lines, layer):
    """(pin, Rect) of each pin shape on the layer."""
    pin, current = None, None
    for line in lines:
        words = line.split()
        if words[:1] == ['PIN']:
            pin = words[1]
        elif words[:1] == ['END'] and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[:1] == ['LAYER']:
            current = words[1]
        elif pin and current == layer and words[:1] == ['RECT']:
            yield pin, Rect(*(float(value) for value in words[1:5]))


def number(value):
    return f'{value:.4f}'.rstrip('0').rstrip('.')


def open_bands(args):
    bands, _, _ = read_bands(args.def_file, args.layer)
    if not bands:
        print(f'FAIL: {args.def_file} has no {args.layer} routing blockage')
        return 1
    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    replaced = {}
    for index, layer, rect in obstruction_lines(lines):
        if layer != args.layer:
            continue
        pieces = [rect]
        for band in bands:
            pieces = [part for piece in pieces for part in piece.minus(band)]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        replaced[index] = [f'{indent}RECT  {number(p.x0)} {number(p.y0)} {number(p.x1)} {number(p.y1)} ;'
                           for p in pieces]
    if not replaced:
        print(f'FAIL: {args.lef} has no {args.layer} obstruction to open')
        return 1
    with open(args.output, 'w') as handle:
        for index, line in enumerate(lines):
            handle.write('\n'.join(replaced.get(index, [line])) + '\n')
    print(f'{args.output}: {len(bands)} {args.layer} bands opened in {len(replaced)} obstructions')
    return 0


def check_bands(args):
    bands, tracks, die = read_bands(args.def_file, args.layer)
    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    faults = []

    # a third of the tracks, in bands of full height
    needed = math.ceil(len(tracks) / 3)
    held = sum(1 for x in tracks if any(band.x0 < x < band.x1 for band in bands))
    print(f'{args.layer} bands: {len(bands)}, holding {held} of {len(tracks)} tracks, {needed} needed')
    if held < needed:
        faults.append(f'the bands hold {held} {args.layer} tracks, under a third of {len(tracks)}')
    for band in bands:
        if band.y0 > die.y0 or band.y1 < die.y1:
            faults.append(f'band at x {band.x0:.3f} is not full height')

    # bands free of obstruction and pins
    covered = 0.0
    for _, layer, rect in obstruction_lines(lines):
        if layer != args.layer:
            continue
        covered += rect.area()
        for band in bands:
            if rect.overlap(band):
                faults.append(f'{layer} obstruction {rect.x0:.3f} {rect.y0:.3f} {rect.x1:.3f} {rect.y1:.3f} '
                              f'lies in the band at x {band.x0:.3f}')
    for pin, rect in pin_shapes(lines, args.layer):
        if any(rect.overlap(band) for band in bands):
            faults.append(f'pin {pin} has {args.layer} metal in a band')

    # the rest of the layer stays blocked, since the top's own wires run there
    free = die.area() - sum(band.area() for band in bands)
    print(f'{args.layer} obstruction: {covered:.1f} um2 of {free:.1f} um2 outside the bands')
    if covered < free - 0.01:
        faults.append(f'{args.layer} outside the bands is only partly blocked ({covered:.1f} of {free:.1f} um2)')

    if faults:
        for fault in faults[:10]:
            print(f'FAIL: {fault}')
        return 1
    print(f'PASS: {args.lef} leaves the {args.layer} bands open')
    return 0


def main():
    parser = argparse.ArgumentParser(description='the reserved bands in the block abstract')
    commands = parser.add_subparsers(dest='command', required=True)
    opener = commands.add_parser('open', help='cut the bands out of the obstruction')
    opener.add_argument('--output', required=True)
    checker = commands.add_parser('check', help='check that the bands carry no obstruction')
    for command in (opener, checker):
        command.add_argument('--lef', required=True)
        command.add_argument('--def', dest='def_file', required=True, help='a DEF that holds the band blockages')
        command.add_argument('--layer', default='M7')
    args = parser.parse_args()
    try:
        return open_bands(args) if args.command == 'open' else check_bands(args)
    except (OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
