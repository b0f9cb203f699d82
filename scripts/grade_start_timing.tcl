# FAILING ENDPOINTS OF THE ROUTED BLOCK AT ONE CORNER AND MODE
# Times the routed netlist on its extracted wires with one SDC at one corner and
# writes every failing endpoint of one check (setup at the slow corner, hold at the
# fast one), with the figures of its worst path, to a TSV that
# scripts/grade_start_table.py reads. One session per corner and mode: the
# libraries of one corner only are read.
#
#   GRADE_LIBS     list of Liberty files, one a line (build/tech/libs_slow.txt)
#   GRADE_CORNER   corner label written to the TSV: ss or ff
#   GRADE_CHECK    setup or hold; by default setup at ss and hold at ff
#   GRADE_MODE     mode label written to the TSV: func or shift
#   GRADE_NETLIST  routed netlist (build/g1200/layout/slb_final.v)
#   GRADE_SPEF     extracted parasitics (build/g1200/layout/final.spef)
#   GRADE_SDC      constraints of the mode (constraints/slb_1200_func.sdc)
#   GRADE_OUT      TSV written
#   GRADE_TOP      top module, slb by default
#   GRADE_THREADS  timer threads, 4 by default
#
#   sta -no_init -no_splash -threads 4 -exit scripts/grade_start_timing.tcl
#
# Every error, a missing input, an empty design or a path that does not match its
# report ends the session with exit code 1 and no TSV.
#
# Columns, times in ps, per endpoint and its worst path (the timer's worst path to
# that endpoint for the check):
#   launch_latency_ps   clock arrival at the launching register or SRAM clock pin;
#                       for an input port, at the reference pin of its budget (the
#                       register nearest the mean clock arrival); 0 when unclocked
#   capture_latency_ps  clock arrival at the capturing clock pin; for an output
#                       port, at the reference pin of its budget
#   skew_ps             launch less capture latency
#   crpr_ps             clock reconvergence pessimism credited back to the check
#   port_in_ps          at an input port, its arrival less the launch latency (the
#                       budget and the modelled driver)
#   margin_ps           library setup or hold time, or the output budget at a port
#   stages              cell arcs of the data path, the launch arc (clock to Q or
#                       SRAM access) included
#   cell_ps, net_ps     sum of the cell arcs and of the net arcs of the data path
#   launch_arc_ps       the launch arc alone (clock to Q, or the SRAM access)
#   repeaters, repeater_ps  cell arcs of the data path through buffers and
#                       inverters (the timer's is_buffer, is_inverter), and their sum:
#                       the repeaters that a long or wide net was split with
#   max_net_ps, max_net the largest single net arc and its net
#   start_kind          sram (a fakeram_256x64 output), port, register or other
#   end_kind            sram (a fakeram_256x64 input), port, clock_gate, register
#                       or other

proc fail {message} {
  error "grade_start_timing: $message"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    fail "$name: cannot read $path"
  }
  return $path
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc f1 {value} {
  return [format %.1f $value]
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [[[$pin instance] cell] name]
}

proc inst_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

proc tsv_field {text} {
  return [string map {\t { } \n { }} $text]
}

