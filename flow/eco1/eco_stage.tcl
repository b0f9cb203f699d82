# ECO 1 on the routed block of release 1.1: gate patch, placement of the new
# cells, incremental routing of the touched nets, fill and the final views.
source [file join [file dirname [info script]] .. layout_setup.tcl]
source [file join [file dirname [info script]] .. corners.tcl]

set release_dir $::env(RELEASE_DIR)
set eco_dir $layout_dir

# START
# The layout scripts read the constraints from the layout folder, so the
# release's constraints are copied beside the ECO database.
file copy -force $release_dir/layout.sdc $eco_dir/layout.sdc
file copy -force $release_dir/scan_chains.txt $eco_dir/scan_chains.txt
set ::layout_dir $release_dir
load_corners final
set ::layout_dir $eco_dir
read_tree_constraints
source [file join $flow_dir route_layers.tcl]

set block [ord::get_db_block]
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Every cell of the release is recorded with its place and master, so that the
# stage can show that none moved.
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The incremental route starts from the release's routing before any edit.
global_route -start_incremental

# GATE PATCH
source [file join [file dirname [info script]] gate_patch.tcl]
set patched_nets [dict create]
foreach item $eco_added {
  dict set patched_nets [lindex $item 2] 1
}
foreach item $eco_rewired {
  dict set patched_nets [lindex $item 1] 1
  dict set patched_nets [lindex $item 2] 1
}

# PLACEMENT
# The fill cells are taken out first, so that the new cells find room. Each new
# cell starts at the middle of the cells it connects, and the legaliser then moves
# only the new cells, because every other cell is LOCKED for the step.
remove_fillers
foreach item $eco_added {
  set inst [$block findInst [lindex $item 0]]
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

foreach item $eco_added {
  set inst [$block findInst [lindex $item 0]]
  lassign [$inst getLocation] x y
  puts [format "ECO cell %s %s at %.3f %.3f" [lindex $item 0] [lindex $item 1] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# TIMING BEFORE ROUTING
estimate_parasitics -placement
report_stage_timing

# ROUTING
# Only the nets whose pins changed are routed again: their wires are destroyed,
# the incremental global route gives them guides, and the detailed router routes
# what has no wires.
set route_markers [$block findMarkerCategory "Global route"]
if {$route_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $route_markers
}
foreach name [dict keys $patched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again: [dict size $patched_nets]"
set congestion_report $eco_dir/global_route_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [regexp -all {violation type} [read [open $congestion_report]]] > 0} {
  error "the incremental global route left gcell edges over capacity, see $congestion_report"
}

set route_threads 8
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set drc_report $eco_dir/detail_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set_thread_count 4

set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "router violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations, see $drc_report"
}
set antenna_nets [check_antennas -report_file $eco_dir/detail_route_antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# MOVES
# No cell of the release may have moved or changed master.
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name] || [lsearch $fill_masters [[$inst getMaster] getName]] >= 0} {
    continue
  }
  lassign [dict get $release_cells $name] location master
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "moved: $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts "resized: $name"
  }
}
puts "ECO placement: $moved release cells moved, $resized resized"
if {$moved > 0 || $resized > 0} {
  error "the ECO moved or resized cells of the release"
}

# FINAL VIEWS
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $eco_dir/slb_final.v
puts "saved $eco_dir/final.odb, final.def and slb_final.v"

# TIMING ON EXTRACTED WIRES
read_extracted final
report_stage_timing
report_clock_skew -digits 1
source [file join $flow_dir report_clock.tcl]
foreach corner {slow fast} {
  foreach item $eco_added {
    report_checks -path_delay max -scenes $corner -through [get_pins [lindex $item 0]/*] -format full -digits 1
    report_checks -path_delay min -scenes $corner -through [get_pins [lindex $item 0]/*] -format full -digits 1
  }
}
