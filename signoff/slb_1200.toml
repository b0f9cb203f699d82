include = "signoff/slb_1200.limits.toml"
name = "slb_1200"
design = "grade1200/design.json"

# The block's RTL, laid out for clk_core at 0.833 ns from its own synthesis to
# that period.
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
from = ["u_timebase.count_gray", "u_timebase.restarting"]
reason = "Gray-coded time count, one bit changes per clk_ts cycle; the jump to zero after rst_ts_n changes several, and the core counts no tick while the restarting level, set through the jump and one clk_ts cycle after it, is synchronised high"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ts_n"]
modes = ["shift"]
reason = "in scan shift test_mode takes the resets around their synchronisers, and the clocks stand still when it changes"


# HAND-OFF VIEWS OF THE GRADE
[[rebuilt]]
committed = "views/g1200/*.lef"
built = "build/g1200/views/*.lef"

[[rebuilt]]
committed = "views/g1200/*.lib"
built = "build/g1200/views/*.lib"

[[rebuilt]]
committed = "views/g1200/*.sdc"
built = "build/g1200/views/*.sdc"

# FAULTS
# The grade's own: a hand-off SDC at release 1.1's period, and an SLVT share over
# the limit. The own checks must refuse their bad inputs on the grade's layout.
# All are planted only at a release, since they need the layout.
[[fault]]
name = "g1200_views_old_period"
build = "sed -i -f tests/cases/views_sdc_period_1000.sed build/g1200/views/slb_func.sdc"
command = "make views-check-g1200"
says = "views-check sdc: FAIL: func: sign-off 'views sdc: clock clk_core, period 833.000', view 'views sdc: clock clk_core, period 1000.000'"
release = true
needs = ["build/g1200/layout/final.odb", "build/g1200/layout/final.def", "build/g1200/layout/final.gds",
         "build/g1200/layout/final.spef", "build/g1200/layout/slb_final.v", "build/g1200/views/slb.gds",
         "build/g1200/views/slb.spef", "build/g1200/views/slb.v", "build/g1200/views/slb_ss.lib",
         "build/g1200/views/slb_ff.lib"]

[[fault]]
name = "g1200_slvt_over_limit"
build = "python3 tests/cases/fault_vt_share.py --def build/g1200/layout/final.def --share 0.30"
command = "make own-g1200-vt-share"
says = "vt_share: FAIL: above the limit: SLVT"
release = true
needs = ["build/g1200/layout/final.def"]

[[fault]]
name = "g1200_reset_final_queue_count"
build = "python3 tests/cases/fault_reset_hold.py --netlist build/g1200/layout/slb_final.v"
command = "make own-g1200-reset-xcheck-final"
says = "unknown: out_status"
release = true
needs = ["build/g1200/layout/slb_final.v"]

[[fault]]
name = "g1200_scan_input_stuck"
build = "python3 tests/cases/fault_scan_stuck.py --netlist build/g1200/layout/slb_final.v"
command = "make own-g1200-scan-shift"
says = "scan shift: FAIL, 1 of 16 chains"
release = true
needs = ["build/g1200/layout/slb_final.v", "build/g1200/layout/scan_chains.txt"]

[[fault]]
name = "g1200_rc_m4_capacitance"
build = "python3 tests/cases/layer_rc_scaled.py --layer-rc build/tech/layer_rc.tcl --layer M4 --quantity capacitance --factor 1.25 --out build/tech/layer_rc.tcl"
command = "make own-g1200-rc-correlation"
says = "FAIL: M4 capacitance"
release = true
needs = ["build/g1200/layout/final.def"]

[[fault]]
name = "g1200_stage_record_optimistic"
build = "python3 tests/cases/fault_stage_record.py --record build/g1200/layout/slack_clock_tree.tsv --add-ps 50"
command = "make own-g1200-stage-margins"
says = "FAIL: clock tree: timed again"
release = true
needs = ["build/g1200/layout/detail_place.odb", "build/g1200/layout/clock_tree.odb",
         "build/g1200/layout/global_route.odb", "build/g1200/layout/slack_clock_tree.tsv",
         "build/g1200/layout/slack_global_route.tsv", "build/g1200/layout/layout.sdc",
         "build/g1200/layout/slb_final.v", "build/g1200/layout/final.spef"]

[[fault]]
name = "g1200_clock_sram_offset"
build = "python3 tests/cases/fault_clock_figure.py --log build/g1200/layout/logs/clock_trim.log --kind macro_clock --clock clk_core --corner slow --figure offset_max_ps --value 55.0"
command = "make own-g1200-clock-check"
says = "SRAM clock pins from the mean       55.0    30.0  FAIL"
release = true

# The drain's walk rule left out of the RTL while the netlists keep it: sign-off's
# RTL check must refuse the pair.
[[fault]]
name = "g1200_walk_rule_left_out"
patch = "tests/faults/ring_walk_rule_left_out.patch"
fails = "rtl"
needs = ["build/g1200/synth/slb_synth.v", "build/g1200/layout/final.def"]
