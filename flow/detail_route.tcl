source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners global_route
estimate_parasitics -global_routing
read_tree_constraints

# DETAILED ROUTE
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set drc_report $layout_dir/detail_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set_thread_count 4

# Each marker left by the router starts with its kind in the report.
proc router_violations {} {
  if {![file exists $::drc_report]} {
    error "the router wrote no report to $::drc_report"
  }
  set file [open $::drc_report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# ANTENNAS
# The kit's LEF states no antenna rules, so this is expected to find nothing. Should
# a later LEF bring rules, bridges on the upper layers cure them, since the kit has
# no diode cell, and the changed nets are routed again.
set antenna_nets [check_antennas -report_file $layout_dir/detail_route_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -verbose 1
  set antenna_nets [check_antennas -report_file $layout_dir/detail_route_antenna.rpt]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets still break the antenna rules"
  }
}
save_stage detail_route
set violations [router_violations]
puts "router violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations, see $drc_report"
}

# FILL
# Plain fill cells only, in every Vt, so that each gap takes the implant of its
# neighbours. Decap cells put in after routing can break the spacing to the wires
# above them.
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's
# patches. The netlist leaves out the taps and fill, which have no logic.
check_spares final
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $layout_dir/slb_final.v
puts "saved $layout_dir/final.odb, final.def and slb_final.v"

# TIMING ON EXTRACTED WIRES
read_extracted final
report_design_area
report_clock_skew -digits 1
report_stage_timing
