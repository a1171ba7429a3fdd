include = ["signoff/tomintoul.limits.toml", "signoff/tomintoul.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 1.3 recovers the standard cells' area and power of release 1.2 (4,933.87 um2, 19.20 mW)
[[goal]]
figure = "cell_area_um2"
max = 4690

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.3

# Deliberate faults in the unpacker's count comparison from ECO 1, each caught by the testbench
[[fault]]
patch = "tests/faults/eco1_less_than.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_k_zero.patch"
fails = "bench"
