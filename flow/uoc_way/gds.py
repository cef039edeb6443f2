# ==========================================================================
# gds.py : uoc_way GDS from the final DEF
# ==========================================================================

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]

lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
    f"{platform}/lef/fakeram7_64x256.lef",
    f"{platform}/lef/fakeram7_64x28.lef",
]
cell_gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# --------------------------------------------------------------------------
# DEF with the platform's layer map
# --------------------------------------------------------------------------

# The reader settings and layer map come from the platform's technology
# file. The LEF files are given by absolute path, because the paths in that
# file count from the DEF's folder and a missed LEF drops the vias with a
# warning only.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.lef_files = lef_files
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Each standard cell keeps its instance and takes its drawn layout from the
# kit. The SRAMs have no layout in the kit and stay abstract, as pins and
# outline, which sign-off treats as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith(("VIA", "fakeram7_")):
        continue
    cell.clear()
for path in cell_gds_files:
    layout.read(path)

missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and not cell.name.startswith("fakeram7_") and cell.cell_index() != top.cell_index()
]
used = set(layout.cell(index).name for index in top.each_child_cell())
missing = [name for name in missing if name in used]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

# Cells that the kit's files bring but the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(index)

# No timestamps, so that the same layout writes the same file, and a
# sign-off run that judged it stays valid for its hash
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: {gds_file}, top cell {top.name}, {len(used)} cell masters")
