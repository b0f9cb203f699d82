# CELLS AND NETS
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repair also buffers with the clock inverters (CKINVDC), which on one placement of
# the 1.2 GHz grade stood between two flops of a chain.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# CHAINS AS STITCHED
# Each chain is traced in the database from its scan_in port, through the repeaters
# that repair may have added, to the gate in front of its scan_out port, so that the
# stage can run again from the placed database whatever the chain file says.
proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst $iterm]
      } elseif {$pin eq "A" && [is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match AND2* [[$inst getMaster] getName]]} {
        lappend found [list gate $inst $iterm]
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set taken [dict create]
  while 1 {
    set flops {}
    set gates {}
    foreach item [next_in_chain $net] {
      lassign $item kind inst iterm
      if {$kind eq "flop" && ![dict exists $taken $inst]} {
        lappend flops $item
      } elseif {$kind eq "gate" && [port_of_gate $inst] eq "scan_out\[$index\]"} {
        lappend gates $item
      }
    }
    if {[llength $flops] == 1 && [llength $gates] == 0} {
      set flop [lindex $flops 0 1]
      lappend members $flop
      dict set taken $flop 1
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $gates] == 1} {
      return [list $members [lindex $gates 0 2]]
    } else {
      error "chain $index is not a single path after [llength $members] flops"
    }
  }
}

# The port behind a gate, through the port buffer if there is one.
proc port_of_gate {gate} {
  set net [[$gate findITerm Y] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# NEW ORDER
# The flops of a chain are grouped by the net on their clock pin, a leaf of the tree
# or a clock gate's output, so that neighbours see the same clock edge and shift
# mode needs little hold padding. The groups are taken in the stitch's pattern by
# their centres, up the west half of the chain's span and down the east half, and
# a group is walked from the flop nearest the last one taken. The first and last
# flop stay where they are, so the wires to the ports keep their length and the
# chain still ends on a flop that is no synchroniser's first stage.
proc nearest_walk {insts from} {
  set order {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $insts]} {incr index} {
      lassign [inst_centre [lindex $insts $index]] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set from [inst_centre $inst]
    set insts [lreplace $insts $best $best]
  }
  return $order
}

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc leaf_changes {members} {
  set changes 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members $index-1]]} {
      incr changes
    }
  }
  return $changes
}

proc chain_length_um {members} {
  set length 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [inst_centre [lindex $members $index]] x1 y1
    lassign [inst_centre [lindex $members $index-1]] x0 y0
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [um $length]
}

proc leaf_order {members} {
  set first [lindex $members 0]
  set last [lindex $members end]
  set groups [dict create]
  set xs {}
  set top 0
  foreach flop [lrange $members 1 end-1] {
    dict lappend groups [leaf_of $flop] $flop
    lassign [inst_centre $flop] x y
    lappend xs $x
    set top [expr {max($top, $y)}]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]

  set keyed {}
  dict for {leaf flops} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      lassign [inst_centre $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set key [expr {$x < $middle ? $y : 2.0 * $top - $y}]
    if {$leaf eq [leaf_of $first]} {
      set key -inf
    } elseif {$leaf eq [leaf_of $last]} {
      set key inf
    }
    lappend keyed [list $key $leaf]
  }

  set order [list $first]
  foreach item [lsort -real -index 0 $keyed] {
    set leaf [lindex $item 1]
    lappend order {*}[nearest_walk [dict get $groups $leaf] [inst_centre [lindex $order end]]]
  }
  lappend order $last
  return $order
}

# REWIRING
# A scan input that takes a new neighbour moves to that flop's QN net. Repeaters
# left without a load on the old scan path are removed with their nets.
proc drop_idle_repeaters {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq "NULL" || ![is_repeater $driver]} {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set order_chains {}
set moved_inputs 0
set removed_before [llength [$block getInsts]]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lassign [trace_chain $index] members end_pin
  set order [leaf_order $members]
  if {[lsort $order] ne [lsort $members]} {
    error "chain $index lost or gained flops in the new order"
  }

  set old_nets {}
  for {set position 1} {$position < [llength $order]} {incr position} {
    set flop [lindex $order $position]
    set previous [lindex $order $position-1]
    set si [$flop findITerm SI]
    set qn_net [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $qn_net} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $qn_net
      incr moved_inputs
    }
  }
  foreach net $old_nets {
    drop_idle_repeaters $net
  }

  # The chain file names the cell that sets the polarity of the chain end: an
  # inverter if the path from the last flop to the gate inverts, else a buffer or
  # none, since repair may have removed the stitched parity buffer.
  set inverter none
  set buffer none
  set inversions 0
  set driver [net_driver [$end_pin getNet]]
  while {$driver ne "NULL" && [is_repeater $driver]} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set inverter $master
    } else {
      set buffer $master
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne [lindex $order end]} {
    error "chain $index: the scan output gate is not reached from the last flop through repeaters"
  }
  set end_cell [expr {$inversions % 2 ? $inverter : $buffer}]

  set clock [expr {$index == $scan_ts_chain ? $scan_ts_clock : $scan_core_clock}]
  lappend order_chains [list $index $clock $order $end_cell]
  puts [format "chain %2d: %4d flops, leaf changes %4d before, %4d after, flop to flop %6.0f um before, %6.0f um after" \
    $index [llength $order] [leaf_changes $members] [leaf_changes $order] \
    [chain_length_um $members] [chain_length_um $order]]
}
puts "scan inputs moved: $moved_inputs, idle repeaters removed: [expr {$removed_before - [llength [$block getInsts]]}]"

# CHAIN FILE
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_out_cell then the flops from scan_in to scan_out"
foreach chain $order_chains {
  lassign $chain index clock order end_cell
  puts $chain_file "$index $clock [llength $order] $end_cell [join [lmap flop $order {$flop getName}] { }]"
}
close $chain_file

estimate_parasitics -placement
