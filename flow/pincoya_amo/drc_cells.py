# klayout -b -r drc_cells.py -rd kit="KIT.gds ..." -rd names=LIST -rd out=FOLDER
#
# Writes each standard cell named in LIST (one a line) alone, as the kit draws
# it, into FOLDER/CELL.gds, so that the deck can show which of its markers the
# cell breaks by itself. Fails on a name that no file of the kit holds.

import os

import pya

with open(names) as handle:
    wanted = sorted({line.split()[0] for line in handle if line.strip()})
if not wanted:
    raise RuntimeError(f"drc cells: {names} names no cell")
os.makedirs(out, exist_ok=True)

found = set()
for path in kit.split():
    layout = pya.Layout()
    layout.read(path)
    for name in wanted:
        cell = layout.cell(name)
        if cell is None or name in found:
            continue
        options = pya.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(cell.cell_index())
        layout.write(os.path.join(out, f"{name}.gds"), options)
        found.add(name)
missing = [name for name in wanted if name not in found]
if missing:
    raise RuntimeError(f"drc cells: no kit file holds {' '.join(missing)}")
print(f"drc cells: {len(found)} cells written alone into {out}")
