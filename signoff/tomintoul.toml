include = ["signoff/tomintoul.limits.toml", "signoff/tomintoul.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/tomintoul_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomintoul_shift.sdc"]

# Release 1.4, the 1.1 GHz speed grade on release 1.3's outline and pins
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "cell_area_um2"
max = 4800

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.4

# Outline fixed at RTL freeze from the first placed netlist
[[goal]]
figure = "core_width_um"
min = 285.11
max = 285.13

[[goal]]
figure = "core_height_um"
min = 95.03
max = 95.05

# Deliberate faults of release 1.7's testbench cases: every beat that pops is written, and the
# table is released a cycle before or after the slot's last soft-bit write
[[fault]]
patch = "tests/faults/coef_write_pop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_late.patch"
fails = "bench"
