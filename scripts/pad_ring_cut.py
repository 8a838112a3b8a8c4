# Pad ring cut of a GDS

import sys

import pya

# Given by klayout -rd
gds_file = gds  # noqa: F821
top_name = top  # noqa: F821
corner_name = corner  # noqa: F821
kit_file = kit_gds  # noqa: F821
bondpad_name = bondpad  # noqa: F821
margin_um = float(margin)  # noqa: F821
ring_file = ring  # noqa: F821
reference_file = reference  # noqa: F821


def fail(message):
    print(f"pad_ring_cut: ERROR {message}", flush=True)
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
top_cell = layout.cell(top_name)
if top_cell is None:
    fail(f"{gds_file} has no cell {top_name}")
die = top_cell.bbox()
if die.width() != die.height():
    fail(f"the die of {top_name} is {die.width()} by {die.height()} database units, not square")
print(f"pad_ring_cut: read {gds_file}, die {die.width() * layout.dbu:.3f} um", flush=True)

# Take the ring's depth from the corner cells, which reach from the bond pads to the core
corner_cell = layout.cell(corner_name)
if corner_cell is None:
    fail(f"{gds_file} has no cell {corner_name}")
depths = []
for instance in top_cell.each_inst():
    if instance.cell_index != corner_cell.cell_index():
        continue
    box = instance.bbox()
    depths.append(min(box.right - die.left, die.right - box.left))
    depths.append(min(box.top - die.bottom, die.top - box.bottom))
if len(depths) != 8 or len(set(depths)) != 1:
    fail(f"expected four {corner_name} cells at equal depth, found depths {sorted(set(depths))}")
depth = depths[0] + int(round(margin_um / layout.dbu))
print(f"pad_ring_cut: cut {depth * layout.dbu:.3f} um deep from the die edge", flush=True)

# Find the pad cells: the kit's I/O cells and the bond pads, placed in the top cell
kit = pya.Layout()
kit.read(kit_file)
pad_names = {cell.name for cell in kit.each_cell()} | {bondpad_name}
pad_cells = {}
pads = 0
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name in pad_names:
        pad_cells[name] = instance.cell_index
        pads += 1
if bondpad_name not in pad_cells:
    fail(f"{top_name} places no {bondpad_name}")
print(f"pad_ring_cut: {pads} pad cells of {len(pad_cells)} kinds in {top_name}", flush=True)

# Copy the instances that reach into the ring whole, and the top cell's own shapes cut
# to the ring, so that no pad cell is cut
inner = die.enlarged(-depth, -depth)
ring_shape = pya.Region(die) - pya.Region(inner)
ring_cell = layout.create_cell("pad_ring")
instances = 0
for instance in top_cell.each_inst():
    if not instance.bbox().inside(inner):
        ring_cell.insert(instance.cell_inst)
        instances += 1
shapes = 0
for layer in layout.layer_indexes():
    source = top_cell.shapes(layer)
    if source.is_empty():
        continue
    cut = pya.Region(source) & ring_shape
    ring_cell.shapes(layer).insert(cut)
    shapes += cut.count()
    for shape in source.each(pya.Shapes.STexts):
        if ring_shape.interacting(pya.Region(shape.text.bbox().enlarged(1, 1))).count():
            ring_cell.shapes(layer).insert(shape)
print(f"pad_ring_cut: {instances} instances and {shapes} shapes in the ring", flush=True)

# Place each kind of pad cell alone beside the others, as the reference of its own markers
reference_cell = layout.create_cell("pad_reference")
pitch = 400.0
for number, name in enumerate(sorted(pad_cells)):
    reference_cell.insert(pya.DCellInstArray(pad_cells[name], pya.DTrans(number * pitch, 0.0)))

for cell, path in ((ring_cell, ring_file), (reference_cell, reference_file)):
    options = pya.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)
    print(f"pad_ring_cut: wrote {path}, top cell {cell.name}", flush=True)
