# GDS of the final layout

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["LAYOUT_DEF"]
gds_file = os.environ["LAYOUT_GDS"]
macro_cells = ["fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64"]

# Take the platform's layer map and reader settings, with every LEF named by its full path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in macro_cells]
config.read_lef_with_def = False

# Take the cells' layouts from the kit's GDS, so that every cell stays an instance of its own layout
cell_layouts = []
for vt in ("R", "L", "SL"):
    layout = pya.Layout()
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts

print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Stop on a cell that has no layout, other than the SRAMs, which the kit ships as abstracts
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name not in macro_cells:
        empty.append(cell.name)
if empty:
    print(f"gds: FAIL {len(empty)} cells have no layout, first {sorted(empty)[0]}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with top cell {top.name}, {top.child_instances()} instances")
