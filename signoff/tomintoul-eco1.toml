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
# 1.1. Signals route on M2 to M7 and land on the cells' M1 pins through V1, so the layers held are
# the supply grid's above M7.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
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

# Deliberate faults in the patched unpacker's count comparison, each caught by the testbench
[[fault]]
patch = "eco/faults/less_than.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/k_zero.patch"
fails = "bench"
