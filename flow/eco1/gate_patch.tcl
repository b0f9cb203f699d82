# Gate patch of ECO 1 (instance drain) on the routed netlist of release 1.1.
# Each edit finds its nets from register pins and the cells between them, checks
# that the structure is the one it expects, and adds or rewires a few gates. The
# new cells are named eco1_* and get no location here.

# QUERIES
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_added {}
set eco_rewired {}

proc eco_fail {message} {
  error "gate patch: $message"
}

# Registers keep their RTL names up to the '$' that synthesis appends. The
# database escapes their brackets.
proc plain_name {inst} {
  return [string map [list "\\" ""] [$inst getName]]
}

set eco_registers [dict create]
foreach inst [$eco_block getInsts] {
  set name [plain_name $inst]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend eco_registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register_net {name pin} {
  if {![dict exists $::eco_registers $name]} {
    eco_fail "no register $name"
  }
  set insts [dict get $::eco_registers $name]
  if {[llength $insts] != 1} {
    eco_fail "[llength $insts] registers named $name"
  }
  set iterm [[lindex $insts 0] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "$name has no net on $pin"
  }
  return [$iterm getNet]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "[$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  eco_fail "[$inst getName] drives nothing"
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is open"
  }
  return [$iterm getNet]
}

proc expect_master {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    eco_fail "$what: [$inst getName] is $master, expected $pattern"
  }
}

proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]
}

# Registers (name up to the '$') whose D or enable a net reaches through logic
proc reached_registers {net} {
  set found [dict create]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        set name [plain_name $inst]
        set cut [string first "\$" $name]
        if {$cut > 0} {
          set name [string range $name 0 [expr {$cut - 1}]]
        }
        dict set found [regsub -all {\[[0-9]+\]} $name {[]}] 1
      } else {
        lappend queue [output_net $inst]
      }
    }
  }
  return [lsort [dict keys $found]]
}

proc all_match {names pattern} {
  if {[llength $names] == 0} {
    return 0
  }
  foreach name $names {
    if {![string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# EDITS
proc add_gate {name master inputs} {
  set cell [$::eco_db findMaster $master]
  if {$cell eq "NULL"} {
    eco_fail "no master $master"
  }
  set inst [odb::dbInst_create $::eco_block $cell $name]
  set net [odb::dbNet_create $::eco_block ${name}_out]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::eco_added [list $name $master [$net getName]]
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_rewired [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$net getName]]
}

# DECODE OF HEALTH_DRAIN (0xF)
# The operation bits are registers with inverted outputs only. drain_op is the bare
# decode, for the configuration unit's registers, which load behind their own clock
# gate; drain_request adds s6_cfg_valid for the ring.
set op_bits {}
foreach bit {0 1 2 3} {
  lappend op_bits [register_net "u_payload.g_stage\[6\].data_q\[$bit\]" QN]
}
set drain_op [add_gate eco1_drain_op NOR4xp75_ASAP7_75t_R \
  [list A [lindex $op_bits 0] B [lindex $op_bits 1] C [lindex $op_bits 2] D [lindex $op_bits 3]]]

set cfg_valid_n [register_net "u_payload.stage_config\[6\]" QN]
set cfg_valid ""
foreach iterm [input_loads $cfg_valid_n] {
  if {[string match INV* [master_of $iterm]]} {
    lappend cfg_valid [output_net [$iterm getInst]]
  }
}
if {[llength $cfg_valid] != 1} {
  eco_fail "expected one inverter on s6_cfg_valid, found [llength $cfg_valid]"
}
set drain_request [add_gate eco1_drain_request AND2x2_ASAP7_75t_R [list A $drain_op B $cfg_valid]]

# RESULT CODE
# The ERROR bit of the ring's result is (add or remove) and an instance out of range.
# A drain joins add and remove in the ERROR and BUSY terms, and not in the health
# write.
set error_gate [[driver_of [register_net "u_ring.s7_cfg_result\[1\]" D]] getInst]
expect_master $error_gate AND2* "ring ERROR bit"
set health_change [input_net $error_gate B]
set result_loads {}
foreach iterm [input_loads $health_change] {
  set reached [reached_registers [output_net [$iterm getInst]]]
  if {[all_match $reached {u_ring.s7_cfg_result*}]} {
    lappend result_loads $iterm
  }
}
if {[llength $result_loads] != 2} {
  eco_fail "expected the add-or-remove decode to reach the result through 2 pins, found [llength $result_loads]"
}
set change_with_drain [add_gate eco1_health_change OR2x2_ASAP7_75t_R [list A $health_change B $drain_request]]
foreach iterm $result_loads {
  move_pin $iterm $change_with_drain
}

# WALK START
# remove_accept is the accepted removal before the walk's health test, an AND3 of
# the decode, op bit 1 and the instance range. The walk request adds an in-range
# drain; all of its loads start the walk or abort the scrub.
set remove_accept ""
foreach iterm [input_loads $health_change] {
  set inst [$iterm getInst]
  if {[string match AND3* [[$inst getMaster] getName]] &&
      [lsearch [reached_registers [output_net $inst]] u_ring.walk_running] >= 0} {
    lappend remove_accept $inst
  }
}
if {[llength $remove_accept] != 1} {
  eco_fail "expected one removal decode, found [llength $remove_accept]"
}
set remove_accept [lindex $remove_accept 0]
set address_bit_10 [register_net "u_payload.g_stage\[6\].data_q\[26\]" QN]
set instance_valid ""
foreach pin {A B C} {
  set net [input_net $remove_accept $pin]
  foreach iterm [[[driver_of $net] getInst] getITerms] {
    if {[$iterm getNet] eq $address_bit_10} {
      set instance_valid $net
    }
  }
}
if {$instance_valid eq ""} {
  eco_fail "the removal decode has no instance range input"
}
set remove_request [output_net $remove_accept]
set remove_request_loads [input_loads $remove_request]
set walk_request [add_gate eco1_walk_request AO21x1_ASAP7_75t_R \
  [list A1 $drain_request A2 $instance_valid B $remove_request]]
foreach iterm $remove_request_loads {
  move_pin $iterm $walk_request
}

# REMOVALS FOR THE TABLE
# The walk start also clears the removed instance's flag in the pending-insert
# entries. That branch must stay a removal only, so each pin whose fan-out reaches
# only the table is moved to a copy that a drain turns off.
set table_edits 0
set table_remove ""
set table_remove_n ""
set walk_accept_loads [input_loads $walk_request]
if {[llength $walk_accept_loads] != 1 || ![string match NAND2* [master_of [lindex $walk_accept_loads 0]]]} {
  eco_fail "expected the walk request to feed one NAND2 with walk_running"
}
set walk_accept_n [output_net [[lindex $walk_accept_loads 0] getInst]]
foreach first [input_loads $walk_accept_n] {
  if {![string match OR2* [master_of $first]]} {
    continue
  }
  set walk_start_n [output_net [$first getInst]]
  foreach iterm [input_loads $walk_start_n] {
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      foreach load [input_loads $out] {
        if {[all_match [reached_registers [output_net [$load getInst]]] {u_table.*}]} {
          if {$table_remove eq ""} {
            set table_remove [add_gate eco1_table_remove NOR2xp67_ASAP7_75t_R \
              [list A $walk_start_n B $drain_request]]
          }
          move_pin $load $table_remove
          incr table_edits
        }
      }
    } elseif {[all_match [reached_registers $out] {u_table.*}]} {
      # This copy sits on the removal's long path to the table, in front of a
      # 24 um buffer run, so it is a strong LVT gate.
      if {$table_remove_n eq ""} {
        set table_remove_n [add_gate eco1_table_remove_n OR2x4_ASAP7_75t_L \
          [list A $walk_start_n B $drain_request]]
      }
      move_pin $iterm $table_remove_n
      incr table_edits
    }
  }
}
if {$table_edits != 5} {
  eco_fail "expected 5 table pins behind the walk start, moved $table_edits"
}

# WALK RULE
# The walk's health read returns 0 for an index at or above 512. The AOI21 that
# tests p0_instance bits 9 and 10 for it (while no configuration holds the port)
# also gets p0_removed, so a slot naming the walked instance reads unhealthy in
# the first pass, the carry and the empty-chain test.
set bit_9_n [register_net "u_ring.p0_instance\[9\]" QN]
set bit_10_n [register_net "u_ring.p0_instance\[10\]" QN]
set range_pin ""
foreach iterm [input_loads $bit_10_n] {
  set inst [$iterm getInst]
  if {![string match AOI21* [[$inst getMaster] getName]]} {
    continue
  }
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $bit_9_n} {
      lappend range_pin $iterm
    }
  }
}
if {[llength $range_pin] != 1} {
  eco_fail "expected one range test on p0_instance bits 9 and 10, found [llength $range_pin]"
}
set removed_n [register_net u_ring.p0_removed QN]
# The gate drives the 23 um that p0_instance[10] drove to the range test, and
# p0_removed joins that path, so it is a strong LVT gate.
set walk_other [add_gate eco1_walk_other AND2x4_ASAP7_75t_L [list A $bit_10_n B $removed_n]]
move_pin [lindex $range_pin 0] $walk_other

