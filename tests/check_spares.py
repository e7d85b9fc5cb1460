#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

# island mix, as the spare step creates it
MIX = {
    "flop0": "SDFHx1", "flop1": "SDFHx1", "clock_gate": "ICGx1",
    "nand0": "NAND2x1", "nand1": "NAND2x1", "nand2": "NAND2x1",
    "nor0": "NOR2x1", "nor1": "NOR2x1", "nor2": "NOR2x1",
    "inv0": "INVx1", "inv1": "INVx1", "aoi": "AOI22x1", "oai": "OAI22x1", "xor": "XOR2x1",
    "buf0": "BUFx4", "buf1": "BUFx4", "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
MASTER_SUFFIX = "_ASAP7_75t_L"
TIES = ("tiehi", "tielo")
FLOPS = ("flop0", "flop1")
GATES = tuple(kind for kind in MIX if kind not in TIES + FLOPS + ("clock_gate",))
GROUPS = {"logic gates": GATES, "flops": FLOPS, "clock gates": ("clock_gate",)}
TILE_MASTER = "mec_tile"
SWAPPED = ("E", "W", "FE", "FW")


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.faults.append(text)
            print(f"FAIL {text}")
        return ok


def read_config(path):
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_grid(text):
    words = text.split()
    if not words or len(words) % 3:
        raise ValueError(f"SPARE_GRID \"{text}\" is not a list of region, columns and lines")
    grid = []
    for index in range(0, len(words), 3):
        region, columns, lines = words[index:index + 3]
        if not (columns.isdigit() and lines.isdigit()) or int(columns) < 1 or int(lines) < 1:
            raise ValueError(f"SPARE_GRID \"{text}\": bad grid {columns} x {lines} for {region}")
        grid.append((region, int(columns), int(lines)))
    return grid


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN" and macro is not None:
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif macro is not None and macros.get(words[1]) is macro:
                    if macro["size"] is None:
                        raise ValueError(f"{path}:{number}: macro {words[1]} has no SIZE")
                    macro = None
                elif site == words[1]:
                    site = None
    return macros, sites


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None, []
    entries = [entry.strip() for entry in match.group(2).split(";")]
    return int(match.group(1)), [entry for entry in entries if entry]


def net_head(entry):
    # connections come before the first '+' outside parentheses
    cut = entry.find(" + ")
    head = entry if cut < 0 else entry[:cut]
    if head.count("(") == head.count(")"):
        return head
    depth = 0
    for index, character in enumerate(entry):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == "+" and depth == 0:
            return entry[:index]
    return entry


def read_def(path, prefix):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", line)
        if not match:
            raise ValueError(f"{path}: cannot read row: {line}")
        site, x, y, orient, count, step = match.groups()
        rows.append((site, int(x), int(y), int(count), int(step)))
    if not rows:
        raise ValueError(f"{path}: no rows")

    declared, entries = section(text, "COMPONENTS")
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in entries:
        match = re.match(r"- (\S+) (\S+)\s*(.*)$", entry, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read component: {entry[:80]}")
        name, master, rest = match.groups()
        where = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {
            "master": master,
            "status": where.group(1) if where else "UNPLACED",
            "at": (int(where.group(2)), int(where.group(3))) if where else None,
            "orient": where.group(4) if where else None,
        }
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")

    blockages = []
    _, entries = section(text, "BLOCKAGES")
    for entry in entries:
        if not entry.startswith("- PLACEMENT"):
            continue
        if "POLYGON" in entry:
            raise ValueError(f"{path}: cannot read placement blockage polygon: {entry[:80]}")
        rectangles = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rectangles:
            raise ValueError(f"{path}: cannot read placement blockage: {entry[:80]}")
        blockages += [tuple(int(value) for value in rectangle) for rectangle in rectangles]

    # only nets that touch a prefixed instance or carry the prefix themselves
    declared, entries = section(text, "NETS")
    if declared is None:
        raise ValueError(f"{path}: no NETS section")
    if len(entries) != declared:
        raise ValueError(f"{path}: {len(entries)} nets read, {declared} declared")
    nets = {}
    for entry in entries:
        head = net_head(entry)
        if prefix not in head:
            continue
        match = re.match(r"- (\S+)(.*)$", head, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read net: {entry[:80]}")
        body = match.group(2)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*\w+\s*)?\)", body)
        if body.count("(") != len(pins):
            raise ValueError(f"{path}: cannot read the connections of net {match.group(1)}")
        nets[match.group(1)] = pins
    return {"units": int(units.group(1)), "rows": rows, "components": components,
            "blockages": blockages, "nets": nets}


def box_of(component, macro, units):
    width, height = (round(value * units) for value in macro["size"])
    if component["orient"] in SWAPPED:
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def microns(value, units):
    return f"{value / units:.3f}"


def region_boxes(design, sites, blocks, units):
    rows = design["rows"]
    core = (min(x for _, x, _, _, _ in rows), min(y for _, _, y, _, _ in rows),
            max(x + count * step for _, x, _, count, step in rows),
            max(y + round(sites[site][1] * units) for site, _, y, _, _ in rows))
    boxes = {"core": core}
    tiles = sorted((box, name) for name, (box, master) in blocks.items() if master == TILE_MASTER)
    channels = []
    if tiles:
        west = min(box[0] for box, _ in tiles)
        east = max(box[2] for box, _ in tiles)
        south = min(box[1] for box, _ in tiles)
        north = max(box[3] for box, _ in tiles)
        boxes["control"] = (core[0], core[1], west, core[3])
        boxes["south"] = (west, core[1], east, south)
        boxes["north"] = (west, north, east, core[3])
        for (left, left_name), (right, right_name) in zip(tiles, tiles[1:]):
            if left[2] < right[0]:
                channels.append(((left[2], south, right[0], north), f"{left_name} and {right_name}"))
    return boxes, channels


def site_centres(design, sites, region, excluded, units):
    xs = []
    ys = []
    for site, x, y, count, step in design["rows"]:
        width, height = (round(value * units) for value in sites[site])
        centre_y = y + height / 2
        if not region[1] <= centre_y <= region[3]:
            continue
        centre_x = x + width / 2 + step * numpy.arange(count)
        centre_x = centre_x[(centre_x >= region[0]) & (centre_x <= region[2])]
        xs.append(centre_x)
        ys.append(numpy.full(centre_x.shape, centre_y))
    if not xs:
        return numpy.empty(0), numpy.empty(0)
    xs = numpy.concatenate(xs)
    ys = numpy.concatenate(ys)
    keep = numpy.ones(xs.shape, bool)
    for box in excluded:
        keep &= ~((xs > box[0]) & (xs < box[2]) & (ys > box[1]) & (ys < box[3]))
    return xs[keep], ys[keep]


def nearest_island(xs, ys, islands):
    boxes = numpy.array(islands, float)
    distance = numpy.empty(xs.shape)
    which = numpy.empty(xs.shape, int)
    chunk = 200000
    for start in range(0, len(xs), chunk):
        x = xs[start:start + chunk, None]
        y = ys[start:start + chunk, None]
        dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - x, x - boxes[None, :, 2]), 0)
        dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - y, y - boxes[None, :, 3]), 0)
        total = dx + dy
        which[start:start + chunk] = total.argmin(axis=1)
        distance[start:start + chunk] = total.min(axis=1)
    return distance, which


