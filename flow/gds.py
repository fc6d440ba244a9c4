import re
import sys

import pya

# variables from the command line (-rd NAME=VALUE); def is a Python keyword
def_file = globals()["def"]
lef_files = lefs.split()
cell_files = cells.split()
allowed_empty = re.compile(allow_empty)

# the technology's LEF/DEF layer map, with the LEFs given here; the paths in
# the technology file count from the DEF's folder and would lose the vias
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# cell layouts fill the placeholders of the same name
for path in cell_files:
    layout.read(path)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# the design and what it calls, without the unused library cells
top = layout.cell(design)
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.name != design:
        cell.prune_cell()

# no time stamps, so the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}: {design}, {len(list(top.called_cells()))} cells")
