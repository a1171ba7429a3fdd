include = ["signoff/tomintoul.limits.toml", "signoff/tomintoul.common.toml"]
design = "design.json"

# The level's final layout is ECO 2's, made from release 1.4's routed layout in build/flow. The
# views of release 1.4's own layout are made with -D layout=build/flow.
[vars]
layout = "build/eco2/flow"

[files]
synth = "build/flow/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# ECO 2 makes two OA332x1 their x2 twin at the bottom row's open edge, and moves one of them and
# two AND3 cells beside it. Fillers there are replaced, which the check does not count. The ports,
# pins, outline, clock tree and the supply grid above M7 stay as routed in release 1.4.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["_46272_", "_46305_", "_46322_"]
reason = "ECO 2 sizes up the two cells whose short first gate lay at the bottom row's open edge, which GATE.S.1 marks, in the sites beside them"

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
