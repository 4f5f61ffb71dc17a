# Read-back of a level's GDS in KLayout against its routed DEF
# Run as: klayout -zz -r scripts/handoff_gds.py -rd gds=L.gds -rd layout_def=L.def
#   -rd top=L -rd no_layout="PATTERNS" [-rd layouts="CELL ..."]

import fnmatch
import re
import sys

import pya

failed = []


def fail(text):
    failed.append(text)
    print("fail: " + text)


layout = pya.Layout()
layout.read(gds)

# Top cell
tops = [cell.name for cell in layout.top_cells()]
print("top cells: %s, %d cells in all, database unit %g um" % (" ".join(tops), layout.cells(), layout.dbu))
if tops != [top]:
    fail("the top cell should be %s alone" % top)
top_cell = layout.cell(top)

# Layers
layers = sorted(str(layout.get_info(index)) for index in layout.layer_indexes()
                if not top_cell.bbox_per_layer(index).empty())
print("%d layers: %s" % (len(layers), " ".join(layers)))
if not layers:
    fail("no layer holds a shape")

# Outline against the die
units = None
die = None
with open(layout_def) as lines:
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
            break
if die is None:
    fail("no DIEAREA in %s" % layout_def)
elif top_cell is not None:
    box = top_cell.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    print("GDS box %s um, DEF die %s um" % (outline, die))
    if any(abs(a - b) > layout.dbu for a, b in zip(outline, die)):
        fail("the GDS box differs from the die")

# Every cell holds its own layout, not a bare reference. The kit's SRAMs come
# as abstracts only, so they are listed, and allowed by name alone.
patterns = no_layout.split() if "no_layout" in globals() else []
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
abstract = [name for name in empty if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
bare = [name for name in empty if name not in abstract]
if abstract:
    print("cells without a layout in the kit: " + " ".join(abstract))
if bare:
    fail("cells without a layout: " + " ".join(bare))

# Hardened blocks inside this level hold their cells
for name in (layouts.split() if "layouts" in globals() else []):
    block = layout.cell(name)
    if block is None:
        fail("no cell %s" % name)
        continue
    instances = block.child_instances()
    print("%s: %d instances, box %s um" % (name, instances, block.dbbox()))
    if not instances:
        fail("%s holds no instance" % name)

if failed:
    print("FAIL %s GDS: %s" % (top, ", ".join(failed)))
    sys.exit(1)
print("PASS %s GDS: read back, one top cell, box equal to the die, every cell drawn but %d abstract SRAMs"
      % (top, len(abstract)))
