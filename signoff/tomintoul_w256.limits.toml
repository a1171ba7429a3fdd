# Tomintoul-MD with wide SRAMs: the specification's targets for the flat hard macro in the 3:1 outline,
# with two 256x256 and one 256x128 coefficient SRAMs and one 256x256 soft-bit SRAM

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
# 3 mW for each SRAM at full rate; the 256x256 moves twice the bits of the 256x128 an access
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x256 = 6.0

# Three 33.25 x 84 um and one 16.72 x 84 um SRAM
[[goal]]
figure = "macro_area_um2"
min = 9783.0
max = 9784.0

[[goal]]
figure = "bench_subcarrier_cycles"
max = 6.0

# Outline fixed at RTL freeze: die 298.08 x 99.36 um, 3:1, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 29617.0
max = 29617.5

# The derivative's purpose: power at TT on the workload at least 10% below the 3:1 block's
# 60.4 mW at 1.1 GHz, with the SRAM powers above
[[goal]]
figure = "power_mw"
max = 54.0
