"""Every pin shape of the streamed slice lies on drawn metal of its layer, so
that the top's wires and the DRC deck, which reads drawn shapes alone, meet
the pins.

usage: klayout -b -r check_gds_pins.py -rd gds=FILE
"""

import sys

import klayout.db as db

PIN, DRAWN = 251, 0

layout = db.Layout()
layout.read(gds)  # noqa: F821 (set by klayout -rd)
top = layout.top_cell()
failures = 0
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    shapes = db.Region(top.begin_shapes_rec(index))
    pins += shapes.count()
    drawn = layout.find_layer(info.layer, DRAWN)
    metal = db.Region(top.begin_shapes_rec(drawn)) if drawn is not None else db.Region()
    for piece in (shapes - metal).each():
        print(f"pin shape on {info.layer}/{PIN} without drawn metal at {piece.bbox().to_dtype(layout.dbu)}")
        failures += 1

if pins == 0:
    print("no pin shapes in the GDS")
    failures += 1
print(f"gds pins: {pins} shapes, {failures} failures")
sys.exit(1 if failures else 0)
