# SLOW AND FAST CORNERS
# From the clock tree on, hold is repaired where it binds, at the fast corner, and
# setup at the slow one. The SRAM's single typical view serves both.
proc load_corners {previous} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [read_list $::tech_dir/libs_$corner.txt] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::layout_dir/$previous.odb
  apply_settings
}

# TIMING BEHIND THE TREE
# The port budgets count from the mean clock arrival, which the constraints measure
# only once the tree is built and the clocks are propagated.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::layout_dir/layout.sdc
  set_propagated_clock [all_clocks]
}

proc report_stage_timing {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# SLACK RECORD
# Each stage writes its worst setup slack and the setup slack of its 200 worst
# endpoints, worst corner of each, so that the stage margins can be checked against
# the extracted slack later.
proc write_slack_record {stage margin} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e29} {
      lappend slacks [list [get_full_name $pin] $slack]
    }
  }
  set slacks [lsort -real -index 1 $slacks]
  set path $::layout_dir/slack_$stage.tsv
  set file [open $path w]
  puts $file "# stage\t$stage"
  puts $file "# margin_ps\t$margin"
  puts $file [format "# worst_setup_ps\t%.2f" [lindex $slacks 0 1]]
  puts $file [format "# worst_hold_ps\t%.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $file "endpoint\tslack_ps"
  foreach item [lrange $slacks 0 199] {
    puts $file [format "%s\t%.2f" {*}$item]
  }
  close $file
  puts "slack record: $path, [llength $slacks] endpoints timed"
}

# TRIAL ROUTE
# Placement estimates miss the detours of long nets into the SRAM channels and to
# the ports, which cost those paths up to 95 ps against the routed block. The
# stages before routing therefore write their slack record on the wires of a trial
# global route, with the layer adjustments of the real one; the route is not kept.
proc trial_route_parasitics {} {
  source [file join $::flow_dir route_layers.tcl]
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# EXTRACTED WIRES
# A routed stage is timed on wires extracted with the platform's rules. The SPEF is
# read for both corners, since the kit has one set of rules.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::layout_dir/$name.spef
  read_spef $::layout_dir/$name.spef
}
