# GDS of the routed DEF with the cells' own layouts, run as klayout -zz -r with -rd settings
# (def_file, out_file, tech_file, lef_files, gds_files and allow_empty, lists split by spaces)

import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths go in whole, since the technology's own count from the DEF's folder and would
# otherwise drop the vias with no more than a warning.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Cells get no geometry from LEF, so each one is filled from its GDS alone.
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for gds in gds_files.split():
    layout.read(gds)

allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_cells() == 0:
        empty.append(child.name)
unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]

# only the design and the cells that it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print(f"{top.name}: {len(list(top.each_child_cell()))} cell masters, empty: {' '.join(sorted(empty)) or 'none'}")
if unexpected:
    print(f"cells without a layout: {' '.join(sorted(unexpected))}")
    sys.exit(1)
