source [file join [file dirname [info script]] layout_setup.tcl]

load_stage scan_stitch
set block [ord::get_db_block]

# EDGES
# Long wires behind small drivers reached the SRAM pins with edges near 280 ps,
# and their routed delay came out up to 25 ps over the global route's. The repairs
# up to the clock tree keep data edges under half the library's limit, which
# buffers such nets. At global route the limit made chains of slew buffers on
# nets that the clock tree stage had timed, which cost them up to 85 ps, so that
# stage keeps the library's limit.
set_max_transition $max_data_slew [current_design]

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. Clock inputs
# and ports held by case analysis are left out. Plain RVT buffers serve. They go in
# before the first repair, so that placement times the port paths as they will be
# built; put in after the tree, they and their slew buffers cost the output paths up to
# 110 ps that placement had not seen.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# A grade may keep the wire between each port and its buffer as it is. At 0.833 ns
# the setup repair rebuffered rst_ts_n ahead of its port buffer and left two pins on
# the bare port.
if {$keep_port_nets} {
  set port_nets 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in {clk_core clk_ts}} {
      continue
    }
    $net setDoNotTouch 1
    incr port_nets
  }
  puts "port nets kept: $port_nets"
}

# CLOCK GATES
# Global placement leaves each clock gate beside its enable logic, since the gated
# clock net is ideal, and the tree builder then moved every gate towards its
# registers (by up to 106 um) and sized it up to ICGx5, so the enable wires and pins
# that placement had repaired were not those of the routed block. The gates are
# therefore put where a trial tree put them and sized as it sized them, and
# dont_touch keeps them so through the tree.
set plan [open $layout_dir/gate_plan.tsv]
gets $plan
set gate_count 0
while {[gets $plan line] >= 0} {
  lassign [split $line \t] name master x y
  foreach pattern $port_gate_names {
    if {[string match $pattern $name]} {
      regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$port_gate_flavour" master
    }
  }
  set gate [$block findInst $name]
  $gate swapMaster [[ord::get_db] findMaster $master]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set_dont_touch [get_cells [$gate getName]]
  incr gate_count
}
close $plan
if {$gate_count != [llength [find_insts ICGx* .*]]} {
  error "the gate plan holds $gate_count of [llength [find_insts ICGx* .*]] clock gates"
}
puts "clock gates placed and sized from the trial tree: $gate_count"

# PORT GATES
# A gate that port_gate_names gives a flavour of its own must take its enable from
# a descriptor input, since only those enables pay for the faster flavour. A named
# gate that no longer does stops the stage, so that its name leaves the settings.
set descriptor_inputs {}
foreach port [get_ports {in_* out_*}] {
  if {[get_property $port direction] eq "input"} {
    lappend descriptor_inputs [get_full_name $port]
  }
}
foreach pattern $port_gate_names {
  set named 0
  foreach gate [find_insts ICGx* .*] {
    if {![string match $pattern [$gate getName]]} {
      continue
    }
    incr named
    set ports {}
    foreach source [get_fanin -to [get_pins [$gate getName]/ENA] -startpoints_only -flat] {
      if {[get_full_name $source] in $descriptor_inputs} {
        lappend ports [get_full_name $source]
      }
    }
    if {[llength $ports] == 0} {
      error "port_gate_names: [$gate getName] takes its enable from no descriptor input"
    }
    puts "port gate [$gate getName] takes $port_gate_flavour, enabled from [join $ports {, }]"
  }
  if {$named == 0} {
    error "port_gate_names: $pattern names no clock gate"
  }
}

# PORT RULE
# No other gate may take its enable from a descriptor input in the same cycle.
set ruled 0
foreach gate [find_insts ICGx* .*] {
  set named 0
  foreach pattern $port_gate_names {
    if {[string match $pattern [$gate getName]]} {
      set named 1
    }
  }
  if {$named} {
    continue
  }
  foreach source [get_fanin -to [get_pins [$gate getName]/ENA] -startpoints_only -flat] {
    if {[get_full_name $source] in $descriptor_inputs} {
      error "port rule: [$gate getName] takes its enable from [get_full_name $source]"
    }
  }
  incr ruled
}
puts "port rule: $ruled clock gates, none enabled from a descriptor input"

# The port buffers, chain output cells, scan enable buffers and clock gates stand
# where they were put, so they are legalised before the repairs time their wires.
# The gates then stay firm, since later legalising moved them by up to 0.5 um.
detailed_placement
foreach gate [find_insts ICGx* .*] {
  $gate setPlacementStatus FIRM
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
# Placement must leave its stage margin in hand, since routed slack may fall that
# far below what placement predicts. Clocks are still ideal, and hold waits for the
# clock tree.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

report_design_area
report_worst_slack -max
report_tns

save_stage repair
