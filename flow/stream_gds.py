# GDS of a routed level: the DEF's wires with the cells' own layouts merged in
# Run as: klayout -zz -r flow/stream_gds.py -rd layout_def=IN.def -rd out=OUT.gds
#   -rd tech=PLATFORM.lyt -rd lefs="..." -rd layouts="..." -rd allow_empty="PATTERNS"

import fnmatch
import sys

import pya

# Layer map and reader options of the platform
# The technology file names its LEF relative to the DEF's folder, which drops
# every signal via when the DEF lies elsewhere, so the LEFs are given here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Cell views
# The DEF gives every cell as its LEF outline and pins. Those are cleared and
# each cell's drawn layout is read over them, so cells stay instances.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

# Every cell must have a layout, except the macros that ship without one
patterns = allow_empty.split()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns):
        missing.append(cell.name)
if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

# Only the level's own tree is written, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# Every structure gets the same fixed time stamp, so that an unchanged
# layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(out, save)
print("wrote %s: %d cells" % (out, result.cells()))
