#!/usr/bin/env python3
# GDS read-back

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS back against the LEF's pins.")
    parser.add_argument("gds")
    parser.add_argument("block")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", required=True, help="the hand-off LEF, for the outline")
    parser.add_argument("--pins", required=True, help="the pin table")
    parser.add_argument("--layers", required=True, help="metal layers that must be drawn")
    args = parser.parse_args()
    misses = []

    # Read the kit's layer numbers
    text = open(args.layer_map).read()
    numbers = {name: (int(layer), int(kind)) for name, layer, kind in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not numbers:
        sys.exit(f"gds: {args.layer_map} maps no layer")

    # Read the GDS and find its top cell
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {layout.cells()} cells, top cells {' '.join(tops[:5])}{' ...' if len(tops) > 5 else ''}")
    if tops != [args.block]:
        sys.exit(f"gds: the top cell is not {args.block} alone")
    top = layout.cell(args.block)

    # Compare the outline with the LEF's size
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(args.lef).read(), re.M)
    if not size:
        sys.exit(f"gds: {args.lef} gives no SIZE")
    box = top.dbbox()
    print(f"gds: {args.block} spans {box}")
    if abs(box.width() - float(size[1])) > 0.001 or abs(box.height() - float(size[2])) > 0.001:
        misses.append(f"the outline {box.width():g} x {box.height():g} um is not the LEF's {size[1]} x {size[2]} um")

    # Check that every named metal is drawn
    indexes = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    for name in args.layers.split():
        index = indexes.get(numbers[name])
        if index is None or top.begin_shapes_rec(index).at_end():
            misses.append(f"nothing is drawn on {name} ({numbers[name][0]}/{numbers[name][1]})")

    # Name the cells that hold no shapes, such as macros without a GDS of their own
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if empty:
        print(f"gds: cells without shapes: {' '.join(empty)}")

    # Find a label for every pin of the table, on its layer
    labels = set()
    for (layer, kind), index in indexes.items():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add((shape.text_string, (layer, kind)))
    pins = set()
    for line in open(args.pins).read().splitlines()[1:]:
        name, layer = line.split(",")[0], line.split(",")[4]
        pins.add(name)
        if (name, numbers.get(f"{layer}.LABEL")) not in labels:
            misses.append(f"pin {name} has no label on {layer}")
    print(f"gds: {len(labels)} labels for {len(pins)} pins")

    for miss in sorted(set(misses))[:20]:
        print(f"gds: {miss}")
    if misses:
        sys.exit(f"gds: {len(set(misses))} misses")
    print("gds: passed")


if __name__ == "__main__":
    main()
