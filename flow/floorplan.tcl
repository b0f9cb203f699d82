source [file join [file dirname [info script]] layout_setup.tcl]

# NETLIST
foreach lef [read_list $tech_dir/lefs.txt] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
file copy -force $::env(LAYOUT_SDC) $layout_dir/layout.sdc

# Synthesis heads the constraints with the file that it read, which must be the
# grade's own, so that no netlist is laid out with another grade's settings.
set sdc_file [open $layout_dir/layout.sdc]
set sdc_head [gets $sdc_file]
close $sdc_file
if {![regexp { from (\S+)\.$} $sdc_head -> sdc_source] || $sdc_source ne $flow_sdc} {
  error "$::env(LAYOUT_SDC) was not written from $flow_sdc, which $::env(LAYOUT_SETTINGS) names"
}
read_sdc $layout_dir/layout.sdc

# OUTLINE FROM THE NETLIST AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]

# The die (core and margins) is held to the aspect ratio and the core to the area.
# The rows are rounded to the nearer whole count, and the width then follows the
# die's aspect, so utilization moves by a few hundredths of a point.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set stretch [expr {2 * $core_margin * ($outline_aspect - 1)}]
set height [expr {(-$stretch + sqrt($stretch * $stretch + 4 * $outline_aspect * $core_area)) / (2 * $outline_aspect)}]
set best_error inf
foreach candidate [list [expr {int(floor($height / $row_height))}] [expr {int(ceil($height / $row_height))}]] {
  set candidate_height [expr {$candidate * $row_height}]
  set candidate_sites [expr {int(round(($outline_aspect * $candidate_height + $stretch) / $site_width))}]
  set error [expr {abs($candidate_height * $candidate_sites * $site_width - $core_area)}]
  if {$error < $best_error} {
    set best_error $error
    set rows $candidate
    set sites $candidate_sites
  }
}
# The outline was fixed at RTL freeze. A netlist that would size it differently
# is reported, and the frozen outline is kept.
if {[info exists frozen_rows]} {
  if {$rows != $frozen_rows || $sites != $frozen_sites} {
    puts [format "outline: the netlist alone gives %d rows of %d sites; the frozen %d rows of %d sites stand" \
      $rows $sites $frozen_rows $frozen_sites]
  }
  set rows $frozen_rows
  set sites $frozen_sites
}
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]

puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um (%d rows), utilization %.2f%%" $width $height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

# The spare islands, made after the taps (flow/spares.tcl), count in the
# starting utilization too.
set spare_area [expr {[spare_island_area] * [spare_island_count]}]
puts [format "spares %d islands, %.1f um2 (%.2f%% of the cells); utilization with spares %.2f%%" \
  [spare_island_count] $spare_area [expr {100.0 * $spare_area / $cell_area}] \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($width * $height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $width}]
set core_uy [expr {$core_margin + $height}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
apply_settings

# SRAMS BY QUERY
# The bank and way, or the ring index, are read from the hierarchical name, so that
# generate blocks and named instances are both found.
set srams [dict create]
foreach inst [find_insts $sram_master .*] {
  set name [$inst getName]
  if {[regexp {bank\D*(\d+)\D+way\D*(\d+)} $name -> bank way]} {
    set key bank${bank}_way$way
  } elseif {[regexp {ring\D*(\d+)} $name -> ring]} {
    set key ring$ring
  } else {
    error "SRAM $name names neither a bank and way nor a ring"
  }
  if {[dict exists $srams $key]} {
    error "two SRAMs map to $key: [[dict get $srams $key] getName] and $name"
  }
  dict set srams $key $inst
  puts [format "  %-12s %s" $key $name]
}
set expected [expr {$sram_table_count + $sram_ring_count}]
if {[dict size $srams] != $expected} {
  error "found [dict size $srams] SRAMs of $sram_master, expected $expected"
}

# A row entry stands for its SRAMs in order: a bank's four ways, or one ring SRAM.
proc row_keys {entries} {
  set keys {}
  foreach entry $entries {
    if {[regexp {^bank\d+$} $entry]} {
      foreach way {0 1 2 3} {
        lappend keys ${entry}_way$way
      }
    } else {
      lappend keys $entry
    }
  }
  return $keys
}

# MACRO ROWS
# Five facing pairs a row, the outer SRAMs at the core's sides and the gaps between
# pairs equal. The pins of a pair face each other across its channel.
# Every SRAM stands on the step of the reserved M7 tracks, so that the stacks of
# their supply straps keep off those tracks in the same way.
source $tech_dir/m7_reserve.tcl
proc on_step {x} {
  return [expr {floor($x / $::m7_reserve_pitch) * $::m7_reserve_pitch}]
}
set sram_lib [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram_lib getWidth]]
set sram_height [um [$sram_lib getHeight]]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pairs 5
set back_gap [expr {($width - $pairs * $pair_width) / ($pairs - 1)}]
if {$back_gap < 0} {
  error [format "core width %.2f um is short of %.2f um for five SRAM pairs" $width [expr {$pairs * $pair_width}]]
}
puts [format "pair width %.2f um, gap between pairs %.2f um" $pair_width $back_gap]

