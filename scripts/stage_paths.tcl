source [file join [file dirname [info script]] .. flow layout_setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# The worst setup path to each listed endpoint, point by point, as a stage times it
# and as the routed block times it on extracted wires.
set stage $::env(STAGE_NAME)

switch $stage {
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
  final {
    load_corners final
    read_spef $layout_dir/final.spef
    read_tree_constraints
  }
  default {
    error "no timing set-up for stage $stage"
  }
}

set out [open $::env(STAGE_PATHS_OUT) w]
set list [open $::env(STAGE_PATHS_LIST)]
while {[gets $list line] >= 0} {
  set name [lindex [split $line \t] 0]
  if {$name eq "endpoint"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "endpoint $name not found on stage $stage"
  }
  set path [find_timing_paths -to $pin -path_delay max]
  puts $out [format "end\t%s\t%.3f\t%.3f" $name [get_property $path slack] [get_property $path required]]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    puts $out [format "point\t%s\t%.3f\t%s" [get_full_name $point_pin] [get_property $point arrival] \
      [get_property $point_pin direction]]
  }
}
close $list
close $out
puts "stage paths: $stage written to $::env(STAGE_PATHS_OUT)"
