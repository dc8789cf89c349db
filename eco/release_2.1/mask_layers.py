#!/usr/bin/env python3
"""List the GDS layers whose shapes differ between two layouts of one block.

Each layer of the top cell is flattened and the two layouts are compared by XOR. A layer is named by its
number and datatype and, where the kit's layer map has it, by its name. The script ends with 1 if a layer that
is not a wiring layer (Metal, Via, TopMetal, TopVia, their fill, pins and text) differs, and with 2 if it can't
read either file.
"""
import argparse
import sys

import re

import klayout.db as db

WIRING = re.compile(r"^(NAME\.)?(Metal\d|TopMetal\d|Via\d|TopVia\d)\b")


def layer_names(path):
    names = {}
    if not path:
        return names
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#"):
            try:
                names[(int(fields[2]), int(fields[3]))] = fields[0] + ("" if fields[1] == "NET" else "." + fields[1])
            except ValueError:
                continue
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"mask_layers: can't read {path}: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"mask_layers: {path} has {len(tops)} top cells")
        sys.exit(2)
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--map", help="the kit's layer map, for names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.map)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    # The XOR runs on the hierarchy, where the cells of both layouts are alike, and only its result is flattened.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for number, datatype in sorted(layers):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(number, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        difference.flatten()
        difference.merge()
        area = difference.area() / 1e6
        name = names.get((number, datatype), f"{number}/{datatype}")
        rows.append((name, number, datatype, difference.count(), area))

    changed = [row for row in rows if row[3]]
    with open(args.out, "w") as out:
        out.write("layer\tgds\tdiffering_polygons\tdiffering_area_um2\n")
        for name, number, datatype, count_difference, area in rows:
            out.write(f"{name}\t{number}/{datatype}\t{count_difference}\t{area:.3f}\n")
    print(f"masks: {len(changed)} of {len(rows)} layers differ: " + ", ".join(row[0] for row in changed))
    base = [row[0] for row in changed if not WIRING.match(row[0])]
    if base:
        print("masks: base layers differ: " + ", ".join(base))
        sys.exit(1)
    print("masks: no base layer differs")


if __name__ == "__main__":
    main()
