# klayout -b -r drc_strips.py -rd gds=MERGED.gds -rd out=FOLDER -rd strips=N -rd margin=UM
#
# The die is cut into N strips side by side along x, each widened by the margin
# on both sides, so that the deck can run on the strips at once. Markers of a
# strip count only inside its own span, since the cut edges in the margins
# break rules that the uncut layout keeps.

import os

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"drc strips: {len(tops)} top cells in {gds}")
top = tops[0]
die = top.dbbox()
count = int(strips)
border = float(margin)
os.makedirs(out, exist_ok=True)

width = die.width() / count
with open(os.path.join(out, "strips.txt"), "w") as listing:
    for index in range(count):
        left = die.left + index * width
        right = die.right if index == count - 1 else left + width
        span = pya.DBox(left, die.bottom, right, die.top)
        zone = pya.DBox(left - border, die.bottom - border, right + border, die.top + border)
        piece = layout.clip(top.cell_index(), zone.to_itype(layout.dbu))
        options = pya.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(piece)
        path = os.path.join(out, f"strip{index}.gds")
        layout.write(path, options)
        listing.write(f"strip{index} {span.left:.3f} {span.bottom:.3f} {span.right:.3f} {span.top:.3f}\n")
        print(f"drc strips: strip{index} spans x {span.left:.3f} to {span.right:.3f} um, cut at {zone.left:.3f} to {zone.right:.3f}")
