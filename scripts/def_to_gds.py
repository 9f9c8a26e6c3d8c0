# Layout to GDS with the kit's cells

import os
import sys

import klayout.db as db


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


def step(text):
    print(f"[gds] {text}", flush=True)


def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
cell_gds = os.environ["CELL_GDS"]

# Take the reader's layer map from the kit's technology
# The technology's own LEF paths count from the DEF's folder, so the LEFs are named here in full;
# without them the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the layout
layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{def_file} gives {len(tops)} top cells")
top = tops[0]
step(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Put the kit's layout into every cell that the DEF places
cells = db.Layout()
cells.read(cell_gds)
missing = []
merged = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    merged += 1
if missing:
    fail(f"{len(missing)} cells have no layout in {cell_gds}, such as {' '.join(sorted(missing)[:10])}")
step(f"merged the layout of {merged} cells from {cell_gds}")

# Write the GDS without dates, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
step(f"wrote {gds_file}")
