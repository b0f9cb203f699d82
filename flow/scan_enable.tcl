source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

foreach name {SCAN_ENABLE_STAGE SCAN_ENABLE_SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set stage $::env(SCAN_ENABLE_STAGE)

# DESIGN
# The routed block is timed on its extracted wires, a global-routed one on the
# wires of its routes.
switch $stage {
  final {
    load_corners final
    read_spef $layout_dir/final.spef
  }
  global_route {
    load_corners global_route
    estimate_parasitics -global_routing
  }
  default {
    error "no timing set-up for stage $stage"
  }
}

# SHIFT MODE
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]

# SCAN ENABLE PINS
# The spare flops' scan enables are tied low in their islands and are left out.
proc enable_pins {pattern} {
  set cells {}
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    if {![is_spare [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == SE"]
}

set kinds [dict create]
foreach pin [enable_pins SDF*] {
  dict set kinds [get_full_name $pin] "scan flop"
}
foreach pin [enable_pins ICG*] {
  dict set kinds [get_full_name $pin] "clock gate"
}
set pin_count [dict size $kinds]
if {$pin_count == 0} {
  error "no scan enable pin found on $stage"
}

# SLACK FROM SCAN_EN
# Every scan enable pin must be timed from scan_en for setup and for hold at
# both corners. A pin that no path reaches fails like a negative slack, because
# a case analysis left on scan_en hides every path.
set failures {}
puts [format "%-6s %-5s %-10s %9s %11s  %s" corner check kind timed "worst_ps" "worst endpoint"]
foreach corner {slow fast} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [dict create]
    set timed [dict create]
    set reached [dict create]
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "other"}]
      set slack [get_property $end slack]
      dict set reached $name 1
      dict incr timed $kind
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $name]
      }
    }
    foreach kind {"scan flop" "clock gate" other} {
      if {![dict exists $timed $kind]} {
        continue
      }
      lassign [dict get $worst $kind] slack name
      puts [format "%-6s %-5s %-10s %9d %11.1f  %s" $corner $check $kind [dict get $timed $kind] $slack $name]
      if {$slack < 0} {
        lappend failures [format "%s %s at %s: %.1f ps at %s" $kind $check $corner $slack $name]
      }
    }
    set missed 0
    set first ""
    dict for {name kind} $kinds {
      if {![dict exists $reached $name]} {
        if {$missed == 0} {
          set first $name
        }
        incr missed
      }
    }
    if {$missed > 0} {
      lappend failures "$missed of $pin_count scan enable pins untimed for $check at $corner, first $first"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "scan enable: FAIL on $stage, [llength $failures] findings"
}
puts "scan enable: pass on $stage, $pin_count scan enable pins timed from scan_en for setup and hold at slow and fast"
