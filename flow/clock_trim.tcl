source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners final
read_spef $layout_dir/final.spef
read_tree_constraints

# CLOCK SKEW TRIM
# On the routed and extracted block, a leaf buffer whose registers come out far
# from the mean arrival at the slow corner takes the same buffer one Vt faster
# (RVT, LVT, SLVT) where they are late and one slower where they are early. The
# flavours share their layout and pins, so no wire changes and the extracted
# wires stay valid. The tree builder leaves the branches behind clock gates up
# to 25 ps late once routed, which no setting of the builder moved.
set trim_clock [get_clocks clk_core]
set trim_flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

proc trim_arrivals {clock} {
  set leaves [dict create]
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] isBlock]} {
      continue
    }
    set time [clock_arrival $pin $clock slow]
    if {$time eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1} {
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    error "clock trim: [get_name $clock] reaches no register"
  }
  return [list $leaves $times]
}

proc trim_master {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    error "clock trim: no library cell $name"
  }
  return [lindex $cells 0]
}

set trim_swaps 0

# INSERTION
# Where the registers' mean arrival is over clock_trim_insertion, the top levels
# of the tree take SLVT first, and the leaves are trimmed after.
set trunk_cells {}
set level_nets [get_nets -of_objects [get_ports [get_full_name [get_property $trim_clock sources]]]]
for {set level 0} {$level < $clock_trim_trunk_levels} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend trunk_cells $cell
        lappend next_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  set level_nets $next_nets
}
lassign [trim_arrivals $trim_clock] leaves times
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
if {$mean > $clock_trim_insertion} {
  set trunk_swaps 0
  foreach cell $trunk_cells {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $master]} {
      replace_cell $cell [trim_master [string range $master 0 end-1]SL]
      incr trunk_swaps
    }
  }
  incr trim_swaps $trunk_swaps
  lassign [trim_arrivals $trim_clock] leaves times
  set new_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "skew trim trunk: mean %.1f ps over %.0f, %d of %d trunk buffers to SLVT, mean now %.1f ps, skew %.1f ps" \
    $mean $clock_trim_insertion $trunk_swaps [llength $trunk_cells] $new_mean \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

for {set round 0} {$round <= 3} {incr round} {
  lassign [trim_arrivals $trim_clock] leaves times
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "skew trim round %d: skew %.1f ps (%.1f to %.1f, mean %.1f), %d buffers swapped so far" \
    $round [expr {$high - $low}] $low $high $mean $trim_swaps]
  if {$high - $low <= $clock_trim_skew || $round == 3} {
    break
  }

  # Leaves whose latest register lies past half the aim above the mean go faster,
  # those whose earliest lies as far below it go slower.
  set changes {}
  dict for {leaf leaf_times} $leaves {
    set master [get_property [get_cells $leaf] ref_name]
    if {![string match BUF* $master]} {
      continue
    }
    if {[tcl::mathfunc::max {*}$leaf_times] - $mean > $clock_trim_skew / 2.0} {
      set step 1
    } elseif {$mean - [tcl::mathfunc::min {*}$leaf_times] > $clock_trim_skew / 2.0} {
      set step -1
    } else {
      continue
    }
    set flavour [string range $master [string last _ASAP7 $master] end]
    set index [lsearch -exact $trim_flavours $flavour]
    if {$index >= 0} {
      incr index $step
    }
    if {$index >= 0 && $index < [llength $trim_flavours]} {
      set base [string range $master 0 end-[string length $flavour]]
      lappend changes [list $leaf $base[lindex $trim_flavours $index]]
    }
  }
  if {[llength $changes] == 0} {
    break
  }
  foreach change $changes {
    lassign $change leaf master
    replace_cell [get_cells $leaf] [trim_master $master]
  }
  incr trim_swaps [llength $changes]
}

# FINAL VIEWS
# The swaps change masters only, so the database, DEF and netlist are written
# again over the routed ones and the extracted wires still hold.
check_spares final
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat $tap_master $fill_masters] $layout_dir/slb_final.v
puts "saved $layout_dir/final.odb, final.def and slb_final.v with $trim_swaps clock buffers swapped"

# TIMING ON EXTRACTED WIRES
report_stage_timing
source [file join [file dirname [info script]] report_clock.tcl]
write_slack_record detail_route 0
