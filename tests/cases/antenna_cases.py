import sys
from pathlib import Path

import klayout.db as db

# IHP SG13G2 drawing layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

TOP = "antenna_case"


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def via(cell, layout, layer, x, y, size):
    box(cell, layout, layer, x, y, x + size, y + size)


# One 0.5 x 0.5 um gate whose poly runs up to a contact, a Metal1 pad and a 300 um Metal2
# wire, which comes back on Metal3: about 360 um2 per um2 of gate on each of the two.
def gate_with_wire(layout, cell):
    box(cell, layout, ACTIV, 0.0, 0.0, 1.5, 0.5)
    box(cell, layout, GATPOLY, 0.5, -0.3, 1.0, 2.0)
    via(cell, layout, CONT, 0.67, 1.5, 0.16)
    box(cell, layout, METAL1, 0.4, 1.3, 1.1, 1.9)
    via(cell, layout, VIA1, 0.65, 1.5, 0.19)
    box(cell, layout, METAL2, 0.4, 1.45, 300.0, 1.75)
    via(cell, layout, VIA2, 299.5, 1.5, 0.19)
    box(cell, layout, METAL3, 0.4, 1.45, 300.0, 1.75)


# An n+ diode of 1 um2 (Activ without GatPoly or pSD) 2 um west of the gate, with its contact
def diode(layout, cell):
    box(cell, layout, ACTIV, -3.0, 1.0, -2.0, 2.0)
    via(cell, layout, CONT, -2.58, 1.42, 0.16)


def write(name, build):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(TOP)
    build(layout, cell)
    path = OUT / f"{name}.gds"
    layout.write(str(path))
    print(f"{path}: top cell {TOP}")


def bad(layout, cell):
    gate_with_wire(layout, cell)


def diode_metal1(layout, cell):
    gate_with_wire(layout, cell)
    diode(layout, cell)
    box(cell, layout, METAL1, -2.8, 1.3, 1.1, 1.9)


# The diode reaches the gate's net only through the Metal3 wire, so the Metal2 wire
# charges the gate alone.
def diode_metal3(layout, cell):
    gate_with_wire(layout, cell)
    diode(layout, cell)
    box(cell, layout, METAL1, -2.8, 1.3, -2.2, 1.9)
    via(cell, layout, VIA1, -2.6, 1.5, 0.19)
    box(cell, layout, METAL2, -2.8, 1.3, -2.2, 1.9)
    via(cell, layout, VIA2, -2.6, 1.5, 0.19)
    box(cell, layout, METAL3, -2.8, 1.45, 0.4, 1.75)


OUT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/antenna_cases")
OUT.mkdir(parents=True, exist_ok=True)
write("antenna_bad", bad)
write("antenna_diode_metal1", diode_metal1)
write("antenna_diode_metal3", diode_metal3)
