include = ["signoff/tomintoul_2x1.limits.toml", "signoff/tomintoul.common.toml"]
design = "design.json"

# Release 1.5: release 1.4's block in a 2:1 outline; the RTL top stays tomintoul
[files]
synth = "build/2x1/flow/1_synth.v"
def = "build/2x1/flow/final.def"
gds = "build/2x1/flow/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/tomintoul_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomintoul_shift.sdc"]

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

# Outline of the derivative's first plan: 54 rows, the 3:1 block's area in a 2:1 die
[[goal]]
figure = "core_width_um"
min = 234.57
max = 234.58

[[goal]]
figure = "core_height_um"
min = 116.63
max = 116.65
