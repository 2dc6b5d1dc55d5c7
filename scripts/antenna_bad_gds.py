# Antenna test layout

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")

ACTIV = layout.layer(1, 0)
GATPOLY = layout.layer(5, 0)
CONT = layout.layer(6, 0)
METAL1 = layout.layer(8, 0)
VIA1 = layout.layer(19, 0)
METAL2 = layout.layer(10, 0)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


# Draw a gate of 0.13 um2 with a Metal2 wire of the given length on its poly
def gate_with_wire(x, length, diode=False):
    box(ACTIV, x, 0.0, x + 1.0, 1.0)
    box(GATPOLY, x + 0.435, -0.4, x + 0.565, 1.4)
    box(GATPOLY, x + 0.35, 1.4, x + 0.65, 1.7)
    box(CONT, x + 0.42, 1.47, x + 0.58, 1.63)
    box(METAL1, x + 0.35, 1.4, x + 0.65, 1.7)
    box(VIA1, x + 0.405, 1.455, x + 0.595, 1.645)
    box(METAL2, x + 0.4, 1.45, x + 0.6, 1.45 + length)

    # Join a diffusion of 1 um2 on Metal1, which takes the ratio to zero
    if diode:
        box(ACTIV, x + 1.5, 1.0, x + 2.5, 2.0)
        box(CONT, x + 1.92, 1.42, x + 2.08, 1.58)
        box(METAL1, x + 0.65, 1.4, x + 2.15, 1.6)


# Ratio near 300, over the allowed 220
gate_with_wire(0.0, 195.0)

# Ratio near 210, over the limit of 200 but allowed
gate_with_wire(10.0, 136.0)

# Ratio near 300 behind a diode
gate_with_wire(20.0, 195.0, diode=True)

layout.write(sys.argv[1])
print(f"antenna test layout written to {sys.argv[1]}")
