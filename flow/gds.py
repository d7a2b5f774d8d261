# Stream of hmc to GDS

import re
import sys

import pya

# Read the DEF with the kit's layer map. The technology's own LEF path
# counts from the DEF's folder, so give every LEF by its full path, and
# leave the placement blockages out, since they are no mask layer. The
# names def_file, tech, lefs and the rest come from KLayout's -rd options.
print(f"gds: reading {def_file}")
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Empty the cells that the LEF abstracts filled, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's cell layouts
for path in cell_gds.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Keep only what the top cell uses
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# Stop on any cell left empty, apart from the macros without a layout
empty = [
    cell.name
    for cell in stream.each_cell()
    if cell.is_empty() and cell.name != design and not re.fullmatch(allow_empty, cell.name)
]
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)
blackboxes = sorted({cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name != design})
print(f"gds: {stream.cells()} cells, black boxes: {' '.join(blackboxes)}")

stream.write(out_file)
print(f"gds: wrote {out_file}")
