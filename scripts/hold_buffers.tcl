foreach name {HOLD_DEF HOLD_LEFS HOLD_LIBS HOLD_SDC HOLD_SPEF HOLD_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# DESIGN
# The fast libraries give the corner where hold is closed.
foreach lef [read_lines $::env(HOLD_LEFS)] {
  read_lef $lef
}
foreach lib [read_lines $::env(HOLD_LIBS)] {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# HOLD BUFFERS
# The repair names every buffer it adds for hold hold<N>, and no other stage uses
# that name, so the name alone picks them out. Their masters are counted too.
set hold_buffers [dict create]
set masters [dict create]
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    dict set hold_buffers [get_full_name $cell] $cell
    dict incr masters [get_property $cell ref_name]
  }
}
puts "hold buffers: [dict size $hold_buffers] of [llength [get_cells *]] instances"
dict for {master count} $masters {
  puts "  $master $count"
}
if {[dict size $hold_buffers] == 0} {
  error "no hold buffers in $::env(HOLD_DEF)"
}

# SINKS
# A buffer's sinks are the pins that its chain of hold buffers ends on. The class
# goes by the first kind found in the order scan input, SRAM pin, output port,
# scan enable, anything else (functional).
proc loads_of {cell} {
  set loads {}
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    foreach net [get_nets -quiet -of_objects $output] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend loads [list pin $pin]
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
        lappend loads [list port $port]
      }
    }
  }
  return $loads
}

proc sinks_of {cell} {
  global hold_buffers
  set sinks {}
  set queue [list $cell]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach load [loads_of $cell] {
      lassign $load type object
      if {$type eq "port"} {
        lappend sinks $load
        continue
      }
      set load_cell [get_cells -of_objects $object]
      if {[dict exists $hold_buffers [get_full_name $load_cell]]} {
        lappend queue $load_cell
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc sink_kind {sink} {
  lassign $sink type pin
  if {$type eq "port"} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeram_256x64"} {
    return sram
  }
  switch -- [get_property $pin lib_pin_name] {
    SI {return scan}
    SE {return scan_enable}
  }
  return functional
}

# SKEW
# Each padded endpoint is timed by its worst hold path at the fast corner, and
# the skew is that check's clock skew as the timer gives it: the capture clock's
# late arrival at its register less the launch clock's early arrival at its own,
# plus the 8 ps hold uncertainty and the reconvergence credit. A positive skew is
# what the buffers pad. For a scan input the launching flop is the chain
# neighbour. A path launched at an input port (scan_in, in_data) counts apart,
# since its launch clock is ideal. A port has no clock leaf.
proc leaf_of {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  set net [get_nets -quiet -of_objects $clock_pins]
  return [expr {[llength $net] == 1 ? [get_full_name $net] : ""}]
}

set sink_lists [dict create]
set endpoints [dict create]
dict for {name cell} $hold_buffers {
  set sinks [sinks_of $cell]
  dict set sink_lists $name $sinks
  foreach sink $sinks {
    lassign $sink type pin
    if {$type eq "pin"} {
      dict set endpoints [get_full_name $pin] [list [sink_kind $sink] $pin]
    }
  }
}

set out [open $::env(HOLD_OUT) w]
puts $out "class\tendpoint\tstartpoint\tskew_ps\thold_slack_ps\tsame_leaf"
set endpoint_class [dict create]
set skews [dict create]
set same_leaf [dict create]
set untimed [dict create]
dict for {name item} $endpoints {
  lassign $item class pin
  set path_ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {[llength $path_ends] == 0} {
    dict set endpoint_class $name $class
    dict incr untimed $class
    continue
  }
  set path_end [lindex $path_ends 0]
  set start [get_property $path_end startpoint]
  set start_leaf [leaf_of $start]
  if {$class in {scan functional} && $start_leaf eq ""} {
    set class input
  }
  dict set endpoint_class $name $class
  set skew [expr {-[sta::time_sta_ui [$path_end clk_skew]]}]
  set slack [sta::time_sta_ui [$path_end slack]]
  set shared [expr {$start_leaf ne "" && $start_leaf eq [leaf_of $pin]}]
  dict lappend skews $class $skew
  dict incr same_leaf $class $shared
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $class $name [get_full_name $start] \
    $skew $slack $shared]
}
close $out

# CLASSES
# A buffer takes the class of its sinks, the first found in the order below.
set class_order {scan sram port scan_enable functional input}
set class_title [dict create scan "scan shift (SI)" sram "SRAM inputs" port "output ports" \
  scan_enable "scan enable (SE)" functional "functional (D and others)" input "from input ports"]
set buffer_count [dict create]
set direct_si 0
dict for {name sinks} $sink_lists {
  set classes {}
  foreach sink $sinks {
    lassign $sink type object
    lappend classes [expr {$type eq "port" ? "port" : [dict get $endpoint_class [get_full_name $object]]}]
  }
  foreach class $class_order {
    if {[lsearch -exact $classes $class] >= 0} {
      dict incr buffer_count $class
      break
    }
  }
  foreach load [loads_of [dict get $hold_buffers $name]] {
    lassign $load type object
    if {$type eq "pin" && [get_property $object lib_pin_name] eq "SI"} {
      incr direct_si
      break
    }
  }
}

# TABLE
proc percentile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max($index, 0)}]]
}

puts ""
puts [format "%-28s %8s %9s %10s %10s %10s %10s %10s" class buffers endpoints "mean skew" "median" "90%" "max" "same leaf"]
set total 0
foreach class $class_order {
  set count [expr {[dict exists $buffer_count $class] ? [dict get $buffer_count $class] : 0}]
  incr total $count
  set values {}
  if {[dict exists $skews $class]} {
    set values [lsort -real [dict get $skews $class]]
  }
  if {[llength $values] == 0} {
    if {$count > 0} {
      puts [format "%-28s %8d %9s" [dict get $class_title $class] $count "-"]
    }
    continue
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set shared [dict get $same_leaf $class]
  puts [format "%-28s %8d %9d %10.1f %10.1f %10.1f %10.1f %9.0f%%" [dict get $class_title $class] $count \
    [llength $values] [expr {$sum / [llength $values]}] [percentile $values 0.5] [percentile $values 0.9] \
    [lindex $values end] [expr {100.0 * $shared / [llength $values]}]]
}
puts [format "%-28s %8d" total $total]
puts "hold buffers driving a scan input directly: $direct_si"
dict for {class count} $untimed {
  puts "endpoints without a hold path: $class $count"
}
puts "skew in ps at the fast corner, as the hold check of the worst path sees it (uncertainty included)"
