# klayout -b -r drc_tiles.py -rd gds=MERGED.gds -rd out=FOLDER -rd tile=UM -rd margin=UM [-rd names=LIST]
#
# The die is cut into square tiles, each widened by the margin on every side,
# so that the deck can run on many tiles at once. Markers of a tile count only
# inside its own span, since the cut edges in the margins break rules that the
# uncut layout keeps. With names, only the tiles named in that file (one a
# line) are cut, so that some can be cut again with a wider margin.

import math
import os

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"drc tiles: {len(tops)} top cells in {gds}")
top = tops[0]
die = top.dbbox()
size = float(tile)
border = float(margin)
columns = math.ceil(die.width() / size - 1e-9)
rows = math.ceil(die.height() / size - 1e-9)
os.makedirs(out, exist_ok=True)
wanted = None
if "names" in globals() and names:
    with open(names) as handle:
        wanted = {line.split()[0] for line in handle if line.strip()}
    if not wanted:
        raise RuntimeError(f"drc tiles: {names} names no tile")
found = set()

with open(os.path.join(out, "tiles.txt"), "w") as listing:
    for row in range(rows):
        for column in range(columns):
            name = f"tile_{column}_{row}"
            if wanted is not None and name not in wanted:
                continue
            found.add(name)
            left = die.left + column * size
            bottom = die.bottom + row * size
            span = pya.DBox(left, bottom, min(left + size, die.right), min(bottom + size, die.top))
            piece = layout.clip(top.cell_index(), span.enlarged(border, border).to_itype(layout.dbu))
            options = pya.SaveLayoutOptions()
            options.format = "GDS2"
            options.select_cell(piece)
            layout.write(os.path.join(out, f"{name}.gds"), options)
            listing.write(f"{name} {span.left:.3f} {span.bottom:.3f} {span.right:.3f} {span.top:.3f}\n")
if wanted is not None and wanted - found:
    raise RuntimeError(f"drc tiles: no tile {' '.join(sorted(wanted - found))} on this die")
print(f"drc tiles: {len(found)} of {columns} x {rows} tiles of {size} um with a {border} um margin over {die.width():.3f} x {die.height():.3f} um")
