#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

REGIONS = {
    "core": "its core",
    "control": "the control block west of the tile row",
    "south": "the south strip under the tile row",
    "north": "the north strip over the tile row",
}


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.name = self.field(text, r"^DESIGN (\S+) ;")
        self.units = int(self.field(text, r"^UNITS DISTANCE MICRONS (\d+) ;"))
        self.die = [int(value) for value in self.field(text, r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", 4)]
        self.components = self.read_components(text)
        self.nets = self.read_nets(text)

    def field(self, text, pattern, groups=1):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{self.path}: no match for {pattern}")
        return match.group(1) if groups == 1 else match.groups()

    def section(self, text, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{self.path}: no {name} section")
        statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
        if len(statements) != int(match.group(1)):
            raise ValueError(f"{self.path}: {len(statements)} {name} read, {match.group(1)} declared")
        return statements

    def read_components(self, text):
        components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
            if not match:
                raise ValueError(f"{self.path}: cannot read component '{statement[:80]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            components[name] = {
                "master": master,
                "status": place.group(1) if place else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        return components

    def read_nets(self, text):
        nets = defaultdict(list)
        for statement in self.section(text, "NETS"):
            match = re.match(r"- (\S+)([^+]*)", statement, re.S)
            if not match:
                raise ValueError(f"{self.path}: cannot read net '{statement[:80]}'")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                nets[instance].append((pin, match.group(1)))
        return nets

    def microns(self, value):
        return f"{value / self.units:.3f}"


def read_inputs(paths):
    inputs = {}
    master = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                inputs[master] = set()
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and master:
                inputs[master].add(pin)
            elif words[:2] == ["END", master]:
                master = None
    return inputs


def read_settings(path):
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*export\s+(SPARE_\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_config(path):
    settings = read_settings(path)
    for name in ("SPARE_PREFIX", "SPARE_GRID"):
        if name not in settings:
            raise ValueError(f"{path}: no {name}")
    words = settings["SPARE_GRID"].split()
    if len(words) % 3:
        raise ValueError(f"{path}: SPARE_GRID is not a list of region, columns and lines")
    grid = [(region, int(columns), int(lines)) for region, columns, lines in zip(words[0::3], words[1::3], words[2::3])]
    return settings["SPARE_PREFIX"], grid


def spare_cells(design, prefix, grid, inputs, used=()):
    islands = {}
    for region, columns, lines in grid:
        if region not in REGIONS:
            raise ValueError(f"unknown spare region {region}")
        for column in range(columns):
            for line in range(lines):
                islands[f"{prefix}{region}_c{column}_r{line}"] = []

    pattern = re.compile(rf"^({re.escape(prefix)}[a-z]+_c\d+_r\d+)_(\w+)$")
    for name, component in design.components.items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match or match.group(1) not in islands:
            raise ValueError(f"{design.path}: {name} belongs to no island of the grid")
        if component["status"] != "FIXED":
            raise ValueError(f"{design.path}: {name} is {component['status'] or 'unplaced'}, not FIXED")
        islands[match.group(1)].append(dict(component, name=name, island=match.group(1), kind=match.group(2)))

    mix = None
    for island, cells in islands.items():
        if not cells:
            raise ValueError(f"{design.path}: island {island} has no cells")
        cells.sort(key=lambda cell: (cell["y"], cell["x"]))
        kinds = [(cell["kind"], cell["master"]) for cell in cells]
        if mix is None:
            mix = kinds
        elif sorted(kinds) != sorted(mix):
            raise ValueError(f"{design.path}: island {island} holds another mix than the first island")
        check_ties(design, island, [cell for cell in cells if cell["name"] not in used], inputs)
    return islands, mix


# every input on the island's low tie, every output open
def check_ties(design, island, cells, inputs):
    low = f"{island}_low"
    ties = 0
    for cell in cells:
        if cell["master"] not in inputs:
            raise ValueError(f"no LEF holds {cell['master']}")
        connected = set()
        for pin, net in design.nets.get(cell["name"], []):
            if net != low:
                raise ValueError(f"{design.path}: {cell['name']}/{pin} is on net {net}, not on {low}")
            connected.add(pin)
            ties += cell["master"].startswith("TIELO")
        if inputs[cell["master"]] - connected:
            raise ValueError(f"{design.path}: {cell['name']} input {sorted(inputs[cell['master']] - connected)[0]} is not on {low}")
    if ties != 1:
        raise ValueError(f"{design.path}: {low} is not driven by exactly one TIELO of its island")


def tile_copies(top, tile):
    copies = sorted((name, component) for name, component in top.components.items() if component["master"] == tile.name)
    if not copies:
        raise ValueError(f"{top.path}: no instance of {tile.name}")
    for name, component in copies:
        # The document adds the tile's own coordinates to the copy's origin,
        # which holds only for copies in orientation N.
        if component["orient"] != "N" or component["status"] not in ("FIXED", "PLACED"):
            raise ValueError(f"{top.path}: {name} is {component['status']} {component['orient']}, the list needs FIXED N")
    if tile.die[:2] != [0, 0]:
        raise ValueError(f"{tile.path}: die area does not start at the origin")
    return copies


# no top spare over a tile or in a channel
def check_tile_row(top, top_islands, tile, copies):
    west = min(copy["x"] for _, copy in copies)
    east = max(copy["x"] for _, copy in copies) + tile.die[2]
    south = min(copy["y"] for _, copy in copies)
    north = max(copy["y"] for _, copy in copies) + tile.die[3]
    for cells in top_islands.values():
        for cell in cells:
            if west <= cell["x"] < east and south <= cell["y"] < north:
                raise ValueError(f"{top.path}: {cell['name']} stands in the tile row")


def number(value):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
    return words[value] if value < len(words) else str(value)


def paragraph(text):
    return textwrap.wrap(text, 79, break_on_hyphens=False, break_long_words=False) + [""]


def series(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def csv_table(title, header, rows, widths):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{column}"' for column in header), f"   :widths: {widths}", ""]
    lines += ["   " + ", ".join(f'"{value}"' for value in row) for row in rows]
    return lines + [""]


def cell_rows(design, islands, used=None):
    return [
        (f"``{cell['name']}``", cell["master"], f"``{island}``", design.microns(cell["x"]), design.microns(cell["y"]), cell["orient"])
        + ((f"``{used[cell['name']]}``" if cell["name"] in used else "free",) if used is not None else ())
        for island, cells in islands.items()
        for cell in cells
    ]


# subsections, under a section of the integration notes
def heading(text):
    return [text, "~" * len(text), ""]


def write(path, prefix, tile, tile_islands, tile_grid, top, top_islands, top_grid, mix, copies, used=None, release="2.1",
          target=None):
    tile_cells = sum(len(cells) for cells in tile_islands.values())
    top_cells = sum(len(cells) for cells in top_islands.values())
    island_size = len(mix)
    ties = sum(1 for kind, master in mix if "TIE" in master)

    per_master = Counter(master for kind, master in sorted(mix, key=lambda item: "TIE" in item[1]))
    tile_regions = [f"{columns * lines} islands in {REGIONS[region]} on a {columns} x {lines} grid" for region, columns, lines in tile_grid]
    top_regions = [
        f"{columns * lines} in {REGIONS[region]}" + (f" on a {columns} x {lines} grid" if lines > 1 else "")
        for region, columns, lines in top_grid
    ]

    lines = [
        f".. Generated by tests/spare_list.py from the finished layouts of release {release}",
        f"   ({tile.name} and {top.name}). Do not edit by hand, run make "
        f"{target or ('spare-list' if used is None else 'eco2-spare-list')} instead.",
        "",
        *paragraph(
            f"Release {release if target else '2.1'} holds spare cells in its base layers, so that a later fix can be made in "
            f"metal and vias alone. The spares stand in islands of {island_size} cells. The tile holds "
            f"{series(tile_regions)}. The top holds {len(top_islands)} islands, none over a tile or in a "
            f"channel: {series(top_regions)}. Every island holds the same {island_size - ties} logic cells "
            f"and its own TIEHI and TIELO (table *Island mix*). Every input of a spare is tied low to the "
            f"island's TIELO, the clock pins of the flops and the clock gate included, and every output is "
            f"open. The spares are placed FIXED and named ``{prefix}<region>_c<column>_r<line>_<kind>``."
        ),
        *paragraph(
            f"The tile's {tile_cells} spares stand in each of its {number(len(copies))} copies, "
            f"{tile_cells * len(copies):,} in all. A spare ``NAME`` of ``{tile.name}`` is ``u_tile<c>/NAME`` "
            f"in ``{top.name}``, and its place in the top is the copy's origin plus the location listed for "
            f"the tile, because every copy is placed in orientation N. Locations are the lower left corners "
            f"of the cells in um, each in its own level's coordinates."
        ),
    ]
    lines += csv_table(
        "Island mix",
        ["master", "kinds", "cells per island"],
        [(master, " ".join(kind for kind, other in mix if other == master), count) for master, count in per_master.items()],
        "40, 45, 15",
    )
    lines += csv_table(
        f"Copies of {tile.name} in {top.name}",
        ["instance", "x (um)", "y (um)", "orientation"],
        [(f"``{name}``", top.microns(copy["x"]), top.microns(copy["y"]), copy["orient"]) for name, copy in copies],
        "40, 20, 20, 20",
    )

    lines += heading(f"Tile spares ({tile_cells} cells in {len(tile_islands)} islands)")
    lines += csv_table(f"Spare cells of {tile.name}", ["instance", "master", "island", "x (um)", "y (um)", "orientation"], cell_rows(tile, tile_islands), "30, 22, 22, 9, 9, 8")

    lines += heading(f"Top spares ({top_cells} cells in {len(top_islands)} islands)")
    if used is None:
        lines += csv_table(f"Spare cells of {top.name}", ["instance", "master", "island", "x (um)", "y (um)", "orientation"],
                           cell_rows(top, top_islands), "30, 22, 22, 9, 9, 8")
    else:
        lines += paragraph(
            f"Release {release} uses {len(used)} of the top's spares in metal (column *use*, the cell of the "
            f"patch that each holds). The tile's spares are all free."
        )
        lines += csv_table(f"Spare cells of {top.name}", ["instance", "master", "island", "x (um)", "y (um)", "orientation", "use"],
                           cell_rows(top, top_islands, used), "26, 20, 18, 8, 8, 7, 13")

    with open(path, "w") as output:
        output.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-config", required=True, help="the tile level's config.mk, for SPARE_PREFIX and SPARE_GRID")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the spares' input pins")
    parser.add_argument("--used", help="top spares in use: a line each of the spare and the patch cell that it holds")
    parser.add_argument("--release", default="2.1")
    parser.add_argument("--target", help="the make target that writes the list, where it is not spare-list")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        used = dict(line.split()[:2] for line in open(args.used) if line.strip()) if args.used else None
        inputs = read_inputs(args.lef)
        tile = Design(args.tile_def)
        tile_prefix, tile_grid = read_config(args.tile_config)
        tile_islands, tile_mix = spare_cells(tile, tile_prefix, tile_grid, inputs)
        top = Design(args.top_def)
        top_prefix, top_grid = read_config(args.top_config)
        top_islands, top_mix = spare_cells(top, top_prefix, top_grid, inputs, used or ())
        if tile_prefix != top_prefix or sorted(tile_mix) != sorted(top_mix):
            raise ValueError("the tile's and the top's islands differ in prefix or mix")
        copies = tile_copies(top, tile)
        check_tile_row(top, top_islands, tile, copies)
    except (OSError, ValueError) as error:
        print(f"FAIL spare list: {error}")
        return 1

    write(args.output, tile_prefix, tile, tile_islands, tile_grid, top, top_islands, top_grid, tile_mix, copies, used, args.release,
          args.target)
    tile_cells = sum(len(cells) for cells in tile_islands.values())
    top_cells = sum(len(cells) for cells in top_islands.values())
    print(f"spare list: {tile.name} {tile_cells} cells in {len(tile_islands)} islands, "
          f"{top.name} {top_cells} cells in {len(top_islands)} islands, {len(copies)} tile copies, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
