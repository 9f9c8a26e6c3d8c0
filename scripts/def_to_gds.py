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

# Read the layouts of hardened blocks, each the single top cell of its GDS
blocks = {}
for path in os.environ.get("BLOCK_GDS", "").split():
    block_layout = db.Layout()
    block_layout.read(path)
    block_tops = block_layout.top_cells()
    if len(block_tops) != 1:
        fail(f"{path} gives {len(block_tops)} top cells")
    blocks[block_tops[0].name] = (block_layout, block_tops[0], path)

# Count the placements of each block before the merge
placements = {name: 0 for name in blocks}
for instance in top.each_inst():
    if instance.cell.name in placements:
        placements[instance.cell.name] += instance.size()

# Put the kit's layout into every cell that the DEF places
cells = db.Layout()
cells.read(cell_gds)
missing = []
merged = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or cell.name in blocks:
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

# Replace each block's abstract by its own layout
# The block's cells are joined to the top's cells of the same name, which come from the same kit
# and technology, so that the merged GDS holds each cell once. A cell that the top lacks is copied.
def target_cell(block_layout, index):
    name = block_layout.cell(index).name
    existing = layout.cell(name)
    if existing is not None:
        return existing.cell_index()
    source = cells.cell(name)
    if source is None:
        source = block_layout.cell(index)
    created = layout.create_cell(name)
    created.copy_tree(source)
    return created.cell_index()


for name, (block_layout, block_top, path) in blocks.items():
    if not placements[name]:
        fail(f"{def_file} places no {name}, whose layout {path} gives")
    cell = layout.cell(name)
    cell.clear()
    for layer in block_layout.layer_indexes():
        if not block_top.shapes(layer).is_empty():
            cell.shapes(layout.layer(block_layout.get_info(layer))).insert(block_top.shapes(layer))
    mapped = {}
    for instance in block_top.each_inst():
        index = instance.cell_index
        if index not in mapped:
            mapped[index] = target_cell(block_layout, index)
        array = instance.cell_inst
        array.cell_index = mapped[index]
        cell.insert(array)
    step(f"merged {path} into {placements[name]} placements of {name}: {block_top.child_instances()} "
         f"instances of {len(mapped)} cells")

# Write the GDS without dates, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
step(f"wrote {gds_file}")

# Check the written file: one top cell, every cell name once, each block once and placed as in the DEF
written = db.Layout()
written.read(gds_file)
if len(written.top_cells()) != 1 or written.top_cells()[0].name != top.name:
    fail(f"{gds_file} has the top cells {[cell.name for cell in written.top_cells()]}, not {top.name} alone")
names = [written.cell(index).name for index in range(written.cells())]
renamed = [name for name in names if "$" in name]
if renamed or len(names) != len(set(names)):
    fail(f"{gds_file} holds cells twice, such as {sorted(renamed)[:5]}")
for name, count in placements.items():
    found = sum(instance.size() for instance in written.top_cells()[0].each_inst() if instance.cell.name == name)
    if found != count:
        fail(f"{gds_file} places {name} {found} times, the DEF {count} times")
    if written.cell(name).child_instances() != blocks[name][1].child_instances():
        fail(f"{name} in {gds_file} holds {written.cell(name).child_instances()} instances, its own GDS "
             f"{blocks[name][1].child_instances()}")
    step(f"check: {gds_file} holds {name} once, placed {found} times")
