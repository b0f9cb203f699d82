set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder balances macros apart from the registers. Each SRAM clock pin is
# therefore taken off the clock net before the tree and hung on a buffer of its own,
# which legalizing puts at the mouth of the pin channel and the builder balances as
# one more leaf of the register tree. Hung on the nearest ungated leaf after the
# tree instead, the SRAMs were clocked 40 to 90 ps late.
set sram_clock_buffer BUFx6f_ASAP7_75t_L   ;# 25 fF pin and the channel wire
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      lappend macro_clocks [list $iterm $net]
    }
  }
}
set index 0
foreach item $macro_clocks {
  lassign $item iterm clock_net
  set box [$iterm getBBox]
  $iterm disconnect
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  incr index
  $leaf_net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $clock_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $leaf_net
    }
  }
  $iterm connect $leaf_net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
puts "SRAM clock pins on buffers of their own: [llength $macro_clocks]"
detailed_placement

# CLOCK TREES
# LVT buffers only. They give a shorter insertion than RVT, so less of the tree is
# exposed to the 5% derate, and they do not count against the SLVT share.
# The wide root drives the trunk from the south pin into the band. The tree is
# built for skew alone: timed against the data paths, the builder put weaker
# buffers at the top of the trunk and came out 48 ps longer than its trial on the
# same gates (insertion 331 ps on the layout of commit 66be19a), with no less skew.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 20                ;# ps, leaves room for routing inside the 50 ps port bound
set cts_max_slew 50                ;# ps at the slow corner, for 60 ps at the typical one
set cts_cluster_size 24
set cts_cluster_diameter 30        ;# um

# Clock nets run sparser than signals and carry less capacitance per um. With the
# signal figures the builder took trunk wire as too slow and left the branches
# behind clock gates 20 to 25 ps late once routed.
set_wire_rc -signal -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -no_inverters -apply_ndr none -no_timing
set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
report_cts
