# Run alone, it times a saved stage (CLOCK_REPORT_STAGE, clock_tree by default);
# sourced by a stage, it reports the design that stage has loaded.
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] layout_setup.tcl]
  source [file join [file dirname [info script]] corners.tcl]
  set report_stage clock_tree
  if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    set report_stage $::env(CLOCK_REPORT_STAGE)
  }
  load_corners $report_stage
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    read_extracted report_clock_$report_stage
  } else {
    estimate_parasitics -placement
  }
  read_tree_constraints
}

# PORT REGISTERS
# Registers that take data from an input or drive an output. Clock ports, ports held
# by case analysis and the scan enable, which only shift mode times, are left out.
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[get_full_name [get_property $clock sources]]
}
set port_registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_sources || $name eq $::scan_en_port ||
      [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach cell [get_cells -quiet -of_objects $pins] {
    dict set port_registers [get_full_name $cell] 1
  }
}

# FIGURES
# One line of name and value pairs for each clock and corner, times in ps.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      if {[$iterm getNet] ne "NULL" && [get_property $pin is_register_clock] &&
          $clock_name in [lmap one [get_property $pin clocks] {get_name $one}]} {
        lappend macro_pins $pin
      }
    }
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      set time [clock_arrival $pin $clock $corner]
      if {$time ne ""} {
        lappend arrivals [list [get_full_name $pin] $time]
      }
    }
    if {[llength $arrivals] == 0} {
      error "$clock_name reaches no register at the $corner corner"
    }
    set times [lmap item $arrivals {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]

    set port_count 0
    set port_offset 0.0
    set port_worst -
    foreach item $arrivals {
      lassign $item name time
      if {[dict exists $port_registers [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        incr port_count
        if {abs($time - $mean) > $port_offset} {
          set port_offset [expr {abs($time - $mean)}]
          set port_worst $name
        }
      }
    }
    puts [format "clock %s corner %s sinks %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f skew_ps %.1f port_registers %d port_offset_ps %.1f port_worst %s" \
      $clock_name $corner [llength $arrivals] $low $mean $high [expr {$high - $low}] \
      $port_count $port_offset $port_worst]

    if {[llength $macro_pins] > 0} {
      set offsets {}
      foreach pin $macro_pins {
        set time [clock_arrival $pin $clock $corner]
        if {$time eq ""} {
          error "[get_full_name $pin] has no $clock_name arrival at the $corner corner"
        }
        lappend offsets [expr {$time - $mean}]
      }
      set slews [lmap pin $macro_pins {get_property $pin slew_max_rise}]
      puts [format "macro_clock %s corner %s pins %d offset_min_ps %.1f offset_max_ps %.1f slew_max_ps %.1f" \
        $clock_name $corner [llength $macro_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        [tcl::mathfunc::max {*}$slews]]
    }
  }

  set slew_worst 0.0
  set slew_pin -
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
  puts [format "clock_slew %s corner slow max_ps %.1f pin %s" $clock_name $slew_worst $slew_pin]
}
