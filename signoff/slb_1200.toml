include = "signoff/slb_1200.limits.toml"
name = "slb_1200"
design = "grade1200/design.json"

# Release 1.2's RTL, laid out again for clk_core at 0.833 ns from its own
# synthesis to that period.
[files]
synth = "build/g1200/synth/slb_synth.v"
def = "build/g1200/layout/final.def"
gds = "build/g1200/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slb_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slb_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in layout"

[power]
mode = "func"
# 1.5 mW at full load at 1.0 GHz, scaled to 1.2 GHz
macro_mw.fakeram_256x64 = 1.8

# The locked budgets name the functional mode. Shift mode keeps the same
# descriptor budgets, and the scan and test ports take the parser's.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ts_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count_gray"]
reason = "Gray-coded time count, one bit changes per clk_ts cycle"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ts_n"]
modes = ["shift"]
reason = "in scan shift test_mode takes the resets around their synchronisers, and the clocks stand still when it changes"

