# Streams a routed DEF to GDS with the kit's cell layouts.
# Run as: klayout -zz -r gds_merge.py -rd tech=LYT -rd lefs="..." -rd def_file=DEF
#   -rd top=NAME -rd gds_files="..." -rd allow_empty=REGEX -rd out=GDS
import re
import sys

import pya

errors = 0

# The technology's layer map, with every LEF named by its full path: the
# paths in the kit's .lyt count from the DEF's folder, and a GDS streamed
# from elsewhere would lose its vias with a warning only.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_merge: no cell {top} in {def_file}")
    sys.exit(1)

# Cells come from the kit's GDS, not from their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# A cell without a layout is an error, but for the macros that have none in
# the kit (allow_empty), which stay empty as their abstract says.
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays empty")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds_merge: ERROR {cell.name} is not placed under {top}")
        errors += 1

merged.write(out)
print(f"gds_merge: wrote {out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
