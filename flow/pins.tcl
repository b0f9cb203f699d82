source [file join [file dirname [info script]] layout_setup.tcl]

load_stage scan_swap

# BAND AND CHANNEL MOUTHS FROM THE PLACED SRAMS
set block [ord::get_db_block]
set die [$block getDieArea]
set die_center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set band_low -inf
set band_high inf
set south_macros {}
foreach inst [find_insts $sram_master .*] {
  set box [$inst getBBox]
  if {[um [$box yMin]] < $die_center_y} {
    set band_low [expr {max($band_low, [um [$box yMax]])}]
    lappend south_macros [list [um [$box xMin]] [um [$box xMax]]]
  } else {
    set band_high [expr {min($band_high, [um [$box yMin]])}]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set mouths {}
foreach {west east} $south_macros {
  lappend mouths [list [lindex $west 1] [lindex $east 0]]
}
puts [format "band %.2f to %.2f um" $band_low $band_high]
puts "south channel mouths: $mouths"

# DESCRIPTOR PINS
# Inputs along the band's west edge and outputs along its east edge, kept off the
# SRAM rows by a halo.
set band_region [format "%.3f-%.3f" [expr {$band_low + $sram_halo}] [expr {$band_high - $sram_halo}]]
set_io_pin_constraint -pin_names [get_ports in_*] -region left:$band_region
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$band_region

# SOUTH PINS
# The core clock stands in the middle mouth. Scan pins go to the mouth nearest the
# stripe of the core that their chain will take; the time base's clock, reset and
# chain share one mouth.
proc mouth_region {mouth} {
  lassign $mouth x1 x2
  return [format "bottom:%.3f-%.3f" [expr {$x1 + 1.0}] [expr {$x2 - 1.0}]]
}
set middle [expr {[llength $mouths] / 2}]
set clock_x [expr {([lindex $mouths $middle 0] + [lindex $mouths $middle 1]) / 2}]
place_pin -pin_name $pin_clock_port -layer [lindex $pin_ver_layers 0] \
  -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_lx}]
set core_chains [expr {$scan_chain_count - 1}]
set mouth_pins [lrepeat [llength $mouths] {}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe_x [expr {$core_lx + ($chain + 0.5) * $core_width / $core_chains}]
  set nearest 0
  set distance inf
  for {set mouth 0} {$mouth < [llength $mouths]} {incr mouth} {
    set mouth_x [expr {([lindex $mouths $mouth 0] + [lindex $mouths $mouth 1]) / 2}]
    if {abs($mouth_x - $stripe_x) < $distance} {
      set distance [expr {abs($mouth_x - $stripe_x)}]
      set nearest $mouth
    }
  }
  lset mouth_pins $nearest [concat [lindex $mouth_pins $nearest] "scan_in\[$chain\] scan_out\[$chain\]"]
}
set ts_mouth [expr {$middle + 1}]
lset mouth_pins $middle [concat [lindex $mouth_pins $middle] rst_core_n scan_en test_mode]
lset mouth_pins $ts_mouth [concat [lindex $mouth_pins $ts_mouth] \
  clk_ts rst_ts_n "scan_in\[$scan_ts_chain\] scan_out\[$scan_ts_chain\]"]
foreach mouth $mouths pins $mouth_pins {
  puts "[mouth_region $mouth]: $pins"
  set_io_pin_constraint -pin_names [get_ports $pins] -region [mouth_region $mouth]
}

if {$pin_source_def eq "" && $pin_source_lef eq ""} {
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
}

# PINS OF RELEASE 1.1
# Both grades are drop-in replacements for release 1.1, so every signal pin takes the
# shape and layer of release 1.1's abstract. The pin placer's result depends on the
# netlist: on base 2.0's it moved 550 of 570 pins.
if {$pin_source_lef ne ""} {
  set tech [ord::get_db_tech]
  set source [open $pin_source_lef]
  set name ""
  set copied 0
  while {[gets $source line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set bterm [$block findBTerm $name]
      set layer ""
    } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
    } elseif {$name ne "" && [regexp {^        RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$bterm eq "NULL" || $layer eq ""} {
        error "pin $name of $pin_source_lef not found or without a layer"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
      $bpin setPlacementStatus LOCKED
      incr copied
      set name ""
    }
  }
  close $source
  if {$copied != [llength [$block getBTerms]]} {
    error "copied $copied pins from $pin_source_lef for [llength [$block getBTerms]] ports"
  }
  puts "pins copied from $pin_source_lef: $copied"
}

# PINS OF ANOTHER LAYOUT
# A speed grade is a drop-in replacement, so it takes every pin as release 1.1's
# pins stage placed it. The pin placer's result depends on the netlist, which the
# grade synthesizes anew: left to itself it moved 544 of 570 pins.
if {$pin_source_def ne ""} {
  set tech [ord::get_db_tech]
  set source [open $pin_source_def]
  set in_pins 0
  set copied 0
  while {[gets $source line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> name]} {
      set layer ""
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    } elseif {$in_pins && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
      set bterm [$block findBTerm [string map {\\ {}} $name]]
      if {$bterm eq "NULL" || $layer eq ""} {
        error "pin $name of $pin_source_def not found or without a layer"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      $bpin setPlacementStatus [string map {FIXED LOCKED} $status]
      incr copied
    } elseif {$in_pins && [regexp {\+ (PLACED|FIXED) } $line]} {
      error "pin $name of $pin_source_def: only orientation N is read"
    }
  }
  close $source
  if {$copied != [llength [$block getBTerms]]} {
    error "copied $copied pins from $pin_source_def for [llength [$block getBTerms]] ports"
  }
  puts "pins copied from $pin_source_def: $copied"
}

save_stage pins
