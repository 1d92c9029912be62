import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate")


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, top_edge))


# GATE AND ITS CONTACT
# A 0.13 x 0.6 um gate (0.078 um2) with its poly taken out to a contact and a Metal1 pad, no diode on the net.
draw(1, 0, 0, 1.0, 0.6)
draw(5, 0.435, -0.3, 0.565, 1.2)
draw(5, 0.25, 1.2, 0.75, 1.7)
draw(6, 0.42, 1.37, 0.58, 1.53)
draw(8, 0.25, 1.2, 0.75, 1.7)

# ANTENNA
# The bad case hangs 120 um2 of Metal1 on the gate, a ratio of about 1,500 against the limit of 200.
if sys.argv[2] == "bad":
    draw(8, 0.25, 1.7, 2.25, 61.7)
layout.write(sys.argv[1])
