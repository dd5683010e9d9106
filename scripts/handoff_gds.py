import argparse
import sys

import klayout.db as db


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for parent in layout.each_cell_top_down():
        if not counts.get(parent):
            continue
        for instance in layout.cell(parent).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[parent] * instance.cell_inst.size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    title = "handoff gds"
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"{title}: FAIL, cannot read {args.gds}: {error}")
        return 1

    misses = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"{title}: FAIL, top cells {tops}, not {args.top} alone")
        return 1
    top = layout.top_cell()
    counts = placements(layout, top)
    box = top.dbbox()
    print(f"{title}: top {args.top}, {box.width():.3f} by {box.height():.3f} um, {layout.cells()} cells")

    for name, empty in ((args.tile, False), (args.sram, True)):
        cell = layout.cell(name)
        if cell is None:
            misses.append(f"no cell {name}")
            continue
        placed = counts.get(cell.cell_index(), 0)
        direct = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"  {name}: placed {placed} times, {direct} in {args.top} itself, "
              f"{shapes} shapes and {len(list(cell.each_child_cell()))} child cells of its own")
        if placed != args.count or direct != args.count:
            misses.append(f"{name} placed {placed} times, not {args.count}")
        if empty and not cell.is_empty():
            misses.append(f"{name} holds layout, which the kit's SRAM has none of")
        if not empty and cell.is_empty():
            misses.append(f"{name} is empty")

    others = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != args.sram]
    if others:
        misses.append(f"empty cells besides the SRAM: {' '.join(others[:10])}")

    for miss in misses:
        print(f"  miss: {miss}")
    if misses:
        print(f"{title}: FAIL, {len(misses)} misses")
        return 1
    print(f"{title}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
