"""Stream a block's final DEF to GDS with the kit's cell layouts merged in.

usage: gds.py DEF GDS [MACRO_GDS ...]

Each MACRO_GDS is the stream of a hardened block that this one places; its
LEF comes from MACRO_LEFS. Cells named in GDS_EMPTY_CELLS have no layout in
the kit and stay empty under their LEF name.
"""
import os
import re
import sys
import tempfile

import klayout.db as db

design = os.environ["TOP"]
platform = os.environ["PLATFORM_DIR"]
if len(sys.argv) < 3:
    sys.exit(__doc__)
def_file, gds_file, macro_gds = sys.argv[1], sys.argv[2], sys.argv[3:]
vt_tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
kit_cell = re.compile(r"_ASAP7_75t_(L|R|SL)$")
empty_allowed = set(os.environ.get("GDS_EMPTY_CELLS", "").split())

# layer map, pin and label datatypes of the platform, with every LEF named in full,
# because the reader takes a relative path from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# The LEF read leaves each cell an abstract. Empty them, so that the kit's layout
# takes their place, but keep the vias that the DEF reader makes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in os.environ["VT"].split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt_tags[vt]}_220121a.gds"))

# hardened blocks from their own streams
# Their kit cells are emptied before the merge, so that they bind to the cells read
# above and no shape is doubled. Their other cells (vias) are renamed where this
# layout has a cell of the same name.
for path in macro_gds:
    block = db.Layout()
    block.read(path)
    names = [cell.name for cell in block.each_cell() if cell.parent_cells() == 0]
    if len(names) != 1 or layout.cell(names[0]) is None:
        sys.exit(f"gds: {path} holds top cells {names}, not one cell that {design} places")
    for cell in block.each_cell():
        if kit_cell.search(cell.name):
            cell.clear()
        elif cell.name != names[0] and layout.cell(cell.name) is not None:
            cell.name = f"{names[0]}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        stripped = os.path.join(folder, "block.gds")
        block.write(stripped)
        layout.read(stripped)
    print(f"gds: {names[0]} merged from {path}")

# only the design's tree goes out
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name in empty_allowed:
        print(f"gds: cell {cell.name} has no layout in the kit and stays empty")
    elif cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(gds_file + ".tmp", save)
os.replace(gds_file + ".tmp", gds_file)
print(f"gds: {design} with {merged.cells()} cells to {gds_file}")
