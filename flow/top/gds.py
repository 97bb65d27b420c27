#!/usr/bin/env python3
"""Streams the top's DEF to GDS, with the partitions' and the kit's layouts in place of their abstracts.

Usage: gds.py DEF GDS LAYOUT...
"""
import os
import sys

import klayout.db as db

def_file, gds_file, layouts = sys.argv[1], sys.argv[2], sys.argv[3:]
platform = os.environ["PLATFORM_DIR"]
views = os.environ["TOP_VIEWS"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
# absolute paths, since the technology counts its own from the DEF's folder
lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(views, f"{name}.lef") for name in ("wgs_bank", "wgs_dispatch")]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != "wgs_top":
    sys.exit(f"gds: the DEF's top cell is {top.name}")
placed = {layout.cell(index).name for index in top.called_cells()}

for path in layouts:
    if not os.path.exists(path):
        sys.exit(f"gds: no layout {path}")
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)

# The SRAMs inside the partitions have no layout in the kit, only their pins.
used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("fake"))
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {empty[:5]}")
for name in ("wgs_bank", "wgs_dispatch"):
    if name not in placed:
        sys.exit(f"gds: no {name} in the DEF")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The top's ports are streamed on the pin purpose only. The same shapes go on
# the drawn metal, so that the wires that end on them meet metal.
drawn = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            drawn += 1

layout.write(gds_file)
print(f"gds: wgs_top with {len(used)} cell kinds from {len(layouts)} layouts, {drawn} port shapes drawn")
