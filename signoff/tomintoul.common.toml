# Modes, ports, scan and crossings of the block, shared by the release and its ECOs

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/tomintoul_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomintoul_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan, stitches eight chains after global placement and stitches them again by clock leaf after the clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop synchronizer of tmd_reset_sync"

# Outline fixed at RTL freeze from the first placed netlist
[[goal]]
figure = "core_width_um"
min = 285.11
max = 285.13

[[goal]]
figure = "core_height_um"
min = 95.03
max = 95.05