def spares_in_reach(xs, ys, islands, free, reach):
    boxes = numpy.array(islands, float)
    counts = numpy.empty((len(xs), free.shape[1]), int)
    chunk = 20000
    for start in range(0, len(xs), chunk):
        x = xs[start:start + chunk, None]
        y = ys[start:start + chunk, None]
        dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - x, x - boxes[None, :, 2]), 0)
        dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - y, y - boxes[None, :, 3]), 0)
        counts[start:start + chunk] = ((dx + dy) <= reach).astype(int) @ free
    return counts


def amount(count, group):
    return f"{count} {group[:-1] if count == 1 else group}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="placed or final DEF of one level")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from every row site to an island")
    parser.add_argument("--used", help="spare cells that a metal fix has put to use, one a line, the spare first; their "
                        "connections are not judged")
    parser.add_argument("--gates", type=int, help="spare logic gates, ties left out, that every row site must reach")
    parser.add_argument("--flops", type=int, help="spare flops that every row site must reach")
    parser.add_argument("--clock-gates", type=int, help="spare clock gates that every row site must reach")
    args = parser.parse_args()
    needed = {group: minimum for group, minimum in zip(GROUPS, (args.gates, args.flops, args.clock_gates))
              if minimum is not None}
    if any(minimum < 1 for minimum in needed.values()):
        parser.error("--gates, --flops and --clock-gates take a count of 1 or more")

    try:
        settings = read_config(args.config)
        missing = [name for name in ("SPARE_PREFIX", "SPARE_GRID", "SPARE_HALO") if not settings.get(name)]
        if missing:
            raise ValueError(f"{args.config}: no {', '.join(missing)}")
        prefix = settings["SPARE_PREFIX"]
        grid = read_grid(settings["SPARE_GRID"])
        halo_um = float(settings["SPARE_HALO"])
        macros, sites = read_lefs(args.lef)
        design = read_def(args.design, prefix)
        for site, _, _, _, _ in design["rows"]:
            if site not in sites:
                raise ValueError(f"no LEF gives the size of site {site}")
        for cell in set(MIX.values()):
            if cell + MASTER_SUFFIX not in macros:
                raise ValueError(f"no LEF gives {cell}{MASTER_SUFFIX}")
        unknown = sorted({part["master"] for part in design["components"].values()} - set(macros))
        if unknown:
            raise ValueError(f"no LEF gives {', '.join(unknown[:5])}")
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    check = Checker()
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    halo = round(halo_um * units)

    # blocks and regions
    blocks = {}
    for name, part in components.items():
        macro = macros[part["master"]]
        if macro["class"] == "BLOCK" and part["at"]:
            blocks[name] = (box_of(part, macro, units), part["master"])
    boxes, channels = region_boxes(design, sites, blocks, units)
    for region, _, _ in grid:
        if region not in boxes:
            print(f"FAIL region {region} of SPARE_GRID is not known here"
                  f"{' (no ' + TILE_MASTER + ' is placed)' if region != 'core' else ''}")
            print("0 passed, 1 failed")
            return 1

    # inventory
    islands = {}
    for region, columns, lines in grid:
        for column in range(columns):
            for line in range(lines):
                islands[f"{prefix}{region}_c{column}_r{line}"] = region
    expected = {f"{island}_{kind}": (island, kind) for island in islands for kind in MIX}
    found = defaultdict(dict)
    for name, part in components.items():
        if not name.startswith(prefix):
            continue
        if not check.check(name in expected, f"{name} ({part['master']}) carries the spare prefix but is no island's cell"):
            continue
        island, kind = expected[name]
        wanted = MIX[kind] + MASTER_SUFFIX
        check.check(part["master"] == wanted, f"{name} is a {part['master']}, not a {wanted}")
        found[island][kind] = name
    tie_nets = {f"{island}_low" for island in islands}
    for net in nets:
        if net.startswith(prefix):
            check.check(net in tie_nets, f"net {net} carries the spare prefix but is no island's tie net")
    for island in islands:
        kinds = found[island]
        if not check.check(kinds, f"island {island} is missing (none of its {len(MIX)} cells)"):
            continue
        absent = [kind for kind in MIX if kind not in kinds]
        check.check(not absent, f"island {island} lacks {' '.join(absent)}")

    # connections
    used = {line.split()[0] for line in open(args.used) if line.strip()} if args.used else set()
    for name in sorted(used):
        check.check(name in components, f"spare cell {name} in use is not in the layout")
    if used:
        print(f"spare cells in use {len(used)}, their connections not judged")
    where = {}
    for net, pins in nets.items():
        for pin in pins:
            where[pin] = net
    for island, kinds in found.items():
        if not kinds:
            continue
        tie = f"{island}_low"
        wanted = set()
        if "tielo" in kinds:
            wanted.add((kinds["tielo"], "L"))
        for kind, name in kinds.items():
            if name in used:
                continue
            for pin, lef_pin in macros[components[name]["master"]]["pins"].items():
                if lef_pin["use"] in ("POWER", "GROUND"):
                    continue
                if (kind, pin) == ("tielo", "L"):
                    check.check(where.get((name, pin)) == tie, f"{name}/L does not drive the tie net {tie}")
                elif lef_pin["direction"] == "INPUT":
                    wanted.add((name, pin))
                    net = where.get((name, pin))
                    check.check(net == tie, f"input {name}/{pin} is open" if net is None else
                                f"input {name}/{pin} is on net {net}, not on the tie net {tie}")
                else:
                    net = where.get((name, pin))
                    others = len(nets[net]) - 1 if net else 0
                    check.check(others == 0, f"output {name}/{pin} drives net {net} with {others} more pins")
        if not check.check(tie in nets, f"island {island} has no tie net {tie}"):
            continue
        strangers = [f"{name}/{pin}" for name, pin in nets[tie] if (name, pin) not in wanted]
        check.check(not strangers, f"tie net {tie} also holds {' '.join(strangers[:6])}"
                    f"{' ...' if len(strangers) > 6 else ''}")

    # placement
    island_boxes = {}
    for island, kinds in found.items():
        region = islands[island]
        for kind, name in sorted(kinds.items()):
            part = components[name]
            if not check.check(part["at"] is not None, f"{name} is not placed"):
                continue
            check.check(part["status"] == "FIXED", f"{name} is {part['status']}, not FIXED")
            box = box_of(part, macros[part["master"]], units)
            at = f"({microns(box[0], units)}, {microns(box[1], units)})"
            check.check(inside(box, boxes[region]), f"{name} at {at} is outside region {region}")
            for block, (block_box, master) in blocks.items():
                check.check(not overlaps(box, grown(block_box, halo)),
                            f"{name} at {at} is over {block} ({master}) grown by {halo_um:g} um")
            for channel, between in channels:
                check.check(not overlaps(box, channel), f"{name} at {at} is in the channel between {between}")
            previous = island_boxes.get(island, box)
            island_boxes[island] = (min(previous[0], box[0]), min(previous[1], box[1]),
                                    max(previous[2], box[2]), max(previous[3], box[3]))

    # spares free for a fix, island by island
    # A spare in use or not placed is left out of the counts.
    spare_islands = sorted(island_boxes)
    free = numpy.zeros((len(spare_islands), len(needed)), int)
    for row, island in enumerate(spare_islands):
        for column, group in enumerate(needed):
            names = [found[island].get(kind) for kind in GROUPS[group]]
            free[row, column] = sum(1 for name in names if name and name not in used and components[name]["at"])

    # reach from every free row site of a region to its nearest island
    excluded = [box for box, _ in blocks.values()] + design["blockages"]
    reach = round(args.reach * units)
    table = []
    worst_sites = []
    for region, columns, lines in grid:
        names = [island for island in islands if islands[island] == region and island in island_boxes]
        counts = Counter(kind for island in names for kind in found[island])
        xs, ys = site_centres(design, sites, boxes[region], excluded, units)
        worst = None
        fewest = None
        if check.check(len(xs) > 0, f"region {region} has no free row sites") and \
                check.check(names, f"region {region} has no placed island"):
            distance, which = nearest_island(xs, ys, [island_boxes[island] for island in names])
            index = int(distance.argmax())
            worst = distance[index]
            over = int((distance > reach).sum())
            check.check(over == 0, f"region {region}: {over} of {len(xs)} row sites are over {args.reach:g} um "
                        f"from the nearest island, the worst {worst / units:.2f} um at ({xs[index] / units:.3f}, "
                        f"{ys[index] / units:.3f}) from {names[which[index]]}")

            # spares of every island within reach, against the minimums
            # The worst site has the lowest share of any one minimum, and of
            # those the lowest share summed over all of them.
            if needed:
                found_here = spares_in_reach(xs, ys, [island_boxes[island] for island in spare_islands], free, reach)
                share = found_here / numpy.array(list(needed.values()), float)
                worst_site = int(numpy.lexsort((share.sum(axis=1), share.min(axis=1)))[0])
                short = int((share < 1).any(axis=1).sum())
                fewest = found_here.min(axis=0)
                found_text = ", ".join(amount(int(count), group) for count, group in zip(found_here[worst_site], needed))
                at = f"({xs[worst_site] / units:.3f}, {ys[worst_site] / units:.3f})"
                check.check(short == 0, f"region {region}: {short} of {len(xs)} row sites have under "
                            f"{' or '.join(amount(minimum, group) for group, minimum in needed.items())} "
                            f"within {args.reach:g} um, the worst at {at} with {found_text}")
                worst_sites.append(f"worst row site of region {region} at {at}: {found_text} within {args.reach:g} um")
        table.append([region, f"{columns} x {lines}", len(names), columns * lines, sum(counts.values()),
                      sum(count for kind, count in counts.items() if kind not in TIES),
                      sum(counts[kind] for kind in FLOPS), counts["clock_gate"], len(xs),
                      "-" if worst is None else f"{worst / units:.2f}"])
        if needed:
            table[-1] += ["-"] * len(needed) if fewest is None else [int(count) for count in fewest]

    # inventory table
    total = ["all", "", *(sum(row[index] for row in table) for index in range(2, 9)), ""]
    header = ["region", "grid", "islands", "of", "cells", "logic", "flops", "clock gates", "row sites", "worst um"]
    for index, group in enumerate(needed):
        header.append(f"fewest {group}")
        column = [row[10 + index] for row in table if row[10 + index] != "-"]
        total.append(min(column) if column else "-")
    rows = [header, *table, total]
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(header))]
    for row in rows:
        print("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    print(f"reach limit {args.reach:g} um, {len(MIX)} cells an island under prefix {prefix}")
    if needed:
        print(f"every row site needs {', '.join(amount(minimum, group) for group, minimum in needed.items())} "
              f"free within {args.reach:g} um, counted over all islands")
        for line in worst_sites:
            print(line)
    print(f"{check.passed} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
