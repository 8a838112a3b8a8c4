# Metal fill in tiles

import fnmatch
import math
import time

import pya

# Fill rules of the kit (um)
# MFil.a1 and MFil.a2 allow widths of 1 to 5 um, MFil.b and MFil.c ask for 0.42 um to
# other fill and to drawn metal, and MFil.d for 1 um to TRANS. The top metals ask for
# widths of 5 to 10 um (TM1Fil.a, TM1Fil.a1), 3 um of space (TM1Fil.b, TM1Fil.c) and
# 4.9 um to TRANS (TM1Fil.d). TopMetal2 has the same rules.
METAL_MIN_WIDTH = 1.0
TRANS_SPACE = {"metal": 1.0, "top": 4.9}
GRID = 0.005

# Squares on a fixed raster fill the open areas of every layer
# A pitch of 7 um gives 51% there, which keeps every layer below its 60% global
# maximum. TopMetal1 and TopMetal2 get 5 x 10 um bars.
SQUARE = {"metal": (5.0, 5.0), "top": (5.0, 10.0)}
PITCH = {"metal": (7.0, 7.0), "top": (8.4, 14.0)}
SQUARE_SPACE = {"metal": 1.0, "top": 3.4}

# Pieces fill the rest, closer to the wires, in tiles below the target density
# Slots of 0.6 um every 5.6 um cut the rest into pieces of at most 5 um, and
# pieces narrower than 1 um are dropped. Each space keeps 0.08 um above its rule.
# The target sits between the 25% window minimum and the 60% global maximum.
PIECE_SPACE = 0.5
SLOT = 0.6
SLOT_PITCH = 5.6
TARGET = 0.45

# Tiles hold whole raster cells and slots, so that nothing crosses a tile edge
TILE = 168.0
BORDER = 12.0

# Layers: name, GDS layer, kind
LAYERS = [
    ("Metal1", 8, "metal"),
    ("Metal2", 10, "metal"),
    ("Metal3", 30, "metal"),
    ("Metal4", 50, "metal"),
    ("Metal5", 67, "metal"),
    ("TopMetal1", 126, "top"),
    ("TopMetal2", 134, "top"),
]
DRAWN, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
BOND_PAD = (41, 0)

# Standard cells and SRAMs count by their outline on each layer they use
# Their own metal is dense and leaves no room for fill, and reading it shape by
# shape took minutes on Metal1 alone.
SOLID_CELLS = ["sg13g2_*", "RM_IHPSG13_*"]
OPEN_CELLS = ["sg13g2_fill_*", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner"]

threads = int(globals().get("threads", 6))
start = time.time()


def log(message):
    print(f"metal fill: {message} ({time.time() - start:.0f} s)", flush=True)


layout = pya.Layout()
layout.read(input)  # noqa: F821, given by klayout -rd
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
log(f"read {input}, top cell {top.name}")  # noqa: F821


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


# Find the area inside the seal ring
seal = flat(*EDGE_SEAL)
if seal.is_empty():
    raise SystemExit("metal fill: no seal ring on 39/0")
inside = (seal.hulls() - seal).merged()
log(f"{inside.area() * dbu * dbu / 1e6:.2f} mm2 inside the seal ring")

# Read the keep-out from the DEF's layer blockages, or take one box for Metal1 to Metal5
keepouts = {name: pya.Region() for name, _, _ in LAYERS}
if "keepout" in globals():
    x0, y0, x1, y1 = (float(value) for value in keepout.split())  # noqa: F821
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        keepouts[name].insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
elif "def_file" in globals():
    units = 1000.0
    in_blockages = False
    with open(def_file) as def_text:  # noqa: F821
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[0] == "END":
                break
            elif in_blockages and words[:2] == ["-", "LAYER"] and words[2] in keepouts and "RECT" in words:
                at = words.index("RECT")
                x0, y0, x1, y1 = (float(words[at + offset]) / units for offset in (2, 3, 6, 7))
                keepouts[words[2]].insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
for name, region in keepouts.items():
    if not region.is_empty():
        log(f"{name} keep-out {region.bbox().to_dtype(dbu)}")

# Sort the cells into outlines and shapes
# Only cells placed in the top cell alone count by their outline. The I/O cells
# hold cells of the same names, whose metal must be read shape by shape.
solid = set()
for cell in layout.each_cell():
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in SOLID_CELLS) and \
            not any(fnmatch.fnmatch(cell.name, pattern) for pattern in OPEN_CELLS) and \
            set(cell.each_parent_cell()) == {top.cell_index()}:
        solid.add(cell.cell_index())
log(f"{len(solid)} cell types taken by their outline")

# Draw the square rasters and the slots over the whole die
columns = math.ceil(die.right / um(TILE))
rows = math.ceil(die.top / um(TILE))
squares = {}
for kind, (width, height) in SQUARE.items():
    pitch_x, pitch_y = PITCH[kind]
    raster = pya.Region()
    left = um((pitch_x - width) / 2)
    bottom = um((pitch_y - height) / 2)
    for column in range(math.ceil(columns * TILE / pitch_x)):
        x = left + column * um(pitch_x)
        for row in range(math.ceil(rows * TILE / pitch_y)):
            y = bottom + row * um(pitch_y)
            raster.insert(pya.Box(x, y, x + um(width), y + um(height)))
    squares[kind] = raster
slots = pya.Region()
for line in range(math.ceil(max(columns, rows) * TILE / SLOT_PITCH) + 1):
    middle = line * um(SLOT_PITCH)
    slots.insert(pya.Box(middle - um(SLOT / 2), 0, middle + um(SLOT / 2), rows * um(TILE)))
    slots.insert(pya.Box(0, middle - um(SLOT / 2), columns * um(TILE), middle + um(SLOT / 2)))
