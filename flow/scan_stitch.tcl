source [file join [file dirname [info script]] layout_setup.tcl]

load_stage place_global

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc add_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN FLOPS BY CLOCK
# The spare flops stay out of the chains: their scan inputs and enables are tied
# low in their islands, and they are left out here by name.
set flops [dict create]
foreach clock [list $scan_core_clock $scan_ts_clock] {
  dict set flops $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare [$inst getName]]} {
      dict lappend flops $clock $inst
    }
  }
}
set scan_total 0
set spare_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[is_spare [$inst getName]]} {
      incr spare_total
    } else {
      incr scan_total
    }
  }
}
puts "spare scan flops left out of the chains: $spare_total"
set core_flops [dict get $flops $scan_core_clock]
set ts_flops [dict get $flops $scan_ts_clock]
if {[llength $core_flops] + [llength $ts_flops] != $scan_total} {
  error "of $scan_total scan flops, [llength $core_flops] are on $scan_core_clock and [llength $ts_flops] on $scan_ts_clock"
}
puts "scan flops: [llength $core_flops] on $scan_core_clock, [llength $ts_flops] on $scan_ts_clock"

# FIRST STAGES OF SYNCHRONISERS
# A flop whose data comes from the other clock is the first stage of a synchroniser.
# The clk_ts side is small, so both directions are traced from its flops.
set first_stages [dict create]
foreach inst $ts_flops {
  set name [$inst getName]
  foreach cell [get_cells -quiet -of_objects [get_fanout -from [get_pins $name/QN] -endpoints_only -flat]] {
    set receiver [$block findInst [get_full_name $cell]]
    if {[lsearch -exact $core_flops $receiver] >= 0} {
      dict set first_stages [$receiver getName] 1
    }
  }
  foreach cell [get_cells -quiet -of_objects [get_fanin -to [get_pins $name/D] -startpoints_only -flat]] {
    set sender [$block findInst [get_full_name $cell]]
    if {[lsearch -exact $core_flops $sender] >= 0} {
      dict set first_stages $name 1
    }
  }
}
puts "synchroniser first stages: [dict size $first_stages]"
foreach name [dict keys $first_stages] {
  puts "  $name"
}

# CHAIN ORDER BY LOCATION
# The core flops are split into vertical stripes of equal count, one a chain, west to
# east. A chain climbs the west half of its stripe and comes down the east half, so
# that it starts and ends near the scan pins on the south edge.
proc stripe_order {insts} {
  set points {}
  foreach inst $insts {
    lappend points [concat [list $inst] [centre $inst]]
  }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set up [lsort -real -increasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $points $half end]]
  set order {}
  foreach point [concat $up $down] {
    lappend order [lindex $point 0]
  }
  return $order
}

