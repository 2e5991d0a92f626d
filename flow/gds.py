# GDS merge

import re
import sys

import pya

lef_files = lef_files.split()
gds_files = gds_files.split()

# Read the routed DEF with the platform's layer map, and the LEF files given here
# The technology file names its LEF files relative to the DEF's folder, which would lose the vias, so they are replaced.
# Placement blockages and regions have no layer of the kit, so they are left out.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Empty the cells that the LEF abstracts made, so that each takes its layout from the GDS files
abstracts = set()
for path in lef_files:
    with open(path) as lef:
        abstracts.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in abstracts and cell.cell_index() != top.cell_index():
        cell.clear()

# Merge the cell layouts; cells of the same name take the shapes of the GDS
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Every placed cell needs a layout, apart from those allowed to stay empty
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: ERROR {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# Write the top cell and what it places, with the cells kept as instances
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file} with {len(top.called_cells())} cells under {top.name}")
