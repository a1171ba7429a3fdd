include = ["signoff/tomintoul_w256.limits.toml", "signoff/tomintoul.common.toml"]
design = "design_w256.json"

# Release 1.6: release 1.4's block with two 256x256 coefficient pairs, SRAM 4 and one 256x256
# soft-bit SRAM; the RTL top stays tomintoul
[files]
synth = "build/w256/flow/1_synth.v"
def = "build/w256/flow/final.def"
gds = "build/w256/flow/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# The released constraints with the typical-only derate on the 256x256 as well
[[mode]]
name = "func"
sdc = ["constraints/tomintoul_w256_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomintoul_w256_shift.sdc"]

# The goals of release 1.4, the 1.1 GHz speed grade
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

# Release 1.4's outline
[[goal]]
figure = "core_width_um"
min = 285.11
max = 285.13

[[goal]]
figure = "core_height_um"
min = 95.03
max = 95.05

# Deliberate faults of release 1.7's testbench cases: every beat that pops is written, in the
# level's own coefficient memory, and the table is released a cycle before or after the slot's
# last soft-bit write
[[fault]]
patch = "tests/faults/coef_write_pop_w256.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_late.patch"
fails = "bench"
