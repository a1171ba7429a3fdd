# Ports, scan, crossings and deliberate faults of the block, shared by every level. Each level's
# configuration carries its own SRAM masters, modes with their constraints, and core goals.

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

# Deliberate faults in the unpacker's count comparison from ECO 1, each caught by the testbench
[[fault]]
patch = "tests/faults/eco1_less_than.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_k_zero.patch"
fails = "bench"
