#!/usr/bin/env python3
# ===========================================================================
# gds.py : final DEF merged with the cell layouts into GDS
# ===========================================================================

import os
import sys

import klayout.db as db

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

build = os.path.abspath(os.environ["PDVC_BUILD"])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")

def_file = os.path.join(build, "final", "pdvc.def")
gds_file = os.path.join(build, "final", "pdvc.gds")
lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(build, "kit", "sram.lef"),
]
cell_gds = [
    os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(kit, "sky130_sram_macros", "gds", "sky130_sram_1kbyte_1rw1r_32x256_8.gds"),
]

for path in [def_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# ---------------------------------------------------------------------------
# DEF with the platform's layer map
# ---------------------------------------------------------------------------

# The LEF files are given by absolute path. The technology file names them
# relative to the DEF's folder, and a via that is not found is dropped with
# no more than a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "pdvc":
    sys.exit("gds: the DEF has no top cell pdvc")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

# Every cell that the DEF places is filled from the kit's GDS, replacing the
# abstract that the LEF gave it.
placed = {layout.cell(index).name: index for index in top.called_cells()}
library = db.Layout()
for path in cell_gds:
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

missing = []
for name, index in sorted(placed.items()):
    if name.startswith("VIA_") or name.startswith("via"):
        continue
    source = library_cells.get(name)
    if source is None:
        missing.append(name)
        continue
    target = layout.cell(index)
    target.clear()
    target.copy_tree(source)

if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

# Vias that the LEF defines become cells of their own; an empty one means
# that a LEF was not read.
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).name.startswith("VIA_") and layout.cell(index).bbox().empty()]
if empty:
    sys.exit("gds: empty via cells " + ", ".join(empty[:5]))

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pin shapes stand on datatype 16 only. They are copied to the drawing
# datatype 20 so that the wires that end on them are joined in the GDS.
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
copied = 0
for name, number in metals.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for cell in layout.each_cell():
        shapes = cell.shapes(pin)
        if shapes.is_empty():
            continue
        cell.shapes(drawing).insert(shapes)
        copied += shapes.size()

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

layout.write(gds_file)
print(f"gds: {gds_file}, {len(placed)} cell masters, {copied} pin shapes copied to datatype 20")