# Each row is moved inward by less than one M4 track so that the SRAM pins, which
# stand on a 0.288 um step, land on the M4 tracks in either orientation.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set clock_pin [lindex [[$sram_lib findMTerm clk] getMPins] 0]
set pin_box [lindex [$clock_pin getGeometry] 0]
set pin_centre [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
proc on_m4_track {y flipped direction} {
  global sram_height pin_centre m4_origin m4_step
  set pin_y [expr {$flipped ? $y + $sram_height - $pin_centre : $y + $pin_centre}]
  set off [expr {[dbu $pin_y] - $m4_origin}]
  set off [expr {(($off % $m4_step) + $m4_step) % $m4_step}]
  if {$off == 0} {
    return $y
  }
  return [um [expr {$direction < 0 ? [dbu $y] - $off : [dbu $y] + $m4_step - $off}]]
}
set north_y [on_m4_track [expr {$core_uy - $sram_height}] 0 -1]
set south_y [on_m4_track $core_ly 1 1]

set channels {}
foreach row {north south} {
  set keys [row_keys [set sram_${row}_row]]
  set orients [set sram_${row}_orient]
  set y [set ${row}_y]
  if {[llength $keys] != 2 * $pairs} {
    error "$row row lists [llength $keys] SRAMs, expected [expr {2 * $pairs}]"
  }
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [on_step [expr {$core_lx + $pair * ($pair_width + $back_gap)}]]
    if {$west_x < $core_lx} {
      set west_x [expr {$west_x + $m7_reserve_pitch}]
    }
    set east_x [on_step [expr {$west_x + $sram_width + $sram_channel}]]
    foreach side {0 1} x [list $west_x $east_x] {
      set inst [dict get $srams [lindex $keys [expr {2 * $pair + $side}]]]
      place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $orients $side] -exact
      $inst setPlacementStatus FIRM
    }
    lappend channels [list $row [expr {$west_x + $sram_width}] $y $east_x [expr {$y + $sram_height}]]
    lappend pair_spans($row) [list $west_x [expr {$east_x + $sram_width}]]
  }
}

foreach key [lsort [dict keys $srams]] {
  set inst [dict get $srams $key]
  set box [$inst getBBox]
  puts [format "  %-12s %-5s %8.3f %8.3f" $key [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# BLOCKAGES
# The pin channels hold no rows (see the taps), and their mouths into the band take
# no logic from the placer, only buffers from repair, so that the SRAM wires find
# room to leave. Gaps between pairs too narrow for a tapped row are closed.
foreach channel $channels {
  lassign $channel row x1 y1 x2 y2
  if {$row eq "north"} {
    set mouth_y2 [expr {$y1 - $sram_halo}]
    set mouth_y1 [expr {$mouth_y2 - $sram_mouth_depth}]
  } else {
    set mouth_y1 [expr {$y2 + $sram_halo}]
    set mouth_y2 [expr {$mouth_y1 + $sram_mouth_depth}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $mouth_y1] [dbu $x2] [dbu $mouth_y2]]
  $blockage setSoft
}
foreach row {north south} {
  set y [set ${row}_y]
  foreach west [lrange $pair_spans($row) 0 end-1] east [lrange $pair_spans($row) 1 end] {
    set x1 [lindex $west 1]
    set x2 [lindex $east 0]
    if {$x2 - $x1 < $sram_back_gap_min} {
      odb::dbBlockage_create $block [dbu $x1] [dbu $y] [dbu $x2] [dbu [expr {$y + $sram_height}]]
    }
  }
}

save_stage floorplan