log(f"{sum(raster.count() for raster in squares.values())} raster squares, {slots.count()} slots")

# Cut the die into tiles
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_origin(0, 0)
processor.tile_size(TILE, TILE)
processor.tiles(columns, rows)
processor.tile_border(BORDER, BORDER)
processor.input("inside", inside)
processor.input("slots", slots)
for kind, raster in squares.items():
    processor.input(f"{kind}_squares", raster)


class TileStore(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.tiles[column, row] = value.dup() if isinstance(value, pya.Region) else value


# Set up each layer's fill
# The processor holds no reference to its inputs, so they are kept here.
inputs = []
fill = {}
pieces = {}
covered = {}
trans = flat(*TRANS)
blocked_everywhere = flat(*NO_METAL_FILLER) + flat(*BOND_PAD)
for name, number, kind in LAYERS:
    index = layout.layer(number, DRAWN)
    shapes = pya.RecursiveShapeIterator(layout, top, [
        layout.layer(number, datatype) for datatype in (DRAWN, PIN, FILLER)])
    shapes.unselect_cells(list(solid))

    outlines = pya.Region()
    boxes = {}
    for instance in top.each_inst():
        cell_index = instance.cell_index
        if cell_index not in solid:
            continue
        if cell_index not in boxes:
            boxes[cell_index] = layout.cell(cell_index).bbox_per_layer(index)
        if not boxes[cell_index].empty():
            outlines.insert(boxes[cell_index].transformed(instance.cplx_trans))

    extra = blocked_everywhere + keepouts[name] + flat(number, NOFILL) + flat(number, SLIT)
    extra += trans.sized(um(TRANS_SPACE[kind]))

    metal = pya.RecursiveShapeIterator(layout, top, [
        layout.layer(number, datatype) for datatype in (DRAWN, FILLER)])

    inputs += [shapes, outlines, extra, metal]
    processor.input(f"{name}_shapes", shapes)
    processor.input(f"{name}_outlines", outlines)
    processor.input(f"{name}_extra", extra)
    processor.input(f"{name}_metal", metal)
    fill[name] = pya.Region()
    pieces[name] = TileStore()
    covered[name] = TileStore()
    processor.output(f"{name}_squares", fill[name])
    processor.output(f"{name}_pieces", pieces[name])
    processor.output(f"{name}_covered", covered[name])

    # Place the squares and measure the tile
    script = f"var blocked = ({name}_shapes + {name}_outlines + {name}_extra).merged();"
    script += "var room = _tile & inside;"
    script += f"var placed = {kind}_squares.inside(room - blocked.sized({um(SQUARE_SPACE[kind])}));"
    script += f"_output({name}_squares, placed);"
    script += f"_output({name}_covered, (room & {name}_metal).area + placed.area);"

    # Cut the rest into pieces
    # Cutting off narrow parts can leave a piece too narrow at a corner, or too
    # close to its neighbour. Such pieces are dropped, as are pieces with slanted
    # edges or points off the grid, which come from slanted shapes in the I/O cells.
    if kind == "metal":
        half = um(METAL_MIN_WIDTH / 2)
        space = um(PIECE_SPACE)
        script += f"var rest = room - blocked.sized({space}) - placed.sized({space}) - slots;"
        script += f"var cut = rest.sized({-half}).sized({half}).rectilinear;"
        script += f"var flaws = cut.width_check({2 * half}).edges + cut.space_check({space}).edges"
        script += f" + cut.grid_check({um(GRID)}, {um(GRID)}).polygons(1).edges;"
        script += f"_output({name}_pieces, cut.not_interacting(flaws));"
    processor.queue(script)
    log(f"{name}: {outlines.count()} outlines, {extra.count()} other shapes to keep clear of")

# Fill every tile
processor.execute("metal fill")
log("tiles done")

# Add pieces where the squares left a tile below the target
# Pieces are taken in rows, each while the area taken lags the share that the
# tile needs, so that a tile reaches the target without crowding one side.
tile_area = um(TILE) * um(TILE)
for name, number, kind in LAYERS:
    added = 0
    for (column, row), region in sorted(pieces[name].tiles.items()):
        box = pya.Box(column * um(TILE), row * um(TILE), (column + 1) * um(TILE), (row + 1) * um(TILE))
        usable = (inside & pya.Region(box)).area()
        lacking = TARGET * usable - covered[name].tiles.get((column, row), 0)
        offered = region.area()
        if lacking <= 0 or offered == 0:
            continue
        share = min(1.0, lacking / offered)
        seen = 0
        taken = 0
        for polygon in sorted(region.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
            area = polygon.area()
            seen += area
            if taken + area / 2 <= share * seen:
                fill[name].insert(polygon)
                taken += area
        added += taken
    if pieces[name].tiles:
        log(f"{name}: {added * dbu * dbu / 1e6:.3f} mm2 of pieces")

# Add the fill to the design's top cell
die_area = die.area() * dbu * dbu / 1e6
for name, number, kind in LAYERS:
    # Tiles finish in any order across threads: insert the shapes sorted
    target = top.shapes(layout.layer(number, FILLER))
    for polygon in sorted(fill[name].each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left, str(polygon))):
        target.insert(polygon)
    area = fill[name].area() * dbu * dbu / 1e6
    log(f"{name}: {fill[name].count()} shapes, {area:.3f} mm2, {100 * area / die_area:.1f}% of the die")

options = pya.SaveLayoutOptions()
options.write_context_info = False

# Write no dates, so that a rebuilt GDS equals the signed-off one byte for byte
options.gds2_write_timestamps = False
layout.write(output, options)  # noqa: F821
log(f"wrote {output}")  # noqa: F821
