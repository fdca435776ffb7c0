# Release 1.1: release 1.0 with the one-beat frame fixed by a functional ECO. The
# limits are the block's, and the frozen table holds the layout to 1.0's.
include = ["signoff/verdite_csc.limits.toml", "signoff/verdite_csc.power.toml", "signoff/verdite_csc.common.toml",
           "signoff/verdite_csc-eco1.frozen.toml"]
name = "verdite_csc-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/verdite_csc.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# ECO SIZE

# The ECO note plans about 12 flops, 800 copied gates and 150 buffers, and about
# 1,750 nets rerouted (the new gates' nets, the rewired endpoints and the nets
# that lost a load to a removed cell). Sign-off counts every net whose wiring
# changed, and the router also shifts wires of neighbouring nets: on the first
# routed try it counted 3,518 nets where the ECO had rerouted 2,235. The bounds
# leave a fifth over the plan, and no released cell may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1150

[[goal]]
figure = "nets_rerouted"
max = 3300

# HAND-OFF VIEWS

# 1.1's Liberty, chain order and constraints are committed under views/eco1; LEF
# and pin order stay 1.0's.
[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/verdite_csc.scan_chains.txt"
built = "build/eco1/views/verdite_csc.scan_chains.txt"

[[rebuilt]]
committed = "views/verdite_csc.lef"
built = "build/eco1/views/verdite_csc.lef"

[[rebuilt]]
committed = "views/verdite_csc.pin_order.txt"
built = "build/eco1/views/verdite_csc.pin_order.txt"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/eco1/views/*.sdc"

[[rebuilt]]
committed = "signoff/verdite_csc-eco1.frozen.toml"
built = "build/eco1/frozen.toml"