proc main {} {
  set libs_list [need_file GRADE_LIBS]
  set corner [need GRADE_CORNER]
  set mode [need GRADE_MODE]
  set netlist [need_file GRADE_NETLIST]
  set spef [need_file GRADE_SPEF]
  set sdc [need_file GRADE_SDC]
  set out [need GRADE_OUT]
  set top [expr {[info exists ::env(GRADE_TOP)] ? $::env(GRADE_TOP) : "slb"}]
  set threads [expr {[info exists ::env(GRADE_THREADS)] ? $::env(GRADE_THREADS) : 4}]
  if {[info exists ::env(GRADE_CHECK)] && $::env(GRADE_CHECK) ne ""} {
    set check $::env(GRADE_CHECK)
  } else {
    switch -nocase $corner {
      ss - slow { set check setup }
      ff - fast { set check hold }
      default { fail "GRADE_CHECK is not set and corner $corner names no check" }
    }
  }
  if {$check ni {setup hold}} {
    fail "GRADE_CHECK must be setup or hold, not $check"
  }
  set side [expr {$check eq "setup" ? "max" : "min"}]
  package require json
  sta::set_thread_count $threads

  # DESIGN
  set libs {}
  set file [open $libs_list]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      lappend libs {*}$line
    }
  }
  close $file
  if {![llength $libs]} {
    fail "$libs_list lists no library"
  }
  foreach lib $libs {
    if {![file readable $lib]} {
      fail "library $lib is missing"
    }
    read_liberty $lib
  }
  read_verilog $netlist
  if {![link_design $top]} {
    fail "cannot link $top"
  }
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read the parasitic annotation report"
  }
  if {$unannotated > 0} {
    fail "$unannotated drivers have no parasitics from $spef"
  }

  # CONSTRAINTS
  # The port budgets count from the mean clock arrival, which the constraints
  # measure only on propagated clocks (/opt/signoff/sdc.tcl).
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {![llength [all_clocks]]} {
    fail "$sdc defines no clock"
  }
  # Reference pin of each clock's port budgets, as the constraints chose it.
  set reference [dict create]
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      dict set reference [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
    }
  }

  set registers [dict create]
  foreach instance [all_registers -cells] {
    dict set registers [get_full_name $instance] 1
  }

  # ENDPOINTS
  set timed 0
  set failing [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e29} {
      incr timed
      if {$slack < 0} {
        dict set failing [get_full_name $pin] $slack
      }
    }
  }
  if {$timed == 0} {
    fail "no endpoint timed for $check"
  }
  puts "endpoints timed for $check: $timed, failing: [dict size $failing]"

  # WORST PATH OF EACH FAILING ENDPOINT
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] >= 0} {
      continue
    }
    set name [get_full_name [$end pin]]
    if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
      dict set worst $name $end
    }
  }
  foreach name [dict keys $failing] {
    if {![dict exists $worst $name]} {
      fail "failing endpoint $name has no failing path"
    }
  }
  foreach name [dict keys $worst] {
    if {![dict exists $failing $name]} {
      fail "path to $name fails but its endpoint slack does not"
    }
  }
  set ends [dict values $worst]

  # The timer's own report of the same paths gives the clock paths and the
  # reconvergence credit. Path ends stay valid only until the next search, so the
  # report comes before any other timing command.
  set reports {}
  if {[llength $ends]} {
    sta::set_report_path_format json
    sta::redirect_string_begin
    sta::report_path_ends $ends
    set text [sta::redirect_string_end]
    sta::set_report_path_format full
    set at [string first "\{" $text]
    if {$at < 0} {
      fail "the path report holds no JSON"
    }
    set reports [dict get [::json::json2dict [string range $text $at end]] checks]
    if {[llength $reports] != [llength $ends]} {
      fail "path report has [llength $reports] paths for [llength $ends] endpoints"
    }
  }

  set rows {}
  foreach end $ends report $reports {
    set endpoint [get_full_name [$end pin]]
    if {[dict get $report endpoint] ne $endpoint} {
      fail "path report names [dict get $report endpoint] where $endpoint was expected"
    }
    set slack [ps [$end slack]]
    set role [$end check_role]
    set group [dict get $report path_group]

    # Data path, point by point, at the timer's full precision.
    set pins {}
    set arrivals {}
    foreach point [get_property $end points] {
      lappend pins [get_property $point pin]
      lappend arrivals [ps [sta::time_ui_sta [get_property $point arrival]]]
    }
    set source [dict get $report source_path]
    if {[llength $source] != [llength $pins]} {
      fail "$endpoint: path report has [llength $source] points, the path [llength $pins]"
    }
    set nets {}
    foreach pin $pins item $source {
      if {[dict get $item pin] ne [get_full_name $pin]} {
        fail "$endpoint: path report point [dict get $item pin] is not [get_full_name $pin]"
      }
      lappend nets [expr {[dict exists $item net] ? [dict get $item net] : ""}]
    }
    set start [lindex $pins 0]
    set startpoint [get_full_name $start]

    # Clocks.
    set launch_clock [expr {[dict exists $report source_clock] ? [dict get $report source_clock] : ""}]
    set capture_clock [expr {[dict exists $report target_clock] ? [dict get $report target_clock] : ""}]
    set launch_pin ""
    set launch_latency 0.0
    if {[dict exists $report source_clock_path] && [llength [dict get $report source_clock_path]]} {
      set item [lindex [dict get $report source_clock_path] end]
      set launch_pin [dict get $item pin]
      set launch_latency [ps [dict get $item arrival]]
    } elseif {$launch_clock ne "" && [$start is_top_level_port]} {
      if {![dict exists $reference $launch_clock]} {
        fail "$endpoint: input $startpoint is clocked by $launch_clock, which has no reference pin"
      }
      set vertex [lindex [[dict get $reference $launch_clock] vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || $path eq ""} {
        fail "$endpoint: no clock arrival at the reference pin of $launch_clock"
      }
      set launch_latency [ps [$path arrival]]
    }
    set capture_latency 0.0
    if {[dict exists $report target_clock_path] && [llength [dict get $report target_clock_path]]} {
      set capture_latency [ps [dict get [lindex [dict get $report target_clock_path] end] arrival]]
    }
    set crpr [ps [dict get $report crpr]]
    set margin [ps [dict get $report margin]]

    # Arcs: a launch arc from the clock pin, then between points a cell arc where
    # both pins are on one instance and a net arc elsewhere.
    set stages 0
    set cell 0.0
    set net 0.0
    set launch_arc 0.0
    set max_net 0.0
    set max_net_name ""
    set port_in 0.0
    set repeaters 0
    set repeater 0.0
    if {[$start is_top_level_port]} {
      set port_in [expr {[lindex $arrivals 0] - $launch_latency}]
    } elseif {$launch_pin ne ""} {
      set launch_arc [expr {[lindex $arrivals 0] - $launch_latency}]
      set cell $launch_arc
      incr stages
    }
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set from [lindex $pins $i-1]
      set to [lindex $pins $i]
      set delay [expr {[lindex $arrivals $i] - [lindex $arrivals $i-1]}]
      if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
        set cell [expr {$cell + $delay}]
        incr stages
        set view [[$to instance] liberty_cell]
        if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
          set repeater [expr {$repeater + $delay}]
          incr repeaters
        }
      } else {
        set net [expr {$net + $delay}]
        if {$delay > $max_net || $max_net_name eq ""} {
          set max_net $delay
          set max_net_name [lindex $nets $i]
        }
      }
    }

    set start_cell [cell_of $start]
    if {[$start is_top_level_port]} {
      set start_kind port
    } elseif {$start_cell eq "fakeram_256x64"} {
      set start_kind sram
    } elseif {$launch_pin ne ""} {
      set start_kind register
    } else {
      set start_kind other
    }
    set end_pin [$end pin]
    set end_cell [cell_of $end_pin]
    if {[$end_pin is_top_level_port]} {
      set end_kind port
    } elseif {$end_cell eq "fakeram_256x64"} {
      set end_kind sram
    } elseif {[string match "clock gating*" $role] || [string match ICG* $end_cell]} {
      set end_kind clock_gate
    } elseif {[dict exists $registers [inst_of $end_pin]]} {
      set end_kind register
    } else {
      set end_kind other
    }

    lappend rows [list $endpoint $mode $corner $check [format %.2f $slack] $startpoint $role $group \
      $launch_clock $capture_clock [f1 $launch_latency] [f1 $capture_latency] \
      [f1 [expr {$launch_latency - $capture_latency}]] [f1 $crpr] [f1 $port_in] [f1 $margin] \
      $stages [f1 $cell] [f1 $net] [f1 $launch_arc] $repeaters [f1 $repeater] [f1 $max_net] $max_net_name \
      $start_kind $end_kind $start_cell $end_cell [f1 [lindex $arrivals end]]]
  }
  set rows [lsort -real -index 4 $rows]

  # TSV
  set tns 0.0
  foreach row $rows {
    set tns [expr {$tns + [lindex $row 4]}]
  }
  set file [open $out.part w]
  puts $file "# grade_start_timing\t1"
  puts $file "# mode\t$mode"
  puts $file "# corner\t$corner"
  puts $file "# check\t$check"
  puts $file "# sdc\t$sdc"
  puts $file "# netlist\t$netlist"
  puts $file "# spef\t$spef"
  puts $file "# libs\t$libs_list"
  puts $file "# endpoints_timed\t$timed"
  puts $file "# endpoints_failing\t[llength $rows]"
  puts $file "# worst_slack_ps\t[format %.2f [expr {[llength $rows] ? [lindex $rows 0 4] : [ps [sta::worst_slack_cmd $side]]}]]"
  puts $file "# tns_ps\t[format %.2f $tns]"
  puts $file [join {endpoint mode corner check slack_ps startpoint role path_group launch_clock capture_clock
    launch_latency_ps capture_latency_ps skew_ps crpr_ps port_in_ps margin_ps stages cell_ps net_ps
    launch_arc_ps repeaters repeater_ps max_net_ps max_net start_kind end_kind start_cell end_cell arrival_ps} \t]
  foreach row $rows {
    puts $file [join [lmap field $row {tsv_field $field}] \t]
  }
  puts $file "# end\t[llength $rows]"
  close $file
  file rename -force $out.part $out
  puts "grade_start_timing: $mode $corner $check: $timed endpoints timed, [llength $rows] failing, written to $out"
}

if {[catch {
  main
} message]} {
  puts stderr "Error: $message"
  puts stderr $::errorInfo
  exit 1
}
exit 0
