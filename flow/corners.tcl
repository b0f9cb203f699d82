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

# HOLD REPAIR THAT KEEPS SETUP
# The hold repair judges the setup slack of a driver's hold-critical loads by the
# best of them, so a buffer at a shared driver can slow a long path that shares
# the net (88 ps on an age register path). Buffers that cost any path more than
# hold_setup_loss of setup slack, where that path keeps less than
# hold_setup_watch, are taken out, their driver nets are held, and the repair
# runs again, which then pads the branch behind the shared net.
proc endpoint_slacks {{kind slack_max}} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < 1e29} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

proc setup_losses {before} {
  set losses {}
  foreach pin [sta::endpoints] {
    set endpoint [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {[dict exists $before $endpoint] && [string is double -strict $slack] && $slack < 1e29} {
      set loss [expr {[dict get $before $endpoint] - $slack}]
      if {$loss > 0.005} {
        lappend losses [list $endpoint $loss $slack $pin]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $losses]
}

proc repair_hold_keeping_setup {setup_margin hold_margin} {
  set before [endpoint_slacks]

  # Endpoints that need hold padding pay for it themselves, which the repair
  # bounds by the setup margin. Only the others are watched.
  set padded [dict create]
  dict for {endpoint slack} [endpoint_slacks slack_min] {
    if {$slack < $hold_margin} {
      dict set padded $endpoint 1
    }
  }
  set old_cells [dict create]
  foreach cell [get_cells *] {
    dict set old_cells [get_full_name $cell] 1
  }
  set held_nets {}
  set taken_back 0
  for {set round 1} {$round <= 4} {incr round} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set losses [setup_losses $before]
    set culprits [dict create]
    foreach item $losses {
      lassign $item endpoint loss slack pin
      if {$loss <= $::hold_setup_loss} {
        break
      }
      if {$slack >= $::hold_setup_watch || [dict exists $padded $endpoint]} {
        continue
      }
      set path [find_timing_paths -to $pin -path_delay max]
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port]} {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $point_pin]]
        if {![dict exists $old_cells $cell] && [string match hold* $cell]} {
          dict set culprits $cell 1
        }
      }
    }
    if {[dict size $culprits] == 0} {
      break
    }
    set nets {}
    foreach cell [dict keys $culprits] {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $cell/A]]]
    }
    puts [format "hold repair round %d: %d buffers cost setup past %.0f ps, taken out" \
      $round [dict size $culprits] $::hold_setup_loss]
    remove_buffers {*}[dict keys $culprits]
    incr taken_back [dict size $culprits]
    foreach net $nets {
      set net [get_nets -quiet $net]
      if {$net ne ""} {
        set_dont_touch $net
        lappend held_nets $net
      }
    }
  }
  # A hold miss that only the shared driver can pad is padded there after all.
  foreach net $held_nets {
    unset_dont_touch $net
  }
  if {$taken_back > 0} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  set losses [setup_losses $before]
  set worst [lindex $losses 0]
  set watched {}
  foreach item $losses {
    if {[lindex $item 2] < $::hold_setup_watch && ![dict exists $padded [lindex $item 0]]} {
      set watched $item
      break
    }
  }
  if {$worst eq ""} {
    set worst [list none 0.0 0.0]
  }
  if {$watched eq ""} {
    set watched [list none 0.0 0.0]
  }
  puts [format "hold repair setup loss: %.1f ps worst at %s (padded for hold: %s)" \
    [lindex $worst 1] [lindex $worst 0] [expr {[dict exists $padded [lindex $worst 0]] ? "yes" : "no"}]]
  puts [format "hold repair setup loss on watched paths: %.1f ps worst at %s, %.1f ps left; %d buffers taken back" \
    [lindex $watched 1] [lindex $watched 0] [lindex $watched 2] $taken_back]
}

# ARRIVAL AT A CLOCK PIN
# Midway between the early and the late rising edge, less the edge's own time.
proc clock_arrival {pin clock corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}