# CONFIGURATION UNIT
# A drain takes its result from the ring and is not an unknown code.
set from_ring_d [[register_net u_config.s7_from_ring D] getName]
set from_ring_pin [[lindex [dict get $eco_registers u_config.s7_from_ring] 0] findITerm D]
set from_ring [add_gate eco1_from_ring OR2x2_ASAP7_75t_R [list A [$from_ring_pin getNet] B $drain_op]]
move_pin $from_ring_pin $from_ring

set error_gate [[driver_of [register_net u_config.s7_own_error D]] getInst]
expect_master $error_gate AOI21* "own ERROR bit"
set error_pin [$error_gate findITerm B]
set error_masked [add_gate eco1_error_mask OR2x2_ASAP7_75t_R [list A [$error_pin getNet] B $drain_op]]
move_pin $error_pin $error_masked

# STATUS
# STATUS_READ shows the walk until the cycle after walk_done.
set walk_running_n [register_net u_ring.walk_running QN]
set status_pin ""
foreach iterm [input_loads $walk_running_n] {
  if {[string match OR2* [master_of $iterm]] &&
      [all_match [reached_registers [output_net [$iterm getInst]]] {u_config.s7_own_data*}]} {
    lappend status_pin $iterm
  }
}
if {[llength $status_pin] != 1} {
  eco_fail "expected one status gate on walk_running, found [llength $status_pin]"
}
set status_walk [add_gate eco1_status_walk AND2x2_ASAP7_75t_R \
  [list A $walk_running_n B [register_net u_ring.event_walk_done QN]]]
move_pin [lindex $status_pin 0] $status_walk

# SUMMARY
puts "gate patch: [llength $eco_added] cells added, 0 removed, [llength $eco_rewired] pins moved"
foreach item $eco_added {
  puts "gate patch: added [lindex $item 0] [lindex $item 1]"
}
foreach item $eco_rewired {
  puts "gate patch: moved [lindex $item 0] from [lindex $item 1] to [lindex $item 2]"
}
