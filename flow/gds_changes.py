#!/usr/bin/env python3
# layers whose shapes differ between two layouts of the same top cell, flattened
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", default="lcp")
arguments = parser.parse_args()

layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

changed = 0
print("layer datatype shapes_before shapes_after area_changed_um2")
for layer, datatype in sorted(layers):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        top = layout.cell(arguments.top)
        if index is None or top is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    if not difference.is_empty():
        changed += 1
    print(f"{layer} {datatype} {regions[0].count()} {regions[1].count()} {area:.4f}")
print(f"layers changed: {changed} of {len(layers)}")
