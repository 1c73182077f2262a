import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="cell layouts, such as the standard cells")
parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
parser.add_argument("--empty", action="append", default=[], help="pattern of cells that have no layout")
parser.add_argument("--pin-datatype", type=int, default=251)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths count from the DEF's folder unless absolute, and a macro without its LEF is placed
# as a dummy of no size, which puts mirrored copies a whole height off
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
# every cell comes from a layout, never from LEF geometry, so the memories stay empty
config.macro_resolution_mode = 2
cell_layouts = []
for path in arguments.gds:
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.top_cell()

# hardened blocks, their cells mapped by name onto the cells already here
for entry in arguments.block:
    name, path = entry.split("=", 1)
    block_layout = db.Layout()
    block_layout.read(path)
    source = block_layout.cell(name)
    target = layout.cell(name)
    if source is None or target is None:
        sys.exit(f"block {name}: no cell of that name in {path} or in the DEF")
    target.clear()
    for layer_index in block_layout.layer_indexes():
        target.shapes(layout.layer(block_layout.get_info(layer_index))).insert(source.shapes(layer_index))
    for instance in source.each_inst():
        child = block_layout.cell(instance.cell_index)
        mapped = layout.cell(child.name)
        if mapped is None:
            mapped = layout.create_cell(child.name)
            mapped.copy_tree(child)
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)
    print(f"merged {name}: {source.child_instances()} instances")

# cells that nothing filled
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty):
            continue
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# The top's wires end on a block's pin shapes, which carry the pin datatype alone, so each
# pin shape of the top cell is drawn on its metal too.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == arguments.pin_datatype:
        drawn = layout.layer(db.LayerInfo(info.layer, 0))
        top.shapes(drawn).insert(top.shapes(layer_index))

# no time stamps, so a rebuild of the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.output, options)
print(f"wrote {arguments.output}: top cell {top.name}, {layout.cells()} cells")
