import argparse
import sys

import klayout.db as db
import klayout.lay as lay

import spare_list

# routing in soft colours, so that the islands stand out
ROUTING = {
    "M2": 0x8CA8D8,
    "M3": 0x90C890,
    "M4": 0xD8B070,
    "M5": 0xB090D0,
    "M6": 0x70B8B8,
    "M7": 0xC8A0A0,
}
ISLAND_COLOUR = 0xFF0040
USED_COLOUR = 0x0030FF
BLOCK_FILL = 0xD8D8D8
BLOCK_FRAME = 0x202020


def read_macros(paths):
    sizes = {}
    blocks = set()
    master = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                blocks.add(master)
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes, blocks


def add_layer(view, layout, name, colour, dither, width=1, frame=None):
    index = layout.find_layer(name) if isinstance(name, str) else name
    if index is None:
        raise ValueError(f"the layout has no layer {name}")
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk, for SPARE_PREFIX and SPARE_GRID")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um, the whole die if not given")
    parser.add_argument("--height", type=int, default=500, help="picture height in pixels")
    parser.add_argument("--frame", type=float, default=1.0, help="space between an island and its box in um")
    parser.add_argument("--used", help="spare cells that a metal fix uses, one a line, filled in another colour")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        design = spare_list.Design(args.design)
        prefix, grid = spare_list.read_config(args.config)
        used = {line.split()[0] for line in open(args.used) if line.strip()} if args.used else set()
        islands, _ = spare_list.spare_cells(design, prefix, grid, spare_list.read_inputs(args.lef), used)
        sizes, block_masters = read_macros(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL spare picture: {error}")
        return 1

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.design, options, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # island boxes, used spares and block outlines on layers of their own
    marks = layout.layer(db.LayerInfo(1000, 0, "SPARES"))
    blocks = layout.layer(db.LayerInfo(1001, 0, "BLOCKS"))
    used_marks = layout.layer(db.LayerInfo(1002, 0, "USED"))
    for name in sorted(used):
        component = design.components.get(name)
        if component is None or component["x"] is None:
            print(f"FAIL spare picture: used spare {name} is not placed in {args.design}")
            return 1
        x0 = component["x"] / design.units
        y0 = component["y"] / design.units
        size = sizes[component["master"]]
        top.shapes(used_marks).insert(db.DBox(x0, y0, x0 + size[0], y0 + size[1]))
    for cells in islands.values():
        x0 = min(cell["x"] for cell in cells) / design.units
        y0 = min(cell["y"] for cell in cells) / design.units
        x1 = max(cell["x"] / design.units + sizes[cell["master"]][0] for cell in cells)
        y1 = max(cell["y"] / design.units + sizes[cell["master"]][1] for cell in cells)
        top.shapes(marks).insert(db.DBox(x0, y0, x1, y1).enlarged(args.frame, args.frame))
    for name, component in design.components.items():
        size = sizes.get(component["master"])
        if component["master"] in block_masters and component["x"] is not None:
            x0 = component["x"] / design.units
            y0 = component["y"] / design.units
            if component["orient"] in ("E", "W", "FE", "FW"):
                size = size[::-1]
            top.shapes(blocks).insert(db.DBox(x0, y0, x0 + size[0], y0 + size[1]))

    # later layers are drawn over earlier ones
    view.clear_layers()
    add_layer(view, layout, "OUTLINE", 0x000000, 1, 2)
    for name, colour in ROUTING.items():
        if layout.find_layer(name) is not None:
            add_layer(view, layout, name, colour, 0)
    add_layer(view, layout, blocks, BLOCK_FILL, 0, 2, BLOCK_FRAME)
    # with spares in use, the islands are drawn as frames around them
    add_layer(view, layout, marks, ISLAND_COLOUR, 1 if used else 0, 3)
    add_layer(view, layout, used_marks, USED_COLOUR, 0, 1)

    view.max_hier()
    die = db.DBox(*(value / design.units for value in design.die))
    area = db.DBox(*args.area) & die if args.area else die
    width = round(args.height * area.width() / area.height())
    view.save_image_with_options(args.output, width, args.height, 0, 2, 0, area, False)
    print(f"spare picture: {len(islands)} islands of {design.name} marked, {len(used)} spares in use filled, "
          f"in {args.output}, {width} x {args.height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
