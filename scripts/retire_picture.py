# Picture of a patched slice: its GDS dimmed, with the way retirement's gates
# and new flops marked where the DEF places them
# Usage: klayout -zz -r scripts/retire_picture.py -rd gds=FINAL.gds -rd layout_def=FINAL.def
#        -rd flops=FLOPS.txt -rd out=PICTURE.png -rd width=PIXELS
import re

import pya

text = open(layout_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
added = {line.strip().replace("\\", "") for line in open(flops) if line.strip()}
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
scale = layout.dbu * units

# Every drawn layer in grey, the marks on top
for properties in view.each_layer():
    properties.fill_color = 0xd0d0d0
    properties.frame_color = 0xd0d0d0
    properties.dither_pattern = 1
marks = {}
for kind, color in (("gate", 0x1f5fd0), ("flop", 0xd02020)):
    marks[kind] = layout.layer(pya.LayerInfo(900 + len(marks), 0, kind))
    entry = pya.LayerPropertiesNode()
    entry.source = f"{900 + len(marks) - 1}/0@1"
    entry.fill_color = color
    entry.frame_color = color
    entry.dither_pattern = 0
    view.insert_layer(view.end_layers(), entry)

half = {"gate": 0.6, "flop": 1.5}
counts = {"gate": 0, "flop": 0}
for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    name = match.group(1).replace("\\", "")
    kind = "flop" if name in added else "gate" if name.startswith("eco_retire") else None
    if kind is None:
        continue
    x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
    size = half[kind] / layout.dbu
    top.shapes(marks[kind]).insert(pya.Box(int(x - size), int(y - size), int(x + size), int(y + size)))
    counts[kind] += 1
if counts["flop"] != len(added):
    raise RuntimeError(f"{counts['flop']} of {len(added)} new flops found in {layout_def}")

view.max_hier()
view.zoom_fit()
pixels = int(width)
box = top.dbbox()
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
print(f"retire_picture: {counts['gate']} gates and {counts['flop']} flops marked in {out}")
