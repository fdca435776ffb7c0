import os
import sys

import klayout.db as db

# Two gates, each with a 300 um Metal1 wire on its poly. The first wire reaches
# its driver's diffusion only over Metal2, which the kit's deck counts as a
# protected net and the strict deck does not. The second joins its driver on
# Metal1 and must pass both.
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

output = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("verdite_csc")


def box(layer, left, bottom, right, top_edge):
    shape = db.DBox(left, bottom, right, top_edge)
    top.shapes(layout.layer(*layer)).insert(shape)


def gate_with_wire(y, driver_on_metal2):
    # transistor: 0.13 um poly across 1 um of Activ, gate area 0.13 um2
    box(ACTIV, 0.0, y, 1.0, y + 1.0)
    box(GATPOLY, 0.435, y - 0.3, 0.565, y + 1.8)
    box(GATPOLY, 0.32, y + 1.4, 0.68, y + 1.76)
    box(CONT, 0.41, y + 1.49, 0.59, y + 1.67)

    # long Metal1 run from the gate contact
    box(METAL1, 0.3, y + 1.4, 300.0, y + 1.76)

    # driver diffusion, 2 um2 of Activ with its contact
    box(ACTIV, 302.0, y, 304.0, y + 1.0)
    box(CONT, 302.91, y + 0.41, 303.09, y + 0.59)
    box(METAL1, 302.8, y + 0.3, 303.2, y + 0.7)
    if driver_on_metal2:
        box(VIA1, 299.6, y + 1.49, 299.79, y + 1.68)
        box(VIA1, 302.9, y + 0.4, 303.09, y + 0.59)
        box(METAL2, 299.5, y + 0.3, 303.3, y + 1.76)
    else:
        box(METAL1, 299.5, y + 0.3, 303.2, y + 1.76)


gate_with_wire(0.0, True)
gate_with_wire(20.0, False)
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output)
print(f"wrote {output}: two gates on 300 um of Metal1, one driven over Metal2")
