source [file join [file dirname [info script]] .. flow layout_setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# Times a saved stage as the stage itself timed it, and writes the setup slack of
# every endpoint, worst corner of each. The stages' own records keep only their
# 200 worst endpoints.
#
# The constraints are read on the wires that the stage had when it read them,
# since the port budgets take their reference register from the mean clock arrival
# on those wires. Read on bare clock nets, the clock tree stage came out up to
# 12 ps from its own record.
set stage $::env(STAGE_NAME)
set out $::env(STAGE_SLACK_OUT)

switch $stage {
  detail_place {
    load_stage detail_place
    trial_route_parasitics
  }
  clock_tree {
    load_corners clock_tree
    estimate_parasitics -placement
    read_tree_constraints
    trial_route_parasitics
  }
  global_route {
    load_corners global_route
    estimate_parasitics -global_routing
    read_tree_constraints
  }
  default {
    error "no timing set-up for stage $stage"
  }
}
report_worst_slack -max -digits 2

set slacks {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 1e29} {
    lappend slacks [list [get_full_name $pin] $slack]
  }
}
set file [open $out w]
puts $file "endpoint\tslack_ps"
foreach item [lsort -real -index 1 $slacks] {
  puts $file [format "%s\t%.2f" {*}$item]
}
close $file
puts "stage $stage: [llength $slacks] endpoints timed, written to $out"
