#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares as spares  # noqa: E402

GROUPS = {
    "logic": tuple(kind for kind in spares.MIX if kind not in spares.TIES + spares.FLOPS + ("clock_gate",)),
    "flops": spares.FLOPS,
    "clock gates": ("clock_gate",),
}
EDIT_WORDS = {"disconnect": 3, "cell": 3, "net": 2, "connect": 4, "clock": 3, "scan_enable": 3, "scan": 2, "remove": 2}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
CHUNK = 8192
BAND = 2
BAND_END = 10


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def print_table(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))


def gap(first, second):
    # Manhattan gap from each box of the first list to each of the second, zero where they touch
    left = first[:, None, :]
    right = second[None, :, :]
    dx = numpy.maximum(numpy.maximum(right[..., 0] - left[..., 2], left[..., 0] - right[..., 2]), 0)
    dy = numpy.maximum(numpy.maximum(right[..., 1] - left[..., 3], left[..., 1] - right[..., 3]), 0)
    return dx + dy


def read_cone_list(path):
    names = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            raise ValueError(f"{path}:{number}: not one instance name: {text}")
        names.append(text)
    if not names:
        raise ValueError(f"{path}: no instance names")
    return names


def read_edits(path):
    named = {"disconnect": [], "scan": [], "cell": []}
    masters = {}
    ignored = defaultdict(int)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if EDIT_WORDS.get(words[0]) != len(words):
            raise ValueError(f"{path}:{number}: not an edit line: {line.strip()[:80]}")
        if words[0] in named:
            if words[1] not in named[words[0]]:
                named[words[0]].append(words[1])
            if words[0] == "cell":
                masters[words[1]] = words[2]
        else:
            ignored[words[0]] += 1
    if not named["disconnect"]:
        raise ValueError(f"{path}: no disconnect lines")
    return named, masters, ignored


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="placed or final DEF of one level")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, to a spare cell's box")
    parser.add_argument("--need", type=int, nargs=2, metavar=("LOGIC", "FLOPS"),
                        help="also count the row sites that reach this many logic cells and flops")
    cone = parser.add_mutually_exclusive_group()
    cone.add_argument("--cone", help="instance names, one a line")
    cone.add_argument("--cone-edits", help="edit list of a netlist change")
    args = parser.parse_args()

    try:
        settings = spares.read_config(args.config)
        missing = [name for name in ("SPARE_PREFIX", "SPARE_GRID") if not settings.get(name)]
        if missing:
            raise ValueError(f"{args.config}: no {', '.join(missing)}")
        prefix = settings["SPARE_PREFIX"]
        grid = spares.read_grid(settings["SPARE_GRID"])
        macros, sites = spares.read_lefs(args.lef)
        design = spares.read_def(args.design, prefix)
        for site, _, _, _, _ in design["rows"]:
            if site not in sites:
                raise ValueError(f"no LEF gives the size of site {site}")
        unknown = sorted({part["master"] for part in design["components"].values()} - set(macros))
        if unknown:
            raise ValueError(f"no LEF gives {', '.join(unknown[:5])}")
        listed = edits = ignored = None
        if args.cone:
            listed = read_cone_list(args.cone)
        elif args.cone_edits:
            edits, edit_masters, ignored = read_edits(args.cone_edits)
        ports = set()
        if edits:
            _, entries = spares.section(open(args.design).read(), "PINS")
            ports = {entry.split()[1] for entry in entries if entry.startswith("- ")}
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    units = design["units"]
    components = design["components"]
    reach = round(args.reach * units)
    faults = []

    # regions
    blocks = {}
    for name, part in components.items():
        macro = macros[part["master"]]
        if macro["class"] == "BLOCK" and part["at"]:
            blocks[name] = (spares.box_of(part, macro, units), part["master"])
    boxes, _ = spares.region_boxes(design, sites, blocks, units)
    for region, _, _ in grid:
        if region not in boxes:
            print(f"FAIL region {region} of SPARE_GRID is not known here")
            return 1

    # spare cells by group
    expected = {}
    for region, columns, lines in grid:
        for column in range(columns):
            for line in range(lines):
                island = f"{prefix}{region}_c{column}_r{line}"
                for kind in spares.MIX:
                    expected[f"{island}_{kind}"] = (region, island, kind)
    group_of = {kind: group for group, kinds in GROUPS.items() for kind in kinds}
    spare_boxes = []
    spare_region = []
    spare_group = []
    spare_island = []
    for name, (region, island, kind) in expected.items():
        if kind in spares.TIES:
            continue
        part = components.get(name)
        if part is None or part["at"] is None:
            faults.append(f"spare cell {name} is {'missing' if part is None else 'not placed'}")
            continue
        spare_boxes.append(spares.box_of(part, macros[part["master"]], units))
        spare_region.append(region)
        spare_group.append(group_of[kind])
        spare_island.append(island)
    strays = [name for name in components if name.startswith(prefix) and name not in expected]
    if strays:
        faults.append(f"{len(strays)} cells carry the prefix {prefix} but are no island's cell, "
                      f"the first {strays[0]}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    spare_boxes = numpy.array(spare_boxes, numpy.float32)
    spare_region = numpy.array(spare_region)
    spare_group = numpy.array(spare_group)
    spare_island = numpy.array(spare_island)
    masks = {group: spare_group == group for group in GROUPS}
    print(f"{args.design}: {len(spare_boxes)} spare logic cells, flops and clock gates under prefix {prefix}, "
          f"reach {args.reach:g} um")
    print()

    # reach from every row site, to the spares of any region
    excluded = [box for box, _ in blocks.values()] + design["blockages"]
    table = [["region", "row sites", *(f"{group} {what}" for group in GROUPS for what in ("fewest", "median"))]]
    if args.need:
        table[0].append(f"sites with {args.need[0]} logic and {args.need[1]} flops")
    short_rows = []
    short_notes = []
    for region, _, _ in grid:
        xs, ys = spares.site_centres(design, sites, boxes[region], excluded, units)
        if not len(xs):
            print(f"FAIL region {region} has no free row sites")
            return 1
        counts = {group: numpy.empty(len(xs), numpy.int32) for group in GROUPS}
        for start in range(0, len(xs), CHUNK):
            x = xs[start:start + CHUNK].astype(numpy.float32)
            y = ys[start:start + CHUNK].astype(numpy.float32)
            distance = gap(numpy.stack([x, y, x, y], axis=1), spare_boxes)
            inside = distance <= reach
            for group, mask in masks.items():
                counts[group][start:start + CHUNK] = inside[:, mask].sum(axis=1)
        row = [region, len(xs)]
        for group in GROUPS:
            row += [int(counts[group].min()), f"{numpy.median(counts[group]):g}"]
        if args.need:
            enough = (counts["logic"] >= args.need[0]) & (counts["flops"] >= args.need[1])
            row.append(f"{enough.sum()} ({100 * enough.mean():.1f}%)")
            edge = numpy.minimum.reduce([xs - boxes[region][0], boxes[region][2] - xs,
                                         ys - boxes[region][1], boxes[region][3] - ys]) / units
            for low in range(0, BAND_END, BAND):
                band = (edge >= low) & ((edge < low + BAND) if low + BAND < BAND_END else True)
                label = f"{low}-{low + BAND}" if low + BAND < BAND_END else f"{low} and over"
                short_rows.append([region, label, int(band.sum()), int((band & ~enough).sum()),
                                   f"{100 * (band & ~enough).sum() / max(band.sum(), 1):.1f}%"])
            if (~enough).any():
                deepest = int(numpy.where(~enough, edge, -1).argmax())
                short_notes.append(f"region {region}: the short site deepest inside is {edge[deepest]:.2f} um "
                                   f"from the edge, at ({xs[deepest] / units:.3f}, {ys[deepest] / units:.3f}); "
                                   f"short sites reach at least {counts['logic'][~enough].min()} logic cells "
                                   f"and {counts['flops'][~enough].min()} flops")
        table.append(row)
    print(f"spare cells within {args.reach:g} um of a row site (site centre to cell box)")
    print_table(table)
    if args.need:
        print()
        print(f"row sites short of {args.need[0]} logic cells or {args.need[1]} flops, "
              "by distance from the region's edge")
        print_table([["region", "from edge um", "row sites", "short", "share"], *short_rows])
        for note in short_notes:
            print(note)

    if listed is None and edits is None:
        return 0

    # cone instances, matched with the escaping removed
    by_plain = defaultdict(list)
    for name in components:
        by_plain[plain(name)].append(name)
    print()
    found = []
    if listed is not None:
        for name in listed:
            matches = by_plain.get(plain(name), [])
            if len(matches) != 1:
                faults.append(f"cone instance {name} is "
                              f"{'ambiguous: ' + ' '.join(matches) if matches else 'not in the DEF'}")
            else:
                found.append(matches[0])
        print(f"cone list {args.cone}: {len(listed)} names, {len(found)} found")
    else:
        plain_ports = {plain(port) for port in ports}
        rows = [["edit lines", "instances", "found", "not found", "registers not found", "output ports left out"]]
        for word, names in edits.items():
            here = missing = missing_registers = port_count = 0
            for name in names:
                matches = by_plain.get(plain(name), [])
                if len(matches) > 1:
                    faults.append(f"{word} instance {name} is ambiguous: {' '.join(matches)}")
                elif matches:
                    here += 1
                    found.append(matches[0])
                elif word == "disconnect" and (name == "PIN" or plain(name) in plain_ports):
                    port_count += 1
                elif word == "disconnect":
                    missing += 1
                    faults.append(f"endpoint {name} of a disconnect line is not in the DEF")
                else:
                    missing += 1
                    missing_registers += bool(SEQUENTIAL.match(edit_masters.get(name, "")))
            rows.append([word, len(names), here, missing, missing_registers if word == "cell" else "-",
                         port_count if word == "disconnect" else "-"])
        print(f"cone from the edit list {args.cone_edits}")
        print_table(rows)
        print("lines not taken into the cone: " +
              (", ".join(f"{count} {word}" for word, count in sorted(ignored.items())) or "none"))
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    found = sorted(set(found))
    cone_boxes = numpy.array([spares.box_of(components[name], macros[components[name]["master"]], units)
                              for name in found if components[name]["at"]], numpy.float32)
    unplaced = len(found) - len(cone_boxes)
    if unplaced or not len(found):
        print(f"FAIL {unplaced} of {len(found)} cone instances are not placed")
        return 1

    # the cone
    kinds = defaultdict(int)
    for name in found:
        macro = macros[components[name]["master"]]
        if macro["class"] == "BLOCK":
            kinds["macros"] += 1
        elif SEQUENTIAL.match(components[name]["master"]):
            kinds["registers and clock gates"] += 1
        else:
            kinds["logic"] += 1
    cone_box = (cone_boxes[:, 0].min(), cone_boxes[:, 1].min(), cone_boxes[:, 2].max(), cone_boxes[:, 3].max())
    centre_x = (cone_boxes[:, 0] + cone_boxes[:, 2]) / 2
    centre_y = (cone_boxes[:, 1] + cone_boxes[:, 3]) / 2
    cone_regions = defaultdict(int)
    for x, y in zip(centre_x, centre_y):
        inside = [region for region, _, _ in grid
                  if boxes[region][0] <= x <= boxes[region][2] and boxes[region][1] <= y <= boxes[region][3]]
        cone_regions[inside[0] if inside else "outside the spare regions"] += 1
    print(f"cone: {len(found)} instances ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"box ({cone_box[0] / units:.2f}, {cone_box[1] / units:.2f}) ({cone_box[2] / units:.2f}, "
          f"{cone_box[3] / units:.2f}) um, {(cone_box[2] - cone_box[0]) / units:.2f} x "
          f"{(cone_box[3] - cone_box[1]) / units:.2f} um")
    print("cone by region of its cells' centres: " +
          ", ".join(f"{count} {region}" for region, count in sorted(cone_regions.items())))

    # spares within reach of any cone cell
    in_reach = numpy.zeros(len(spare_boxes), bool)
    for start in range(0, len(cone_boxes), CHUNK):
        in_reach |= (gap(cone_boxes[start:start + CHUNK], spare_boxes) <= reach).any(axis=0)
    rows = [["region", "islands", *GROUPS]]
    for region in [region for region, _, _ in grid] + ["all"]:
        here = in_reach & ((spare_region == region) if region != "all" else True)
        rows.append([region, len(set(spare_island[here])), *(int((here & masks[group]).sum()) for group in GROUPS)])
    print()
    print(f"spare cells within {args.reach:g} um of any cone cell (cell box to cell box)")
    print_table(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
