# Via cuts of the I/O cells

import re
import sys

import pya

# Given by klayout -rd
gds_file = gds  # noqa: F821
lef_file = lef  # noqa: F821
map_file = layer_map  # noqa: F821
cut_names = layers.split()  # noqa: F821
output_file = output  # noqa: F821


def fail(message):
    print(f"io_cell_cuts: ERROR {message}", flush=True)
    sys.exit(1)


# Take the cells that the LEF describes
with open(lef_file) as handle:
    macros = re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE)
if not macros:
    fail(f"{lef_file} has no MACRO")

# Find each cut layer's GDS number in the kit's map
numbers = {}
with open(map_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[1] == "VIA" and words[0] in cut_names:
            numbers[words[0]] = (int(words[2]), int(words[3]))
missing = [name for name in cut_names if name not in numbers]
if missing:
    fail(f"{map_file} gives no VIA layer for {', '.join(missing)}")

layout = pya.Layout()
layout.read(gds_file)
print(f"io_cell_cuts: read {gds_file}, {layout.cells()} cells", flush=True)

# Write the centre of every cut, flattened, in microns of the cell's own frame.
# A cell line comes first even where the cell has no cut, so that a zero can be told
# from a cell that was never read.
rows = 0
with open(output_file, "w") as handle:
    handle.write(f"layers {' '.join(cut_names)}\n")
    for name in macros:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{gds_file} has no cell {name}")
        handle.write(f"cell {name}\n")
        for cut in cut_names:
            index = layout.find_layer(*numbers[cut])
            if index is None:
                continue
            for shape in pya.Region(cell.begin_shapes_rec(index)).each():
                centre = shape.bbox().center()
                handle.write(f"cut {name} {cut} {centre.x * layout.dbu:.4f} {centre.y * layout.dbu:.4f}\n")
                rows += 1
print(f"io_cell_cuts: wrote {rows} cuts of {len(macros)} cells to {output_file}", flush=True)
