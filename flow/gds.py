# usage: gds.py DEF GDS TOP, with the cell layouts in FLOW_GDS
import os
import re
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
platform = os.environ["FLOW_PLATFORM_DIR"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so they are replaced by the flow's own
# list. Without the technology LEF the vias of the DEF come out empty.
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["FLOW_LEFS"].split()]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds.py: {def_file} has no cell {top_name}")

# cells take their drawn layout; vias stay as the DEF reader made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["FLOW_GDS"].split():
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

allowed = re.compile(os.environ.get("FLOW_GDS_EMPTY", "") or "(?!)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"note: cell {cell.name} has no layout and stays empty")
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# no time stamps in the library and structure headers (they read as zero), so that the same
# layout always gives the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(gds_file, save)
print(f"wrote {gds_file}: {merged.cells()} cells")
