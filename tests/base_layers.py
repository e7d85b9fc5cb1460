#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("FAIL no klayout module in this python, run with PYTHON_EXE")
    sys.exit(1)

# every layer up to and including this one belongs to the base
LAST_BASE_LAYER = "M1"
DEF_KEYWORDS = ("PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO",
                "EEQMASTER", "REGION", "PROPERTY", "MASKSHIFT")
EXAMPLES = 10


def lef_stack(path):
    stack = []
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "TYPE":
            if words[1] in ("ROUTING", "CUT"):
                stack.append(name)
            name = None
        elif words[:1] == ["END"]:
            name = None
    return stack


def stream_map(path):
    numbers = {}
    for element in ElementTree.parse(path).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            numbers[name] = (int(layer), int(datatype))
    return numbers


def display_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            names[(int(source.group(1)), int(source.group(2)))] = label.strip()
    return names


# the GDS numbers of the routing and cut layers are those of the lefdef layer
# map in the kit's KLayout technology (asap7.lyt), which the flow's GDS merge
# uses for the DEF, and their order is the tech LEF's, while the names in
# asap7.lyp, which also cover the cell layers, must agree with both
def layers_above(lyt, lyp, tech_lef):
    stack = lef_stack(tech_lef)
    if LAST_BASE_LAYER not in stack:
        raise ValueError(f"{tech_lef} has no routing layer {LAST_BASE_LAYER}")
    above = stack[stack.index(LAST_BASE_LAYER) + 1:]

    mapped = stream_map(lyt)
    if LAST_BASE_LAYER not in mapped:
        raise ValueError(f"{lyt} maps no {LAST_BASE_LAYER}")
    numbers = {}
    unmapped = []
    for name in above:
        found = {layer for key, (layer, _) in mapped.items() if key.split(".")[0] == name}
        if found:
            numbers[name] = found
        else:
            unmapped.append(name)
    above_numbers = set().union(*numbers.values())
    base_numbers = {layer for key, (layer, _) in mapped.items() if key.split(".")[0] not in above}
    if above_numbers & base_numbers:
        raise ValueError(f"{lyt} maps base and upper layers to GDS layers {sorted(above_numbers & base_numbers)}")

    names = display_names(lyp)
    for (layer, datatype), label in names.items():
        word = label.split()[0] if label else ""
        if (word in above) != (layer in above_numbers) and word in stack:
            raise ValueError(f"{lyp} names {layer}/{datatype} \"{label}\", which {lyt} places otherwise")
    return above_numbers, unmapped, names, mapped


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, {', '.join(cell.name for cell in tops)}")
    return tops[0]


def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(layout.cell(cell).shapes(index).size() * count for cell, count in placements.items())
        if total:
            shapes[(info.layer, info.datatype)] = total
    return shapes


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    top = top_cell(layout, path)
    return layout, top, flat_counts(layout, top)


def region_and_texts(layout, top, key, store):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region(), db.Region()
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text")
    return region, texts


def compare_gds(base_path, other_path, above_numbers, names, mapped, threads):
    base, base_top, base_counts = read_gds(base_path)
    other, other_top, other_counts = read_gds(other_path)
    faults = []
    if base.dbu != other.dbu:
        raise ValueError(f"database units differ: {base.dbu} um in {base_path}, {other.dbu} um in {other_path}")
    if base_top.name != other_top.name:
        faults.append(f"top cell {base_top.name} in {base_path}, {other_top.name} in {other_path}")

    present = sorted(set(base_counts) | set(other_counts))
    compared = [key for key in present if key[0] not in above_numbers]
    left_out = [key for key in present if key[0] in above_numbers]
    if not compared:
        raise ValueError(f"no base layer in {base_path} or {other_path}")
    map_names = {number: name for name, number in mapped.items()}

    def label(key):
        return names.get(key) or map_names.get(key) or "unnamed"

    print(f"GDS {base_path} ({base_top.name}) against {other_path} ({other_top.name})")
    print(f"left out above {LAST_BASE_LAYER}: " + ", ".join(f"{key[0]}/{key[1]}" for key in left_out))
    print()
    print(f"{'layer':<8} {'name':<16} {'base shapes':>12} {'other shapes':>12} {'differing um2':>14} "
          f"{'differing texts':>15}  result")

    store = db.DeepShapeStore()
    store.threads = threads
    square = base.dbu * base.dbu
    for key in compared:
        base_region, base_texts = region_and_texts(base, base_top, key, store)
        other_region, other_texts = region_and_texts(other, other_top, key, store)
        area = (base_region ^ other_region).area() * square

        # each text becomes a small box that carries its string as a property,
        # and the boolean with the same-property constraint then compares both
        texts = (base_texts.not_(other_texts, db.Region.SamePropertiesConstraint).count()
                 + other_texts.not_(base_texts, db.Region.SamePropertiesConstraint).count())

        missing = key not in base_counts or key not in other_counts
        equal = not area and not texts and not missing
        result = "equal" if equal else ("only in one" if missing else "DIFFERENT")
        print(f"{key[0]:>3}/{key[1]:<4} {label(key):<16} {base_counts.get(key, 0):>12} "
              f"{other_counts.get(key, 0):>12} {area:>14.4f} {texts:>15}  {result}")
        if not equal:
            faults.append(f"layer {key[0]}/{key[1]} ({label(key)}) differs by {area:.4f} um2 and {texts} texts"
                          + (", and is present in one layout only" if missing else ""))
    print(f"{len(compared)} base layers compared, {len(left_out)} upper layers left out")
    return faults


