include = "signoff/slb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/slb_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
from = ["u_timebase.count_gray", "u_timebase.restarting"]
reason = "Gray-coded time count, one bit changes per clk_ts cycle; the jump to zero after rst_ts_n changes several, and the core counts no tick while the restarting level, set through the jump and one clk_ts cycle after it, is synchronised high"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ts_n"]
modes = ["shift"]
reason = "in scan shift test_mode takes the resets around their synchronisers, and the clocks stand still when it changes"

# HAND-OFF VIEWS
# The committed text views must equal those that make views builds from the
# signed-off layout.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# FAULTS
# Each own check must refuse a bad input planted in a copy of the project. Those
# on the routed block are planted only at a release, since they need the layout.
[[fault]]
name = "reset_rtl_queue_count"
patch = "tests/faults/egress_count_no_reset.patch"
command = "make own-reset-xcheck"
says = "unknown: out_status"

[[fault]]
name = "reset_synth_queue_count"
build = "python3 tests/cases/fault_reset_hold.py --netlist build/synth/slb_synth.v"
command = "make own-reset-xcheck"
says = "unknown: out_status"

[[fault]]
name = "reset_final_queue_count"
build = "python3 tests/cases/fault_reset_hold.py --netlist build/layout/slb_final.v"
command = "make own-reset-xcheck-final"
says = "unknown: out_status"
release = true
needs = ["build/layout/slb_final.v"]

[[fault]]
name = "scan_input_stuck"
build = "python3 tests/cases/fault_scan_stuck.py --netlist build/layout/slb_final.v"
command = "make own-scan-shift"
says = "scan shift: FAIL, 1 of 16 chains"
release = true
needs = ["build/layout/slb_final.v", "build/layout/scan_chains.txt"]

[[fault]]
name = "scan_gate_test_mode_low"
build = "python3 tests/cases/fault_scan_gate_test_mode.py --netlist build/layout/slb_final.v"
command = "make own-scan-shift"
says = "pattern never comes out (0 unknown bits"
release = true
needs = ["build/layout/slb_final.v", "build/layout/scan_chains.txt"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/cases/fault_vt_share.py --def build/layout/final.def --share 0.30"
command = "make own-vt-share"
says = "vt_share: FAIL: above the limit: SLVT"
release = true
needs = ["build/layout/final.def"]

[[fault]]
name = "rc_m4_capacitance"
build = "python3 tests/cases/layer_rc_scaled.py --layer-rc build/tech/layer_rc.tcl --layer M4 --quantity capacitance --factor 1.25 --out build/tech/layer_rc.tcl"
command = "make own-rc-correlation"
says = "FAIL: M4 capacitance"
release = true
needs = ["build/layout/final.def"]

[[fault]]
name = "stage_record_optimistic"
build = "python3 tests/cases/fault_stage_record.py --record build/layout/slack_clock_tree.tsv --add-ps 50"
command = "make own-stage-margins"
says = "FAIL: clock tree: timed again"
release = true
needs = ["build/layout/detail_place.odb", "build/layout/clock_tree.odb", "build/layout/global_route.odb",
         "build/layout/slb_final.v", "build/layout/final.spef"]

[[fault]]
name = "clock_sram_offset"
build = "python3 tests/cases/fault_clock_figure.py --log build/layout/logs/clock_trim.log --kind macro_clock --clock clk_core --corner slow --figure offset_max_ps --value 55.0"
command = "make own-clock-check"
says = "SRAM clock pins from the mean       55.0    30.0  FAIL"
release = true

[[fault]]
name = "place_open_supply"
build = "make -o build/layout/scan_stitch.odb build/layout/checks/open_supply.odb && cp build/layout/checks/open_supply.odb build/layout/scan_stitch.odb"
command = "make -o build/layout/scan_stitch.odb place-checks"
says = "FAIL: supply pin:"
release = true
needs = ["build/layout/scan_stitch.odb"]

[[fault]]
name = "floorplan_sram_turned"
build = "python3 tests/cases/fault_sram_turned.py --def build/layout/detail_place.def --orient N"
command = "make -o build/layout/detail_place.odb layout-check"
says = "is FN, expected N"
release = true
needs = ["build/layout/detail_place.def", "build/layout/floorplan.def"]

[[fault]]
name = "views_moved_pin"
build = "python3 tests/cases/views_lef_fault.py --fault moved_pin --lef build/views/slb.lef --out build/views/slb.lef"
command = "make views-check"
says = "views-check abstract: FAIL: pin in_data[0] differs"
release = true
needs = ["build/layout/final.odb", "build/layout/final.def", "build/layout/final.gds", "build/layout/final.spef",
         "build/layout/slb_final.v", "build/views/slb.gds", "build/views/slb.spef", "build/views/slb.v",
         "build/views/slb_ss.lib", "build/views/slb_ff.lib"]

[[fault]]
name = "views_track_obstruction"
build = "python3 tests/cases/views_lef_fault.py --fault track_obstruction --lef build/views/slb.lef --out build/views/slb.lef"
command = "make views-check"
says = "views-check abstract: FAIL: an obstruction covers the reserved M7 track"
release = true
needs = ["build/layout/final.odb", "build/layout/final.def", "build/layout/final.gds", "build/layout/final.spef",
         "build/layout/slb_final.v", "build/views/slb.gds", "build/views/slb.spef", "build/views/slb.v",
         "build/views/slb_ss.lib", "build/views/slb_ff.lib"]

[[fault]]
name = "views_moved_arc"
build = "python3 tests/cases/views_lib_fault.py --pin in_data[7] --shift -20 --lib build/views/slb_ss.lib --out build/views/slb_ss.lib"
command = "make views-check"
says = "views-check timing: FAIL: ss in_data[7] setup clk_core"
release = true
needs = ["build/layout/final.odb", "build/layout/final.def", "build/layout/final.gds", "build/layout/final.spef",
         "build/layout/slb_final.v", "build/views/slb.gds", "build/views/slb.spef", "build/views/slb.v",
         "build/views/slb_ss.lib", "build/views/slb_ff.lib"]

[[fault]]
name = "views_sdc_uncertainty"
build = "sed -i -f tests/cases/views_sdc_uncertainty.sed build/views/slb_func.sdc"
command = "make views-check"
says = "views-check sdc: FAIL: func:"
release = true
needs = ["build/layout/final.odb", "build/layout/final.def", "build/layout/final.gds", "build/layout/final.spef",
         "build/layout/slb_final.v", "build/views/slb.gds", "build/views/slb.spef", "build/views/slb.v",
         "build/views/slb_ss.lib", "build/views/slb_ff.lib"]

# The drain's walk rule left out of the RTL while the netlists keep it: sign-off's
# RTL check must refuse the pair.
[[fault]]
name = "walk_rule_left_out"
patch = "tests/faults/ring_walk_rule_left_out.patch"
fails = "rtl"
needs = ["build/synth/slb_synth.v", "build/layout/final.def"]
