# ============================================================================
# gds.py : KLayout stream-out of a DEF with the kit's cell layouts
# ============================================================================
# Run as klayout -zz -r gds.py -rd def_file=... -rd tech_file=...
#   -rd lefs=A,B -rd layouts=A,B -rd blocks=A,B -rd top=... -rd allow_empty=REGEX -rd out=...

import re
import sys

import pya

# The technology's layer map is kept, and its LEF paths, which count from
# the DEF's folder, are replaced by full ones
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells keep their names and lose the LEF shapes, so that the kit's
# layouts fill them; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split(","):
    layout.read(path)

# Hardened blocks' own streams replace their empty cells.  Cells that they
# share with the kit's layouts, or vias of the same name, are the same.
if blocks:
    overwrite = pya.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in blocks.split(","):
        layout.read(path, overwrite)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
result.write(out)
