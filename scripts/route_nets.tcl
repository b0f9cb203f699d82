source [file join [file dirname [info script]] .. flow layout_setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# Wire of the nets on the worst paths: the nets of the 200 worst endpoints on
# extracted wires, measured as routed in the final stage and as the global route
# left them.
set stage $::env(ROUTE_NETS_STAGE)
set net_list $::env(ROUTE_NETS_LIST)
set out $::env(ROUTE_NETS_OUT)

switch $stage {
  final {
    load_corners final
    read_spef $layout_dir/final.spef
    read_tree_constraints
    set slacks {}
    foreach pin [sta::endpoints] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 1e29} {
        lappend slacks [list $pin $slack]
      }
    }
    set nets [dict create]
    set file [open $net_list w]
    foreach item [lrange [lsort -real -index 1 $slacks] 0 199] {
      set endpoint [lindex $item 0]
      set path [find_timing_paths -to $endpoint -path_delay max]
      set hops 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        dict set nets [get_full_name $net] 1
        puts $file "[get_full_name $endpoint]\t[get_full_name $net]"
        incr hops
      }
      if {$hops == 0} {
        error "no nets found on the path to [get_full_name $endpoint]"
      }
    }
    close $file
    report_wire_length -net [dict keys $nets] -detailed_route -verbose -file $out
  }
  global_route {
    read_libraries
    read_db $layout_dir/global_route.odb
    set nets [dict create]
    set file [open $net_list]
    while {[gets $file line] >= 0} {
      dict set nets [lindex [split $line \t] 1] 1
    }
    close $file
    report_wire_length -net [dict keys $nets] -global_route -verbose -file $out
  }
  default {
    error "no stage $stage"
  }
}
