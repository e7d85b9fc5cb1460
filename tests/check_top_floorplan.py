#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

TILES = [f'u_tile{index}' for index in range(8)]
TILE_MASTER = 'mec_tile'
SRAM_MASTER = 'fakeregfile_64x64'
MAX_CHANNEL_UM = 10.0
CLOCK_OFFSET_UM = 5.0
TOP_SIGNAL_LAYER = 'M7'
TOP_SUPPLY_LAYER = 'M9'
RESERVED_LAYER = 'M7'
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']
WEST_PORTS = ('ahb_', 'hclk', 'rst_n')


class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def shifted(self, dx, dy):
        return Rect(self.x0 + dx, self.y0 + dy, self.x1 + dx, self.y1 + dy)


def read_lefs(paths):
    sizes, vias, widths = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r'^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)',
                                              text, re.M | re.S):
            sizes[name] = (float(width), float(height))
        for name, body in re.findall(r'^VIA\s+(\S+).*?\n(.*?)^END\s+\1', text, re.M | re.S):
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ['LAYER']:
                    layer = words[1]
                elif words[:1] == ['RECT'] and layer:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    shapes.append((layer, Rect(x0, y0, x1, y1)))
            vias[name] = shapes
        for name, body in re.findall(r'^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1', text, re.M | re.S):
            found = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
            if found:
                widths[name] = float(found.group(1))
    return sizes, vias, widths


def sections(text):
    found = {}
    for name in ('COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS', 'VIAS'):
        match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END\s+{name}', text, re.M | re.S)
        found[name] = match.group(1) if match else ''
    return found


