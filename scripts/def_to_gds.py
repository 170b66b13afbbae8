import os
import sys

import pya

lef_dir = os.path.join(platform, "lef")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder; give every LEF by its full path instead.
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram_256x128.lef")]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAMs have no layout in the kit and stay empty, as black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
result.write(out_file)
print(f"wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
