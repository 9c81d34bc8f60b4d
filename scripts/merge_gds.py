# ============================================================================
# merge_gds.py
# Stream the final DEF to GDS with the cell layouts
# ============================================================================

import os
import sys

import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]

# The layer map and reader settings come from the platform's technology file.
# Its LEF paths are relative, so the LEF files are named here in full.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, os.environ.get("SRAM_MACRO", "fakeram_256x64") + ".lef"),
]
options.lefdef_config.macro_resolution_mode = 2

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cell_gds = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
for path in cell_gds:
    layout.read(path)

# Every cell but the SRAM, which the kit ships without layout, must now
# hold shapes.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    print("merge_gds: cells without layout: " + ", ".join(sorted(empty)))
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(gds_file)
print("merge_gds: wrote %s with %d cells" % (gds_file, layout.cells()))