# A chain may not end on a first stage, whose output would reach scan_out untimed
# through a crossing; such a flop moves ahead of the last ordinary one.
proc fix_chain_end {order} {
  global first_stages
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchroniser first stages"
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

set core_chains [expr {$scan_chain_count - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -real -index 1 $by_x]
set base [expr {[llength $core_flops] / $core_chains}]
set extra [expr {[llength $core_flops] % $core_chains}]
set start 0
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  foreach item [lrange $by_x $start [expr {$start + $length - 1}]] {
    lappend members [lindex $item 0]
  }
  incr start $length
  lappend chains [list $chain $scan_core_clock [fix_chain_end [stripe_order $members]]]
}

# The clk_ts chain is short; it runs from its scan input to each nearest flop in turn.
set pin_box [[$block findBTerm "scan_in\[$scan_ts_chain\]"] getBBox]
set here [list [um [$pin_box xMin]] [um [$pin_box yMin]]]
set left $ts_flops
set order {}
while {[llength $left] > 0} {
  set best 0
  set best_distance inf
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [centre [lindex $left $index]] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set flop [lindex $left $best]
  lappend order $flop
  set here [centre $flop]
  set left [lreplace $left $best $best]
}
lappend chains [list $scan_ts_chain $scan_ts_clock [fix_chain_end $order]]

# SCAN OUTPUT GATES
# Each scan_out port is driven by a gate from the netlist that ANDs the chain end
# with test_mode. The chain-end input comes tied low and takes the last flop here.
set test_mode_port test_mode
set test_mode_net [[$block findBTerm $test_mode_port] getNet]

proc scan_gate {index} {
  set net [port_net "scan_out\[$index\]"]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match AND2* [[[lindex $drivers 0] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by one AND2 gate"
  }
  return [lindex $drivers 0]
}

# Placement may have buffered test_mode on its way to the gates.
proc from_test_mode {net} {
  global test_mode_net
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    if {$net eq $test_mode_net} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc chain_end_pin {gate} {
  set on_mode {}
  set others {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[from_test_mode [$iterm getNet]]} {
      lappend on_mode $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $on_mode] != 1 || [llength $others] != 1} {
    error "[$gate getName] does not take test_mode on one input and a free chain end on the other"
  }
  return [lindex $others 0]
}

# A tie cell left with no load goes too.
proc remove_idle_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 &&
      [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# STITCHING
# ASAP7's scan flops have only QN, so every stage inverts the shifted bit. A chain of
# odd length ends in an inverter and one of even length in a buffer ahead of its
# gate, so that scan_out repeats scan_in after as many cycles as the chain is long.
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_out_cell then the flops from scan_in to scan_out"
foreach chain $chains {
  lassign $chain index clock members
  set length [llength $members]

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [net_of $flop QN]
  }

  set cell [expr {$length % 2 ? $scan_out_inverter : $scan_out_buffer}]
  set last [lindex $members end]
  set output [add_cell $cell scan_out_drive_$index [centre $last]]
  [$output findITerm A] connect $previous

  set gate [scan_gate $index]
  set end_pin [chain_end_pin $gate]
  set tie_net [$end_pin getNet]
  if {$tie_net ne "NULL"} {
    $end_pin disconnect
    remove_idle_tie $tie_net
  }
  set end_net [odb::dbNet_create $block scan_end_$index]
  [$output findITerm Y] connect $end_net
  $end_pin connect $end_net

  # Sign-off wants a buffer at every port, and the port buffering after placement
  # passes scan_out by, since test_mode holds it constant in the flow. The gate
  # gets its own buffer here, and both are kept from repair, which removes
  # buffers on such paths.
  set port_net [port_net "scan_out\[$index\]"]
  set gate_net [odb::dbNet_create $block scan_gate_$index]
  set gate_output [$gate findITerm Y]
  $gate_output disconnect
  $gate_output connect $gate_net
  set port_buffer [add_cell $scan_out_buffer scan_out_port_$index [centre $gate]]
  [$port_buffer findITerm A] connect $gate_net
  [$port_buffer findITerm Y] connect $port_net
  $gate setDoNotTouch 1
  $port_buffer setDoNotTouch 1

  puts $chain_file "$index $clock $length [[$output getMaster] getName] [join [lmap flop $members {$flop getName}] { }]"
  puts [format "chain %2d on %-8s %5d flops, ends in %s" $index $clock $length [[$output getMaster] getName]]
}
close $chain_file

# SCAN ENABLE TREE
# Runs of flops along each chain share a leaf buffer at their centre, the leaf
# buffers of a chain share a trunk buffer at theirs, and the trunks hang on a root
# buffer at the port.
set pin_box [[$block findBTerm $scan_en_port] getBBox]
set root_net [odb::dbNet_create $block ${scan_en_port}_root]
set root [add_cell $scan_en_root_buffer ${scan_en_port}_root_buffer \
  [list [um [$pin_box xMin]] [um [$pin_box yMax]]]]
[$root findITerm A] connect [port_net $scan_en_port]
[$root findITerm Y] connect $root_net

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

foreach chain $chains {
  lassign $chain index clock members
  set trunk_net [odb::dbNet_create $block ${scan_en_port}_$index]
  set leaves {}
  for {set start 0} {$start < [llength $members]} {incr start $scan_en_leaf_fanout} {
    set group [lrange $members $start [expr {$start + $scan_en_leaf_fanout - 1}]]
    set leaf_name ${scan_en_port}_${index}_[llength $leaves]
    set leaf_net [odb::dbNet_create $block $leaf_name]
    set leaf [add_cell $scan_en_leaf_buffer ${leaf_name}_buffer [centroid $group]]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $group {
      [$flop findITerm SE] connect $leaf_net
    }
    lappend leaves $leaf
  }
  set trunk [add_cell $scan_en_trunk_buffer ${scan_en_port}_${index}_buffer [centroid $leaves]]
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net
}

global_connect
save_stage scan_stitch
