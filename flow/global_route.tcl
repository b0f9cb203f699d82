source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners clock_tree
estimate_parasitics -placement
read_tree_constraints

source [file join [file dirname [info script]] route_layers.tcl]

# GLOBAL ROUTE
# Overflow stops the route with an error. Gcell edges left over their adjusted
# capacity are written to the congestion report. Before the repair a few single
# edges over by one track are let through, since the incremental route after the
# repair reroutes them, and the route that detailed routing takes must have none.
set congestion_report $layout_dir/global_route_congestion.rpt
proc refuse_congestion {when allowed} {
  if {![file exists $::congestion_report]} {
    return
  }
  set file [open $::congestion_report]
  set text [read $file]
  close $file
  set count [regexp -all {violation type} $text]
  set deep [regexp -all {congestion:([2-9]|[1-9][0-9])} $text]
  puts "global route $when: $count gcell edges over capacity, $deep by more than one track"
  if {$count > $allowed || $deep > 0} {
    error "global route $when left $count gcell edges over capacity, see $::congestion_report"
  }
}
file delete -force $congestion_report
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_report \
  -critical_nets_percentage $route_critical_nets
refuse_congestion "before repair" 5
estimate_parasitics -global_routing
report_stage_timing

# REPAIR AT GLOBAL ROUTE
# Setup keeps the global route stage's margin in hand. This is the last hold repair,
# and routed wires took up to 11 ps of hold from what the global routes foretold,
# most at the scan inputs behind the egress clock gates, so hold keeps a margin of its
# own in hand. Hold padding keeps the setup margin. The changed nets are routed again
# at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -few_cells
repair_hold_keeping_setup $route_setup_margin $route_hold_margin
detailed_placement
check_placement -verbose
# The route keeps the first route's congestion markers, and an incremental route
# that makes none writes those old ones to its report: clear them first.
set route_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$route_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $route_markers
}
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
refuse_congestion "after repair" 0
estimate_parasitics -global_routing

# ANTENNA CHECK
check_antennas -report_file $layout_dir/global_route_antenna.rpt

# REPORTS
report_design_area
report_clock_skew -digits 1
report_stage_timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
read_tree_constraints
estimate_parasitics -global_routing
write_slack_record global_route $route_setup_margin

save_stage global_route

# GATE BEFORE DETAILED ROUTING
# Routing a block that misses setup or hold here only delays the repair, so the stage
# fails after saving its database for a look.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < 0 || $hold_slack < 0} {
  set message [format "global route misses timing: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  # A calibration draw is routed all the same, since it measures the stages' predictions.
  if {[info exists ::env(LAYOUT_DRAW)] && $::env(LAYOUT_DRAW) eq "1"} {
    puts "draw: $message"
  } else {
    error $message
  }
}
