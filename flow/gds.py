#!/usr/bin/env python3
"""Streams build/LEVEL/final.def to build/LEVEL/final.gds with the kit's cell layouts merged in.

The layers follow the platform's KLayout technology. Cells stay instances of their own layouts. The SRAMs
have no layout in the kit and keep the pins of their LEF.
"""
import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]

technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
# absolute paths, since the technology's own LEF paths count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
                                   + os.environ["MACRO_LEFS"].split()]

layout = db.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.top_cell()
if top.name != level:
    sys.exit(f"gds: the DEF's top cell is {top.name}, not {level}")

used = {layout.cell(index).name for index in top.called_cells()}
macros = {name for name in used if re.match(r"fake(ram|regfile)_", name)}

# the kit's layouts take the place of the LEF's abstracts
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["CELL_GDS"].split():
    layout.read(path, cell_options)

missing = sorted(name for name in used - macros
                 if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The block's pins are written on the pin purpose alone; the same shapes go on the drawn metal too, so that
# the top's wires that end on them land on metal.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            copied += 1

layout.write(os.path.join(build_dir, "final.gds"))
print(f"gds: {level} with {len(used)} cell kinds, {len(macros)} SRAMs without layout, {copied} pin shapes drawn")
