import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# lef paths in the platform's .lyt count from the DEF's folder, so the full paths are given here
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)

# cell views come from the libraries' GDS, so only the top and its vias are kept from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# a partition's GDS repeats the library cells, which replace rather than add to the ones read before
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, library_options)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# a partition's vias are renamed so that they never merge with the top's own of the same name
for cell in stream.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"

errors = 0
black_boxes = re.compile(allow_empty)
for cell in stream.each_cell():
    if cell.is_empty() and cell.cell_index() != stream_top.cell_index():
        if black_boxes.fullmatch(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

stream.write(out)
print(f"{design}: {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
