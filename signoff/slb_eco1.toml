include = "signoff/slb.limits.toml"
name = "slb_eco1"
design = "eco/design.json"

# The ECO's RTL is release 1.1's with the patches of eco/ applied, and its
# synthesized netlist is that RTL's, for the equivalence of the patched block.
[files]
synth = "build/eco1/synth/slb_synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slb_func.sdc"]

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
macro_mw.fakeram_256x64 = 1.5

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

# ECO AGAINST RELEASE 1.1
# The routed block of release 1.1, rebuilt by make from its frozen RTL and
# scripts, is the start. Its cells keep their places and masters, its clock
# tree, ports, pins and outline stay, and the supply straps on M8 and M9 are
# not touched.
[frozen]
start = "build/layout/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "ECO 1 changes ten gates of the routed block of release 1.1 and routes only their nets"

# Targets of the ECO, set from the gate patch before its first route: ten
# functional cells added and none removed, and a ceiling of ten repair buffers
# and ten resizes that routing may need, counted apart. No cell of release 1.1
# moves.
[[goal]]
figure = "cells_added"
min = 10
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0
