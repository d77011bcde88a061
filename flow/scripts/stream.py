import os
import sys

import klayout.db as kdb

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design, def_file, gds_file = sys.argv[1:4]
vts = ["L", "R", "SL"]

# The kit's technology file names its LEF relative to the DEF, so the LEFs are given here by full path.
tech = kdb.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells as the kit draws them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

stream = kdb.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells without layout: {empty[:10]}, orphan cells: {orphans[:10]}")

top = stream.cell(design)
stream.write(gds_file)
layers = sorted((stream.get_info(index).layer, stream.get_info(index).datatype) for index in stream.layer_indexes()
                if not top.shapes(index).is_empty())
print(f"{gds_file}: {len(list(stream.each_cell()))} cells, top layers {layers}")
