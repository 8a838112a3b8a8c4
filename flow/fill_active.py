# Activ and GatPoly fill

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
CELL_SPACE = 1.1
SEAL_SPACE = 5.0

layout = pya.Layout()
layout.read(input)  # noqa: F821, given by klayout -rd
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Find the area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise SystemExit("fill: no seal ring on 39/0")
inside = (seal.hulls() - seal).merged()
inside = inside.sized(-um(SEAL_SPACE))
print(f"fill: {inside.area() * dbu * dbu / 1e6:.2f} mm2 inside the seal ring")

# Keep clear of every cell but the seal ring
# Device layers may not cover a cell, so the fill keeps the largest spacing
# that the fill rules ask (1.1 um) from every cell outline.
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(um(CELL_SPACE))
print(f"fill: {free.area() * dbu * dbu / 1e6:.2f} mm2 free of cells")

# Place Activ squares and GatPoly bars on a 4 x 5 um grid
# The fill rules set no space between Activ and GatPoly fill, so each bar sits
# in the 1.6 um gap below a square without touching it. Columns 4 um apart keep
# the Activ space of 0.42 um and the GatPoly space of 0.8 um, and give about 58%
# Activ and 19% GatPoly where a tile fits: the smaller die leaves global GatPoly
# and Activ density near their minimums of 15% and 35% with sparser fill.
pitch_x = 4.0
pitch_y = 5.0
activ_cell = layout.create_cell("fill_activ")
activ_cell.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(0, um(1.6), um(3.4), um(5.0)))
gatpoly_cell = layout.create_cell("fill_gatpoly")
gatpoly_cell.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(0, um(0.2), um(3.2), um(1.4)))
tile = pya.Box(0, 0, um(pitch_x), um(pitch_y))
origin = pya.Point(0, 0)
left = pya.Region()
top.fill_region(free, activ_cell.cell_index(), tile, origin, left, pya.Vector(um(0.8), um(0.8)), None)
top.fill_region(free, gatpoly_cell.cell_index(), tile, origin, None, pya.Vector(), None)

# Fill what the tiles left with small GatPoly squares
# The remains keep 0.8 um from every tile, and each square sits 0.4 um inside
# its own 2.6 um tile, so GatPoly keeps its space of 0.8 um everywhere.
square_cell = layout.create_cell("fill_gatpoly_square")
square_cell.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(um(0.4), um(0.4), um(2.2), um(2.2)))
small_tile = pya.Box(0, 0, um(2.6), um(2.6))
top.fill_region(left, square_cell.cell_index(), small_tile, None, None, pya.Vector(), None)

activ = pya.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL)))
print(f"fill: {activ.count()} Activ squares, {activ.area() * dbu * dbu / 1e6:.3f} mm2")
gatpoly = pya.Region(top.begin_shapes_rec(layout.layer(*GATPOLY_FILL)))
print(f"fill: {gatpoly.count()} GatPoly bars, {gatpoly.area() * dbu * dbu / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"fill: wrote {output}")  # noqa: F821
