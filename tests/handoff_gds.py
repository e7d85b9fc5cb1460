# gds, block and cell are given by klayout -rd
import sys

import pya


def shapes_by_layer(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def children(layout, cell):
    return sorted(layout.cell(index).name for index in cell.each_child_cell())


def main():
    merged = pya.Layout()
    merged.read(gds)
    own = pya.Layout()
    own.read(block)
    faults = []

    placed = merged.cell(cell)
    reference = own.cell(cell)
    if reference is None:
        faults.append(f'{block} has no cell {cell}')
    elif placed is None:
        faults.append(f'{gds} has no cell {cell}')
    else:
        parents = sorted({merged.cell(instance.parent_cell_index()).name for instance in placed.each_parent_inst()})
        copies = sum(instance.inst().size() for instance in placed.each_parent_inst())
        print(f'{cell}: {copies} placements in {", ".join(parents)}')
        if not copies:
            faults.append(f'{cell} is not placed')
        if placed.dbbox() != reference.dbbox():
            faults.append(f'{cell} spans {placed.dbbox()} in {gds}, {reference.dbbox()} in {block}')
        placed_shapes = shapes_by_layer(merged, placed)
        reference_shapes = shapes_by_layer(own, reference)
        print(f'{cell}: {sum(placed_shapes.values())} shapes on {len(placed_shapes)} layers, '
              f'{len(children(merged, placed))} cell masters')
        if placed_shapes != reference_shapes:
            faults.append(f'{cell} holds {sum(placed_shapes.values())} shapes, its own layout '
                          f'{sum(reference_shapes.values())}')
        if children(merged, placed) != children(own, reference):
            faults.append(f'{cell} places other cell masters than its own layout')

    if faults:
        for fault in faults:
            print(f'FAIL {fault}')
        sys.exit(1)
    print(f'PASS {gds} holds the layout of {cell}')


main()
