# Small layouts for the GDS read-back cases
# Run as: klayout -zz -r tests/handoff/tiny_gds.py -rd work=FOLDER

import pya


def write(name, child_drawn, width):
    layout = pya.Layout()
    layout.dbu = 0.001
    metal = layout.layer(19, 0)
    top = layout.create_cell("tiny")
    child = layout.create_cell("INVx1_ASAP7_75t_L")
    if child_drawn:
        child.shapes(metal).insert(pya.Box(0, 0, 216, 270))
    top.shapes(metal).insert(pya.Box(0, 0, width, 2000))
    top.insert(pya.CellInstArray(child.cell_index(), pya.Trans(500, 500)))
    layout.write("%s/%s.gds" % (work, name))


write("good", True, 2000)
write("bare", False, 2000)
write("wide", True, 2500)
with open("%s/tiny.def" % work, "w") as stream:
    stream.write("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 2000 2000 ) ;\nCOMPONENTS 2 ;\nEND COMPONENTS\nEND DESIGN\n")
