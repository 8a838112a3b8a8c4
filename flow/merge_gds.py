# GDS merge

import os

import pya

platform = platform_dir  # noqa: F821, given by klayout -rd
cell_lefs = ["sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
cell_gds = ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"]

# Read the cells' own layouts
macro_layouts = []
for name in cell_gds:
    layout = pya.Layout()
    layout.read(os.path.join(platform, "gds", name))
    macro_layouts.append(layout)
    print(f"merge: read {name}, {layout.cells()} cells")

# Read the routed design with absolute LEF paths
# The LEF paths of the platform's technology file count from the DEF's
# folder, and a miss there only warns and drops every via.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")] + [
    os.path.join(platform, "lef", name) for name in cell_lefs
]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_resolution_mode = 0
config.macro_layouts = macro_layouts

design = pya.Layout()
design.read(def_file, options)  # noqa: F821
top = design.top_cell()
print(f"merge: read {def_file}, top cell {top.name}")  # noqa: F821

# Stop on a cell that has no layout of its own
empty = [cell.name for cell in design.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()
         and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")]
if empty:
    raise SystemExit(f"merge: cells without layout: {', '.join(sorted(empty)[:20])}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
design.write(gds_file, options)  # noqa: F821
print(f"merge: wrote {gds_file}")  # noqa: F821
