# klayout -zz -r flow/gds_merge.py -rd design_def=DEF -rd output=GDS -rd technology_file=LYT
#   -rd lef_files="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds ..." -rd top_name=NAME
#   [-rd allow_empty=REGEX]
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# cell layouts
# The LEF files are given with full paths, because the technology file's own
# paths count from the DEF's folder and a miss only warns, losing the vias.
libraries = []
for path in gds_files.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layouts = libraries

layout = db.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"no cell {top_name} in {design_def}")

# every placed cell must have a layout
# The kit's register-file macros come as abstracts only, so their cells may be
# named as allowed to stay empty.
allowed = re.compile(globals().get("allow_empty") or "$^")
empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top_cell.cell_index() and cell.is_empty() and not allowed.fullmatch(cell.name)
)
if empty:
    sys.exit(f"{len(empty)} cells without a layout: {' '.join(empty[:10])}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top_cell.cell_index() and cell.is_top():
        cell.delete()

# no time stamps, so that the same database always streams the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"wrote {output}: {layout.cells()} cells")
