# Release 3.1: release 3.0 with the three-deep frame-end queue, lost-end counting
# and four pairing records, by a functional ECO on route-21. The limits are the
# block's, and the frozen table holds the layout to 3.0's.
include = ["signoff/verdite_csc.limits.toml", "signoff/verdite_csc.power.toml", "signoff/verdite_csc.common.toml",
           "signoff/verdite_csc-eco2.frozen.toml"]
name = "verdite_csc-eco2"
design = "eco/design.json"

[files]
synth = "build/eco2/synth/verdite_csc.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# ECO SIZE

# No released cell may move. The ECO adds 5,542 cells, removes 700 and reroutes
# 7,261 nets (the ECO 2 note, Size). The cell bounds leave a fifth over those.
# Sign-off counts every net whose wiring changed, neighbours that the router
# shifted included, which came to 1.57 times the rerouted nets in ECO 1, so the
# net bound leaves that much.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 6650

[[goal]]
figure = "cells_removed"
max = 840

[[goal]]
figure = "nets_rerouted"
max = 11400

# HAND-OFF VIEWS

# 3.1's Liberty, chain order and constraints are committed under views/eco2; LEF
# and pin order stay 3.0's.
[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/eco2/views/*.lib"

[[rebuilt]]
committed = "views/eco2/verdite_csc.scan_chains.txt"
built = "build/eco2/views/verdite_csc.scan_chains.txt"

[[rebuilt]]
committed = "views/verdite_csc.lef"
built = "build/eco2/views/verdite_csc.lef"

[[rebuilt]]
committed = "views/verdite_csc.pin_order.txt"
built = "build/eco2/views/verdite_csc.pin_order.txt"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built = "build/eco2/views/*.sdc"

[[rebuilt]]
committed = "signoff/verdite_csc-eco2.frozen.toml"
built = "build/eco2/frozen.toml"
