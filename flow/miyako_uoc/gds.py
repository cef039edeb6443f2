# ==========================================================================
# gds.py : miyako_uoc GDS with the partitions merged in
# ==========================================================================

import os
import sys
import tempfile

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
way_lef = os.path.abspath(os.environ["UOC_WAY_LEF"])
way_gds = os.environ["UOC_WAY_GDS"]
def_file, gds_file = sys.argv[1:3]

lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
    way_lef,
]
cell_gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# --------------------------------------------------------------------------
# DEF with the platform's layer map
# --------------------------------------------------------------------------

# The LEF files are given by absolute path, because the paths in the
# technology file count from the DEF's folder and a missed LEF drops the
# vias with a warning only.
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
used = set(layout.cell(index).name for index in top.each_child_cell())
if "uoc_way" not in used:
    sys.exit("gds: the DEF places no uoc_way")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Standard cells take their drawn layout from the kit, and the partition's
# abstract gives way to its own GDS below.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)
kit_cells = set(cell.name for cell in layout.each_cell()) - used - {top.name}
kit_cells |= set(name for name in used if name != "uoc_way" and not name.startswith("VIA"))

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

# Cells of the same name are merged as the partition is read. Its standard
# cells are emptied first, since the kit's are already in, and its other
# cells (vias, SRAM abstracts) are renamed where the top has one of that
# name, because a via of the top can differ from the partition's.
partition = db.Layout()
partition.read(way_gds)
if partition.top_cell().name != "uoc_way":
    sys.exit(f"gds: {way_gds} has top cell {partition.top_cell().name}, not uoc_way")
top_names = set(cell.name for cell in layout.each_cell())
renamed = 0
for cell in partition.each_cell():
    if cell.name == "uoc_way":
        continue
    if cell.name in kit_cells:
        cell.clear()
    elif cell.name in top_names:
        cell.name = f"uoc_way_{cell.name}"
        renamed += 1

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "uoc_way.gds")
    partition.write(path)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(path, merge)

way = layout.cell("uoc_way")
if way.is_empty() or way.bbox().width() == 0:
    sys.exit("gds: uoc_way is empty after the merge")
if way.bbox() != partition.top_cell().bbox():
    sys.exit(f"gds: uoc_way grew from {partition.top_cell().bbox()} to {way.bbox()} in the merge")

# Every placed cell needs a layout of its own
missing = [name for name in used if layout.cell(name).is_empty()]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {sorted(missing)[0]}")

# Cells that the kit's files bring but neither level uses
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(index)

# No timestamps, so that the same layout writes the same file, and a
# sign-off run that judged it stays valid for its hash
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
ways = sum(1 for instance in top.each_inst() if instance.cell.name == "uoc_way")
print(f"gds: {gds_file}, top cell {top.name}, {len(used)} cell masters, {ways} uoc_way, {renamed} partition cells renamed")
