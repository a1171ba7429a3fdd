# ECO 1 on the routed release 1.1 block: a header is good when K is 1 or more and no greater than
# its table's bundle count. Design and testbench are the patched copy that make builds under build/.
include = ["signoff/tomintoul.limits.toml", "signoff/tomintoul.common.toml"]
name = "tomintoul-eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/flow/1_synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# A metal-only change: cells, places, pins, outline and the clock tree stay as routed in release
# 1.1, and only the signal layers M2 to M7 and the vias from V1 to V6 may differ.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "ECO 1 rewires spare cells that were placed with the block, so only the signal routing changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
