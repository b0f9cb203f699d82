source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners detail_place
read_sdc $layout_dir/layout.sdc
set block [ord::get_db_block]

# EDGES
set_max_transition $max_data_slew [current_design]

# CLOCK GATES
# The repair stage put every clock gate at its registers and sized it, and the tree
# builder leaves cells marked dont_touch where they stand.
set loose_gates {}
foreach gate [find_insts ICGx* .*] {
  if {![$gate isDoNotTouch]} {
    lappend loose_gates [$gate getName]
  }
}
if {[llength $loose_gates] > 0} {
  error "clock gates not kept from the repair stage: [lrange $loose_gates 0 4]"
}

source [file join [file dirname [info script]] build_tree.tcl]
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_order.tcl]

# TIMING WITH THE TREE
read_tree_constraints
report_clock_skew -digits 1
report_clock_latency -digits 1
report_stage_timing

# SETUP AND HOLD REPAIR
# Setup keeps the clock tree stage's margin in hand, hold padding included: without
# the setup margin, hold buffers took setup slack down to zero on paths that the
# stage had recorded as safe. Hold is padded past the 8 ps uncertainty by the same
# margin as at global route, so that the later stage only repairs what the routes
# change.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -few_cells
repair_hold_keeping_setup $cts_setup_margin $cts_hold_margin
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_clock_skew -digits 1
report_stage_timing
source [file join [file dirname [info script]] report_clock.tcl]
save_stage clock_tree

# SLACK RECORD
# The port budgets are measured again on the repaired tree, as a later session
# measures them.
read_tree_constraints
trial_route_parasitics
report_worst_slack -max -digits 1
write_slack_record clock_tree $cts_setup_margin
