import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# the reader takes relative paths from the DEF's folder, so every path is
# given in full, or the DEF's vias and the slice are lost with only a warning.
# The cells' LEFs give their sizes, without which a flipped cell is placed
# a row off, and their layout comes from the GDS files.
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for flavor in ("L", "R", "SL"):
    lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
for macro in ("fakeram7_256x256", "fakeregfile_64x64", "fakeregfile_128x64"):
    lef_files.append(os.path.join(lef_dir, f"{macro}.lef"))
if top_name == "mayapple":
    lef_files.append(os.path.join(os.environ["SLICE_VIEWS"], "mayapple_slice.lef"))
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# cells that the DEF placed but no GDS drew
allowed_empty = [name for name in empty_cells.split()]
missing = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() and cell.name not in allowed_empty:
        missing.append(cell.name)
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)[:20]))

# cells read from the libraries that the block does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_out)
print(f"{gds_out}: {top.child_cells()} child cells")
