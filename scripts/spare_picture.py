# Picture of a level with its spare islands: the GDS dimmed, each island boxed and numbered
# Usage: klayout -zz -r scripts/spare_picture.py -rd gds=FINAL.gds -rd layout_def=SPARED.def
#        -rd out=PICTURE.png -rd width=PIXELS
import re

import pya

text = open(layout_def).read()
found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not found or "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
    raise RuntimeError(f"{layout_def}: no units or COMPONENTS section")
units = int(found.group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

# Island extents from the cell origins
origins = {}
for match in re.finditer(r"- spare_(\d{2,})_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    origins.setdefault(match.group(1), []).append((int(match.group(2)) / units, int(match.group(3)) / units))
if not origins:
    raise RuntimeError(f"no spare island in {layout_def}")

view = pya.LayoutView()
view.set_config("drawing-workers", "2")
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
die = top.dbbox()

# Every drawn layer in light grey, the marks on top
for properties in view.each_layer():
    properties.fill_color = 0xe0e0e0
    properties.frame_color = 0xd4d4d4
    properties.dither_pattern = 1
mark = layout.layer(pya.LayerInfo(950, 0, "spare"))
entry = pya.LayerPropertiesNode()
entry.source = "950/0@1"
entry.fill_color = 0xe0207a
entry.frame_color = 0xe0207a
entry.dither_pattern = 1
entry.width = 2
view.insert_layer(view.end_layers(), entry)
numbers = layout.layer(pya.LayerInfo(951, 0, "spare_number"))
entry = pya.LayerPropertiesNode()
entry.source = "951/0@1"
entry.fill_color = 0xe0207a
entry.frame_color = 0xe0207a
entry.dither_pattern = 0
view.insert_layer(view.end_layers(), entry)

# Each number is drawn 16 pixels high on its island, or beside it where islands crowd, and the
# box takes in both the island and its number, so that even a one-row island is seen.
pixels = int(width)
pixel = die.width() / pixels
font = pya.TextGenerator.default_generator()
islands = {}
for number, points in origins.items():
    islands[number] = pya.DBox(min(x for x, _ in points), min(y for _, y in points),
                               max(x for x, _ in points), max(y for _, y in points))
labels = []
for number in sorted(islands, key=int):
    island = islands[number]
    others = [box for other, box in islands.items() if other != number]
    glyphs = font.text(number, layout.dbu, 16 * pixel / font.dheight())
    size = glyphs.bbox().to_dtype(layout.dbu)
    step_x, step_y = size.width() + 8 * pixel, size.height() + 8 * pixel
    for dx, dy in ((0, 0), (0, step_y), (0, -step_y), (step_x, 0), (-step_x, 0), (0, 2 * step_y), (0, -2 * step_y)):
        label = size.moved(island.center() - size.center() + pya.DVector(dx, dy))
        clear = label.enlarged(3 * pixel, 3 * pixel)
        inside = die.contains(clear.p1) and die.contains(clear.p2)
        if inside and not any(clear.overlaps(other) for other in labels + others):
            break
    else:
        label = size.moved(island.center() - size.center())
        clear = label.enlarged(3 * pixel, 3 * pixel)
    labels.append(clear)
    glyphs.move(int(round((label.left - size.left) / layout.dbu)), int(round((label.bottom - size.bottom) / layout.dbu)))
    top.shapes(numbers).insert(glyphs)
    top.shapes(mark).insert((island + label).enlarged(3 * pixel, 3 * pixel))

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
shown = die.enlarged(4 * pixel, 4 * pixel)
view.zoom_box(shown)
view.save_image(out, pixels, int(pixels * shown.height() / shown.width()))
print(f"spare_picture: {len(origins)} islands marked in {out}")
