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

# HAND-OFF VIEWS OF RELEASE 1.2
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/eco1/views/*.sdc"

# FAULTS
# The gate patch without its walk rule must fail the equivalence to the patched
# RTL. The own checks must refuse their bad inputs on the ECO layout; those on
# the routed block are planted only at a release.
[[fault]]
name = "eco_walk_rule_left_out"
patch = "tests/faults/eco1_walk_rule_left_out.patch"
build = "make -o build/layout/final.odb -o build/layout/scan_chains.txt eco-layout"
fails = "equiv"
needs = ["build/layout/final.odb", "build/layout/scan_chains.txt", "build/layout/layout.sdc",
         "build/eco1/synth/slb_synth.v"]

[[fault]]
name = "eco_reset_final_queue_count"
build = "python3 tests/cases/fault_reset_hold.py --netlist build/eco1/slb_final.v"
command = "make own-eco-reset-xcheck-final"
says = "unknown: out_status"
release = true
needs = ["build/eco1/slb_final.v"]

[[fault]]
name = "eco_scan_input_stuck"
build = "python3 tests/cases/fault_scan_stuck.py --netlist build/eco1/slb_final.v"
command = "make own-eco-scan-shift"
says = "scan shift: FAIL, 1 of 16 chains"
release = true
needs = ["build/eco1/slb_final.v", "build/eco1/scan_chains.txt"]

[[fault]]
name = "eco_rc_m4_capacitance"
build = "python3 tests/cases/layer_rc_scaled.py --layer-rc build/tech/layer_rc.tcl --layer M4 --quantity capacitance --factor 1.25 --out build/tech/layer_rc.tcl"
command = "make own-eco-rc-correlation"
says = "FAIL: M4 capacitance"
release = true
needs = ["build/eco1/final.def"]

[[fault]]
name = "eco_stage_record_optimistic"
build = "python3 tests/cases/fault_stage_record.py --record build/layout/slack_clock_tree.tsv --add-ps 50"
command = "make own-eco-stage-margins"
says = "FAIL: clock tree: timed again"
release = true
needs = ["build/layout/detail_place.odb", "build/layout/clock_tree.odb", "build/layout/global_route.odb",
         "build/eco1/slb_final.v", "build/eco1/final.spef"]

[[fault]]
name = "eco_clock_sram_offset"
build = "python3 tests/cases/fault_clock_figure.py --log build/eco1/logs/eco_stage.log --kind macro_clock --clock clk_core --corner slow --figure offset_max_ps --value 55.0"
command = "make own-eco-clock-check"
says = "SRAM clock pins from the mean       55.0    30.0  FAIL"
release = true
