# Tomintoul-MD in a 2:1 outline: the specification's targets for the flat hard macro in the
# derivative outline, with the same RTL, SRAMs, clocks, modes, ports and port budgets as the 3:1 block

kind = "block"
kit = "asap7"
# Cell ceiling: twice the corrected estimate of about 26,000 synthesized cells at LANES = 4,
# because synthesis settings alone move the count by half
cells = 52000

[limits]
ir_drop_pct = 3.0

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "macro_area_um2"
min = 9831.0
max = 9832.0

[[goal]]
figure = "bench_subcarrier_cycles"
max = 6.0

# Outline of the derivative: 2:1, long side east-west, with the 3:1 block's die area within 1%
# (29,617 um2), which keeps the 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 29320.0
max = 29914.0