def def_vias(body, dbu):
    vias = {}
    for statement in body.split(';'):
        words = statement.split()
        if len(words) < 2 or words[0] != '-':
            continue
        name = words[1]
        text = ' '.join(words)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r'RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                                text):
            shapes.append((layer, Rect(*(int(v) / dbu for v in (x0, y0, x1, y1)))))
        rule = re.search(r'\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)'
                         r'.*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*\+ ROWCOL (\d+) (\d+)', text)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            cut_x, cut_y, space_x, space_y = (int(v) for v in (cut_x, cut_y, space_x, space_y))
            rows, cols = int(rows), int(cols)
            array_x = cols * cut_x + (cols - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                half_x = array_x / 2 + ex
                half_y = array_y / 2 + ey
                shapes.append((layer, Rect(-half_x / dbu, -half_y / dbu, half_x / dbu, half_y / dbu)))
        vias[name] = shapes
    return vias


def wiring(body, dbu, widths, vias, special):
    """Yields (net, layer, Rect) for every wire segment and via shape."""
    for statement in body.split(';'):
        words = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if len(words) < 2 or words[0] != '-':
            continue
        net = words[1]
        index = 2
        layer, width, last = None, 0.0, None
        while index < len(words):
            word = words[index]
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD'):
                if word == 'SHIELD':
                    index += 1
                layer = words[index + 1]
                index += 2
                last = None
                width = widths.get(layer, 0.0)
                if special and index < len(words) and re.fullmatch(r'\d+', words[index]):
                    width = int(words[index]) / dbu
                    index += 1
                continue
            if word == '(' and layer:
                x, y = words[index + 1], words[index + 2]
                close = words.index(')', index)
                x = last[0] if x == '*' else int(x) / dbu
                y = last[1] if y == '*' else int(y) / dbu
                if last is not None:
                    half = width / 2
                    yield net, layer, Rect(min(last[0], x) - half, min(last[1], y) - half,
                                           max(last[0], x) + half, max(last[1], y) + half)
                last = (x, y)
                index = close + 1
                continue
            if layer and last is not None and word in vias:
                for via_layer, shape in vias[word]:
                    yield net, via_layer, shape.shifted(*last)
            index += 1


def read_config_text(path):
    # a level that builds on another level's flow includes its settings,
    # which come first, so that the level's own later lines override them
    text = ''
    for line in open(path):
        included = re.match(r'\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)', line)
        if included:
            text += read_config_text(os.path.join(os.path.dirname(path), included.group(1)))
        else:
            text += line
    return text


def main():
    parser = argparse.ArgumentParser(description='the top floorplan on a placed or routed DEF')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        config = read_config_text(args.config)
        sizes, vias, widths = read_lefs(args.lef)
    except OSError as error:
        print(f'FAIL: {error}')
        return 2

    faults = []
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not units or not die:
        print('FAIL: the DEF has no units or die area')
        return 2
    dbu = int(units.group(1))
    die = Rect(*(int(value) / dbu for value in die.groups()))
    parts = sections(text)
    vias.update(def_vias(parts['VIAS'], dbu))

    # settings
    for name, value in (('MIN_ROUTING_LAYER', 'M2'), ('MAX_ROUTING_LAYER', TOP_SIGNAL_LAYER)):
        found = (re.findall(rf'^export\s+{name}\s*\??=\s*(\S+)', config, re.M) or [None])[-1]
        if found != value:
            faults.append(f'{name} is {found or "unset"}, not {value}')

    # components
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r'^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+'
            r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', parts['COMPONENTS'], re.M):
        if master not in sizes:
            print(f'FAIL: no LEF gives the size of {master}')
            return 2
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        components[name] = (master, orient, Rect(x, y, x + width, y + height))
    unplaced = len(re.findall(r'^\s*-\s+\S+\s+\S+\s*(?:\+\s+SOURCE\s+\S+\s*)?;', parts['COMPONENTS'], re.M))
    if unplaced:
        faults.append(f'{unplaced} components are not placed')

    # tile row
    tiles = []
    for name in TILES:
        if name not in components or components[name][0] != TILE_MASTER:
            faults.append(f'{name} is missing or not a {TILE_MASTER}')
            continue
        master, orient, box = components[name]
        if orient != 'N':
            faults.append(f'{name} is turned {orient}, not N')
        tiles.append((name, box))
    if len(tiles) == len(TILES):
        if len({round(box.y0, 3) for _, box in tiles}) != 1:
            faults.append('the tiles do not stand in one row')
        channels, gaps = [], []
        for (west_name, west), (east_name, east) in zip(tiles, tiles[1:]):
            gap = east.x0 - west.x1
            gaps.append(gap)
            if gap <= 0 or gap > MAX_CHANNEL_UM:
                faults.append(f'channel {west_name} to {east_name} is {gap:.3f} um, not within 0 to {MAX_CHANNEL_UM}')
            channels.append(Rect(west.x1, min(west.y0, east.y0), east.x0, max(west.y1, east.y1)))
        print(f'tile row: {len(tiles)} tiles, channels {min(gaps):.3f} to {max(gaps):.3f} um')
        for name, (master, orient, box) in components.items():
            if master not in (TILE_MASTER, SRAM_MASTER) and any(box.overlaps(c) for c in channels):
                faults.append(f'cell {name} stands in a channel')
        blocked = [Rect(*(int(v) / dbu for v in found)) for found in re.findall(
            r'-\s+PLACEMENT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', parts['BLOCKAGES'])]
        for channel in channels:
            if not any(b.x0 <= channel.x0 + 0.001 and b.x1 >= channel.x1 - 0.001 and b.y0 <= channel.y0 + 0.001
                       and b.y1 >= channel.y1 - 0.001 for b in blocked):
                faults.append(f'channel at x {channel.x0:.3f} has no placement blockage')

    # SRAM pairs
    srams = sorted((box.y0, box.x0, name, orient, box) for name, (master, orient, box) in components.items()
                   if master == SRAM_MASTER)
    if len(srams) != 4:
        faults.append(f'{len(srams)} SRAMs, not 4')
    for y0, x0, name, orient, box in srams:
        if orient not in ('N', 'FN'):
            faults.append(f'{name} is turned {orient}, not upright')
        if tiles and box.x1 > tiles[0][1].x0:
            faults.append(f'{name} stands outside the west control block')
    rows = {}
    for y0, x0, name, orient, box in srams:
        rows.setdefault(round(y0, 3), []).append((x0, name, orient, box))
    for row in rows.values():
        if len(row) != 2:
            faults.append(f'SRAMs {", ".join(r[1] for r in row)} do not form a pair')
            continue
        (_, west_name, west_orient, west), (_, east_name, east_orient, east) = sorted(row)
        if west_orient != 'N' or east_orient != 'FN':
            faults.append(f'pair {west_name} and {east_name} do not face outwards (N then FN)')
        if abs(east.x0 - west.x1) > 0.001:
            faults.append(f'pair {west_name} and {east_name} do not stand back to back')

    # pins
    pins, declared = {}, []
    for statement in parts['PINS'].split(';'):
        name = re.match(r'\s*-\s+(\S+)\s+\+\s+NET', statement)
        if not name:
            continue
        declared.append(name.group(1))
        layer = re.search(r'\+\s+LAYER\s+(\S+)', statement)
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if layer and place:
            pins[name.group(1)] = (layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu)
        else:
            faults.append(f'port {name.group(1)} is not placed')

    def side(x, y):
        distances = {'south': y - die.y0, 'north': die.y1 - y, 'west': x - die.x0, 'east': die.x1 - x}
        return min(distances, key=distances.get)

    def tile_span(channel):
        return tiles[channel][1] if len(tiles) == len(TILES) else None

    for name, (layer, x, y) in pins.items():
        if name in ('VDD', 'VSS'):
            continue
        base = name.split('[')[0]
        bit = int(name.split('[')[1].rstrip(']')) if '[' in name else None
        where = side(x, y)
        wanted, span = None, None
        if base in ('adc_data', 'adc_valid'):
            wanted = 'south'
            span = tile_span(bit // 48 if base == 'adc_data' else bit)
        elif base in ('ddc_data', 'ddc_valid'):
            wanted = 'north'
            span = tile_span(bit // 56 if base == 'ddc_data' else bit)
        elif base.startswith(WEST_PORTS):
            wanted = 'west'
        elif base in ('clk', 'scan_en', 'scan_in'):
            wanted = 'south'
        elif base == 'scan_out':
            wanted = 'north'
        else:
            faults.append(f'port {name} has no side in the plan')
            continue
        if where != wanted:
            faults.append(f'port {name} is on the {where} edge, not the {wanted}')
        if span and not span.x0 <= x <= span.x1:
            faults.append(f'port {name} at x {x:.3f} is not under or over its tile ({span.x0:.3f} to {span.x1:.3f})')
        if base == 'clk' and len(tiles) == len(TILES):
            middle = (tiles[0][1].x0 + tiles[-1][1].x1) / 2
            if abs(x - middle) > CLOCK_OFFSET_UM:
                faults.append(f'clk at x {x:.3f} is not at the middle of the tile row ({middle:.3f})')

    # M7 reservation
    bands = [Rect(*(int(v) / dbu for v in found)) for found in re.findall(
        rf'-\s+LAYER\s+{RESERVED_LAYER}\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
        parts['BLOCKAGES'])]
    track = re.search(rf'^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {RESERVED_LAYER} ;', text, re.M)
    if not track:
        print(f'FAIL: the DEF has no vertical {RESERVED_LAYER} tracks')
        return 2
    start, count, step = (int(value) for value in track.groups())
    positions = [(start + index * step) / dbu for index in range(count)]
    positions = [x for x in positions if die.x0 <= x <= die.x1]
    inside = sum(1 for x in positions if any(b.x0 < x < b.x1 and b.y0 <= die.y0 and b.y1 >= die.y1 for b in bands))
    needed = math.ceil(len(positions) / 3)
    print(f'{RESERVED_LAYER} reservation: {len(bands)} bands hold {inside} of {len(positions)} tracks, '
          f'{needed} needed')
    if inside < needed:
        faults.append(f'{RESERVED_LAYER} bands hold {inside} tracks, under a third of {len(positions)}')
    for band in bands:
        if band.y0 > die.y0 or band.y1 < die.y1:
            faults.append(f'{RESERVED_LAYER} band at x {band.x0:.3f} is not full height')
        if len(tiles) == len(TILES) and not any(box.x0 <= band.x0 and band.x1 <= box.x1 for _, box in tiles):
            faults.append(f'{RESERVED_LAYER} band at x {band.x0:.3f} is not over a tile')

    # wires
    crossing, high_signal, high_supply = 0, set(), set()
    for special, body in ((True, parts['SPECIALNETS']), (False, parts['NETS'])):
        for net, layer, shape in wiring(body, dbu, widths, vias, special):
            if layer == RESERVED_LAYER and any(shape.overlaps(b) for b in bands):
                crossing += 1
                if crossing <= 5:
                    faults.append(f'{net} has {layer} metal at x {shape.x0:.3f} in a reserved band')
            if layer in LAYER_ORDER:
                limit = TOP_SUPPLY_LAYER if special else TOP_SIGNAL_LAYER
                if LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit):
                    (high_supply if special else high_signal).add(net)
    if crossing > 5:
        faults.append(f'{crossing} shapes in all lie in reserved bands')
    for net in sorted(high_signal)[:5]:
        faults.append(f'signal net {net} is routed above {TOP_SIGNAL_LAYER}')
    for net in sorted(high_supply):
        faults.append(f'supply net {net} is routed above {TOP_SUPPLY_LAYER}')

    if faults:
        for fault in faults:
            print(f'FAIL: {fault}')
        return 1
    print('PASS: top floorplan')
    return 0


if __name__ == '__main__':
    sys.exit(main())
