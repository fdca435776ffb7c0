import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_topmetal2 import default_map, map_layers  # noqa: E402

# A strap on TopMetal2 in a subcell and a pin label in the top, beside legal
# Metal5 and TopMetal1 shapes.
output = sys.argv[1]
pairs = sorted(map_layers(os.environ.get("CHECK_LAYER_MAP", "") or default_map()))
drawing, label = pairs[0], pairs[-1]
legal = [pair for name in ("Metal5", "TopMetal1")
         for pair in sorted(map_layers(os.environ.get("CHECK_LAYER_MAP", "") or default_map(), name))[:1]]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("verdite_csc")
strap = layout.create_cell("grid_strap")
for layer, datatype in legal:
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 100000, 2000))
strap.shapes(layout.layer(*drawing)).insert(db.Box(0, 0, 2000, 40000))
top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Point(50000, 0))))
top.shapes(layout.layer(*label)).insert(db.Text("VDD", db.Trans(db.Point(51000, 1000))))
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output)
print(f"wrote {output}: TopMetal2 {drawing[0]}/{drawing[1]} in grid_strap, label on {label[0]}/{label[1]}")
