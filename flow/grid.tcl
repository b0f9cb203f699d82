source [file join [file dirname [info script]] layout_setup.tcl]

load_stage spares

# M7 TRACKS FROM THE TECHNOLOGY SET-UP
source $tech_dir/m7_reserve.tcl
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer $m7_reserve_layer]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
if {abs([um $track_origin] - $m7_track_offset) > 1e-6 || abs([um $track_step] - $m7_track_pitch) > 1e-6} {
  error [format "M7 tracks start at %.4f um every %.4f um, the set-up has %.4f and %.4f" \
    [um $track_origin] [um $track_step] $m7_track_offset $m7_track_pitch]
}

# Supply stacks that cross M7 must keep off the reserved tracks. Their single column
# of cuts stands on the strap's centre line, which is placed half way between two
# reserved tracks, where its M7 pad leaves both tracks their full spacing. A strap
# offset gives the centre line of the first strap.
set stack_phase [expr {fmod($m7_reserve_offset + $m7_reserve_pitch / 2, $m7_reserve_pitch)}]
proc stack_shift {centre} {
  set shift [expr {fmod($::stack_phase - $centre, $::m7_reserve_pitch)}]
  if {$shift < 0} {
    set shift [expr {$shift + $::m7_reserve_pitch}]
  }
  return $shift
}
proc snap_to_reserve {length} {
  return [expr {round($length / $::m7_reserve_pitch) * $::m7_reserve_pitch}]
}

# Straps of a pair stand apart by the wide-wire spacing, rounded up so that both
# stacks keep the same phase.
proc strap_spacing {width} {
  if {$width >= 1.0} {
    set spacing 1.0
  } elseif {$width >= 0.5} {
    set spacing 0.5
  } else {
    set spacing 0.1
  }
  set step [expr {ceil(($width + $spacing) / $::m7_reserve_pitch - 1e-9) * $::m7_reserve_pitch}]
  return [expr {$step - $width}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 join the M9 straps through a stack under every strap. The
# stacks would short to M8 straps of the other net, so M8 is laid only over the
# SRAM rows, where no rails run.
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set m9_pitch [snap_to_reserve $pdn_m9_pitch]
set m9_spacing [strap_spacing $pdn_m9_width]
set m9_offset [expr {$m9_pitch / 4 + [stack_shift [expr {$core_lx + $m9_pitch / 4}]]}]

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset
# Every stack takes the cut pitch that M8 to M9 needs (0.114 um), which also clears
# the spacing that V6 needs between M6 and M7 (0.078 um).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.114 0.114}

# SRAM STRAPS
# M5 straps across each SRAM's M4 supply bars, stacked up to M8 straps that cross
# the SRAM and join the M9 straps. The SRAMs stand on the step of the reserved
# tracks, so one offset serves them all. The grid's halo is half the row cut, so
# that the outermost rails of the band keep their stacks.
set phases {}
foreach inst [find_insts $sram_master .*] {
  lappend phases [um [expr {[[$inst getBBox] xMin] % [dbu $m7_reserve_pitch]}]]
}
if {[llength [lsort -unique $phases]] != 1} {
  error "SRAMs stand at different phases of the reserved M7 tracks: [lsort -unique $phases]"
}
set strap_offset [expr {1.0 + [stack_shift [expr {[lindex $phases 0] + 1.0}]]}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [lrepeat 4 [expr {$sram_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width $pdn_sram_strap_width \
  -spacing [strap_spacing $pdn_sram_strap_width] \
  -pitch [snap_to_reserve $pdn_sram_strap_pitch] -offset $strap_offset
add_pdn_stripe -grid sram -layer M8 -width $pdn_m8_width -spacing [strap_spacing $pdn_m8_width] \
  -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
# At most four rows of cuts, so that the M6 pad of each stack stays within the
# 0.64 um that the rules allow a vertical shape on that horizontal layer.
add_pdn_connect -grid sram -layers {M5 M8} -max_columns 1 -max_rows 4 -cut_pitch {0.114 0.114}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# M7 RESERVATION
# Every third M7 track is held free over the whole block for the chip's routing.
set die [$block getDieArea]
set half_width [expr {[dbu $m7_reserve_width] / 2}]
set reserved 0
for {set x [dbu $m7_reserve_offset]} {$x < [$die xMax]} {incr x [dbu $m7_reserve_pitch]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "reserved $reserved M7 tracks"

save_stage grid
