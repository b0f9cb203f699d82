source [file join [file dirname [info script]] layout_setup.tcl]

load_stage detail_place

# TIMING AT THE SLOW CORNER
# The derates and the setup uncertainty come with the constraints. Clocks are still
# ideal.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators


# The paths that the floorplan stretches: into the SRAMs and out of them.
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]]
report_checks -path_delay max -to [get_pins $sram_pins -filter "direction == input"] -format end -digits 1
report_checks -path_delay max -through [get_pins $sram_pins -filter "direction == output"] -digits 1

# SIZE
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "placed cells without taps: $cells"

# ROUTING ESTIMATE
# A global route of the placed block, to judge congestion; nothing is saved.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/detail_place_congestion.rpt

# SLACK RECORD
# The placement stage's own prediction on the wires of that route, kept beside the
# later stages' records for the stage margin against extracted slack.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
write_slack_record detail_place $place_setup_margin