def def_components(path):
    units = None
    declared = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            text.append(line)
        else:
            raise ValueError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")

    components = {}
    for words in (statement.split() for statement in " ".join(text).split(";")):
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read component \"{' '.join(words)[:80]}\"")
        name, master = words[1], words[2]
        status, location, orientation = "UNPLACED", None, None
        position = 3
        while position < len(words):
            if words[position] != "+" or position + 1 >= len(words) or words[position + 1] not in DEF_KEYWORDS:
                raise ValueError(f"{path}: cannot read component {name} at \"{' '.join(words[position:])[:80]}\"")
            keyword = words[position + 1]
            position += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                place = words[position:position + 5]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise ValueError(f"{path}: cannot read the placement of {name}")
                status, location, orientation = keyword, (int(place[1]), int(place[2])), place[4]
                position += 5
            elif keyword == "UNPLACED":
                status = keyword
            while position < len(words) and words[position] != "+":
                position += 1
        if name in components:
            raise ValueError(f"{path}: component {name} appears twice")
        components[name] = (master, status, location, orientation)
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return units, components


def compare_def(base_path, other_path):
    base_units, base = def_components(base_path)
    other_units, other = def_components(other_path)
    print(f"DEF {base_path} against {other_path}: {len(base)} and {len(other)} components")
    if base_units != other_units:
        return [f"DEF units differ: {base_units} and {other_units} a micron"]

    kinds = {"only in base": [], "only in other": [], "master": [], "status": [], "location": [], "orientation": []}
    for name in sorted(set(base) | set(other)):
        if name not in other:
            kinds["only in base"].append(f"{name} {base[name][0]}")
            continue
        if name not in base:
            kinds["only in other"].append(f"{name} {other[name][0]}")
            continue
        for field, kind in enumerate(("master", "status", "location", "orientation")):
            if base[name][field] != other[name][field]:
                kinds[kind].append(f"{name} {base[name][field]} -> {other[name][field]}")

    faults = []
    for kind, entries in kinds.items():
        print(f"  {kind:<14} {len(entries):>8}")
        for entry in entries[:EXAMPLES]:
            print(f"    {entry}")
        if entries:
            faults.append(f"DEF components, {kind}: {len(entries)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--other-gds", required=True)
    parser.add_argument("--other-def", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the stream layer map")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        above_numbers, unmapped, names, mapped = layers_above(args.lyt, args.lyp, args.tech_lef)
        print(f"upper GDS layers, from the layer map in {args.lyt} and the stack in {args.tech_lef}: "
              + " ".join(str(number) for number in sorted(above_numbers)))
        if unmapped:
            print(f"upper LEF layers without a GDS number: {' '.join(unmapped)}")
        faults = compare_gds(args.base_gds, args.other_gds, above_numbers, names, mapped, args.threads)
        print()
        faults += compare_def(args.base_def, args.other_def)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL cannot compare: {error}")
        sys.exit(1)

    print()
    print(f"run time {time.time() - start:.0f} s")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {len(faults)} differences in the base layers")
        sys.exit(1)
    print("PASS every base layer and component placement is equal")


main()
