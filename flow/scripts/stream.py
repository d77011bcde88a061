import argparse
import fnmatch
import os

import klayout.db as kdb

import gds_places

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[], help="macro or block abstract")
parser.add_argument("--gds", action="append", default=[], help="layout of a hardened block")
parser.add_argument("--empty", action="append", default=[], help="macro cells that have no layout")
args = parser.parse_args()

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "R", "SL"]

# The kit's technology file names its LEF relative to the DEF, so the LEFs are given here by full path.
tech = kdb.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts] + args.lef
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)

# cells as the kit draws them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# hardened blocks from their own GDS
# The kit's cells are shared, and every other cell of a block (its vias) is renamed after the block,
# since the top's own vias can carry the same names with other shapes.
kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
for block_gds in args.gds:
    block_layout = kdb.Layout()
    block_layout.read(block_gds)
    for block_top in block_layout.top_cells():
        target = layout.cell(block_top.name)
        if target is None:
            continue
        target.clear()
        for instance in block_top.each_inst():
            child = instance.cell
            name = child.name if child.name in kit_cells else f"{block_top.name}_{child.name}"
            master = layout.cell(name)
            if master is None:
                master = layout.create_cell(name)
                master.copy_tree(child)
            array = instance.cell_inst.dup()
            array.cell_index = master.cell_index()
            target.insert(array)
        for index in block_layout.layer_indexes():
            info = block_layout.get_info(index)
            target.shapes(layout.layer(info)).insert(block_top.shapes(index))

# Macros and blocks are placed again from the DEF: the reader's placements of flipped ones came out
# one cell height too low in some runs (gds_places.py).
macros = sorted(gds_places.lef_sizes(args.lef))
if macros:
    for instance in [instance for instance in top.each_inst() if instance.cell.name in macros]:
        instance.delete()
    for master, trans in gds_places.places(args.def_file, macros, gds_places.lef_sizes(args.lef)):
        top.insert(kdb.DCellInstArray(layout.cell(master).cell_index(), trans))

stream = kdb.Layout()
stream.dbu = layout.dbu
stream.create_cell(args.design).copy_tree(top)
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != args.design and cell.parent_cells() == 0]
if empty or orphans:
    raise SystemExit(f"cells without layout: {empty[:10]}, orphan cells: {orphans[:10]}")

top = stream.cell(args.design)
stream.write(args.gds_file)
layers = sorted((stream.get_info(index).layer, stream.get_info(index).datatype) for index in stream.layer_indexes()
                if not top.shapes(index).is_empty())
print(f"{args.gds_file}: {len(list(stream.each_cell()))} cells, top layers {layers}")

# every block and macro of the given LEF files where the DEF places it
if macros:
    gds_places.check(args.def_file, args.gds_file, args.design, args.lef, macros)
