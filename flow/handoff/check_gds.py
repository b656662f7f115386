# klayout -b -r check_gds.py -rd gds=MERGED -rd block_gds=BLOCK -rd top=TOP -rd block=BLOCK_CELL -rd copies=N
import sys

import klayout.db as db


def fail(message):
    # klayout ends with 0 on sys.exit with a message, so the code is given
    print(message)
    sys.exit(1)


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


merged = db.Layout()
merged.read(gds)
tops = [cell.name for cell in merged.top_cells()]
if tops != [top]:
    fail(f"gds: top cells {tops}, expected {top} alone")
if merged.cell(block) is None:
    fail(f"gds: {gds} holds no cell {block}")
placed = sum(1 for instance in merged.cell(top).each_inst() if instance.cell.name == block)
if placed != int(copies):
    fail(f"gds: {top} places {block} {placed} times, expected {copies}")

own = db.Layout()
own.read(block_gds)
if own.cell(block) is None:
    fail(f"gds: {block_gds} holds no cell {block}")

# The block and every cell below it must draw the same as in the block's own
# GDS. Shapes are compared as merged regions, because the merge can repeat a
# cell's shapes where both levels bring that cell.
differences = []
repeated = []
for index in [own.cell(block).cell_index()] + list(own.cell(block).called_cells()):
    expected_cell = own.cell(index)
    found_cell = merged.cell(expected_cell.name)
    if found_cell is None:
        differences.append(f"{expected_cell.name} missing")
        continue
    expected_instances = sorted((instance.cell.name, str(instance.trans)) for instance in expected_cell.each_inst())
    found_instances = sorted((instance.cell.name, str(instance.trans)) for instance in found_cell.each_inst())
    if found_instances != expected_instances:
        differences.append(f"{expected_cell.name} places other cells")
    expected = own_shapes(own, expected_cell)
    found = own_shapes(merged, found_cell)
    for layer in sorted(set(expected) | set(found)):
        if layer not in expected or layer not in found or not (expected[layer] ^ found[layer]).is_empty():
            differences.append(f"{expected_cell.name} on {layer[0]}/{layer[1]}")
    shape_count = sum(expected_cell.shapes(i).size() for i in own.layer_indexes())
    if sum(found_cell.shapes(i).size() for i in merged.layer_indexes()) > shape_count:
        repeated.append(expected_cell.name)
if differences:
    fail(f"gds: {len(differences)} cells of {block} differ from {block_gds}: {', '.join(differences[:10])}")

print(f"gds: {top} places {block} {placed} times, and {block} with its "
      f"{len(own.cell(block).called_cells())} cells draws as in {block_gds}")
if repeated:
    print(f"gds: note: {len(repeated)} of these cells hold their shapes more than once, such as {', '.join(repeated[:3])}")
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    print(f"gds: note: empty cells {', '.join(empty)}")
