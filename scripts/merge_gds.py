"""Stream the final DEF to GDS with the layouts of the cells and macros.

Run by KLayout in batch mode with -rd def=, out=, tech= and the
space-separated lists lefs= and gds=.
"""

import os

import pya

def_path = globals()["def"]
out_path = globals()["out"]
tech_path = globals()["tech"]
lef_paths = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_paths = globals()["gds"].split()

# The technology file names its LEFs relative to the DEF's folder, and a
# DEF read from elsewhere then loses its vias with only a warning, so the
# LEFs are named here, by absolute paths for the same reason.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# The reader draws each cell from its LEF. Those abstracts are cleared and
# the cells filled from the kit's layouts. Vias stay as the DEF made them.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)
for gds_path in gds_paths:
    layout.read(gds_path)

empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    raise RuntimeError(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# Pins come on datatype 16 alone. The sign-off decks and the chip's router
# look for them on datatype 20, so they are copied there.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(layout.layer(info.layer, 20)).insert(shapes)

# only the design's own tree, without cells that the kit's files add
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(out_path)
print(f"{out_path}: top cell {top.name}, {merged.cells()} cells, {copied} pin shapes copied to datatype 20")
