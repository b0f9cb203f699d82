set flow_dir [file dirname [info script]]
source [file join $flow_dir layout_settings.tcl]

# SPEED GRADE
# Every run names its grade's settings file, and the shared file holds none of these
# settings, so that no stage can take one grade's value for the other.
set grade_settings {flow_sdc synth_effort synth_latency_file pin_source_def pre_cts_latency
  place_setup_margin keep_port_nets port_gate_names port_gate_flavour
  cts_setup_margin cts_hold_margin route_setup_margin route_hold_margin margin_section}
foreach name $grade_settings {
  if {[info exists $name]} {
    error "$name is set in layout_settings.tcl, which grade settings files alone may set"
  }
}
if {![info exists ::env(LAYOUT_SETTINGS)] || $::env(LAYOUT_SETTINGS) eq ""} {
  error "LAYOUT_SETTINGS names no settings file: set it to the grade's own\
    (flow/settings_slb.tcl or flow/settings_slb_1200.tcl)"
}
source $::env(LAYOUT_SETTINGS)
set missing {}
foreach name $grade_settings {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "$::env(LAYOUT_SETTINGS) does not set [join $missing {, }]"
}

set tech_dir $::env(TECH_DIR)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

set_thread_count 4

source [file join $flow_dir spare_cells.tcl]

proc read_list {path} {
  if {![file exists $path]} {
    error "missing $path: run the technology set-up first"
  }
  set words {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      lappend words {*}$line
    }
  }
  close $file
  return $words
}

proc read_libraries {} {
  foreach lib [read_list $::tech_dir/libs_slow.txt] {
    read_liberty $lib
  }
}

# Every stage after the first starts from the previous stage's database and reads
# the constraints that the floorplan stage kept beside it, so that a stage run
# again later times the database with the constraints it was built with.
#
# Clocks are ideal before the tree, so the clock gates and SRAM clock pins get the
# latencies that a built tree gave them against the registers. Without them, the
# enable paths into the gates looked up to 195 ps better than routed.
proc load_stage {previous} {
  read_libraries
  read_db $::layout_dir/$previous.odb
  read_sdc $::layout_dir/layout.sdc
  source $::pre_cts_latency
  apply_settings
}

proc apply_settings {} {
  source $::tech_dir/layer_rc.tcl

  # The set-up covers the signal layers only. Grid analysis stops on a layer without
  # resistance, so the rails' M1 takes the platform's figure and M8 and M9 the
  # extraction rules' figures.
  set_layer_rc -layer M1 -resistance 7.04175e-2
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_layer_rc -via V7 -resistance 8.2e-3
  set_layer_rc -via V8 -resistance 6.3e-3

  set_dont_use [read_list $::tech_dir/dont_use.txt]
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {name} {
  check_spares $name
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  puts "saved $::layout_dir/$name.odb"
}

proc find_insts {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
