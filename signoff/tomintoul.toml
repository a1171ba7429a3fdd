include = ["signoff/tomintoul.limits.toml", "signoff/tomintoul.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Deliberate faults in the unpacker's count comparison from ECO 1, each caught by the testbench
[[fault]]
patch = "tests/faults/eco1_less_than.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_k_zero.patch"
fails = "bench"
