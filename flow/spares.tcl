source [file join [file dirname [info script]] layout_setup.tcl]

load_stage taps
set block [ord::get_db_block]

# SPARE ISLANDS FOR A METAL-ONLY ECO
# Islands of spare cells on a regular grid over the cell rows, made after the
# taps so that they stand on rows that the SRAM halos and channels left, and
# before the grid and placement, which place the design around them. Each island
# is laid as the settings give it (flow/layout_settings.tcl), so that an ECO can
# be planned before it knows where it lands.

# CELL ROWS
# The rows by their lower edge. The grid spans the rows' extent; rows are left
# only in the band between the SRAM rows.
set rows [dict create]
set region_lx inf
set region_ly inf
set region_ux -inf
set region_uy -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set region_lx [expr {min($region_lx, [$box xMin])}]
  set region_ly [expr {min($region_ly, [$box yMin])}]
  set region_ux [expr {max($region_ux, [$box xMax])}]
  set region_uy [expr {max($region_uy, [$box yMax])}]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
puts [format "cell rows: %d, from (%.3f, %.3f) to (%.3f, %.3f) um" [llength [$block getRows]] \
  [um $region_lx] [um $region_ly] [um $region_ux] [um $region_uy]]

# OCCUPIED SITES
# Taps and endcaps stand in the rows already; an island keeps clear of them and
# of every blockage (the channel mouths).
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_free {y x1 x2} {
  global rows taken
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $rows $y] {
    lassign $piece lx ux
    if {$x1 >= $lx && $x2 <= $ux} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span a b
      if {$x1 < $b && $x2 > $a} {
        return 0
      }
    }
  }
  return 1
}

proc clear_of_blockages {x1 y1 x2 y2} {
  foreach box $::blockages {
    lassign $box a b c d
    if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
      return 0
    }
  }
  return 1
}

# ISLAND
set row_widths {0 0}
foreach cell [spare_template] {
  lassign $cell row type master
  lset row_widths $row [expr {[lindex $row_widths $row] + [[spare_master $master] getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]
set island_area [spare_island_area]
puts [format "island: %d cells, %.3f x %.3f um, %.3f um2" [llength [spare_template]] \
  [um $island_width] [um [expr {2 * $row_height}]] $island_area]

# GRID
# Columns and rows of equal pitch over the region, each island centred on its
# grid point. The farthest point of the region from a grid point is half a
# diagonal of the grid's cell.
set pitch_x [expr {double($region_ux - $region_lx) / $spare_columns}]
set pitch_y [expr {double($region_uy - $region_ly) / $spare_rows}]
set reach [expr {hypot($pitch_x / 2, $pitch_y / 2)}]
puts [format "grid: %d columns at %.3f um, %d rows at %.3f um; farthest point %.2f um from a grid point" \
  $spare_columns [um $pitch_x] $spare_rows [um $pitch_y] [um $reach]]
if {[um $reach] > $spare_max_distance} {
  error [format "the grid leaves points %.2f um from an island, over %.1f um" [um $reach] $spare_max_distance]
}

# PLACES
# The island's first row goes on the R0 row whose top lies nearest the grid
# point, so that every island has the same orientation, and the island moves
# along its rows by whole sites, nearest first, until both rows are free.
set clock_net [[$block findBTerm $spare_clock] getNet]
if {$clock_net eq "NULL"} {
  error "no net on the clock port $spare_clock"
}
set max_shift [dbu $spare_max_shift]
set record {}
set cells 0
set worst_shift 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    set centre_x [expr {$region_lx + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {$region_ly + ($grid_row + 0.5) * $pitch_y}]

    set best_y ""
    foreach y [dict keys $rows] {
      set orient [lindex [dict get $rows $y] 0 2]
      if {$orient ne "R0" || ![dict exists $rows [expr {$y + $row_height}]]} {
        continue
      }
      if {$best_y eq "" || abs($y + $row_height - $centre_y) < abs($best_y + $row_height - $centre_y)} {
        set best_y $y
      }
    }
    if {$best_y eq ""} {
      error "no R0 row for island $column $grid_row"
    }

    set nominal [expr {$region_lx + round(($centre_x - $island_width / 2.0 - $region_lx) / $site_width) * $site_width}]
    set x0 ""
    for {set step 0} {$step * $site_width <= $max_shift} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$nominal + $sign * $step * $site_width}]
        if {$x0 eq "" &&
            [row_free $best_y $x [expr {$x + [lindex $row_widths 0]}]] &&
            [row_free [expr {$best_y + $row_height}] $x [expr {$x + [lindex $row_widths 1]}]] &&
            [clear_of_blockages $x $best_y [expr {$x + $island_width}] [expr {$best_y + 2 * $row_height}]]} {
          set x0 $x
        }
      }
    }
    if {$x0 eq ""} {
      error [format "island %d %d finds no free place within %.1f um of (%.3f, %.3f)" \
        $column $grid_row $spare_max_shift [um $centre_x] [um $centre_y]]
    }
    set shift [expr {hypot($x0 + $island_width / 2.0 - $centre_x, $best_y + $row_height - $centre_y)}]
    set worst_shift [expr {max($worst_shift, $shift)}]

    # Cells, fixed in place.
    set x_in_row [list $x0 $x0]
    set insts {}
    foreach cell [spare_template] {
      lassign $cell row type master_name
      set master [spare_master $master_name]
      set name [spare_name $column $grid_row $type]
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "cannot make $name: the name is taken"
      }
      set x [lindex $x_in_row $row]
      set y [expr {$best_y + $row * $row_height}]
      $inst setOrient [expr {$row == 0 ? "R0" : "MX"}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      if {[$box xMin] != $x || [$box yMin] != $y} {
        error "$name lands at ([$box xMin], [$box yMin]), not ($x, $y)"
      }
      lset x_in_row $row [expr {$x + [$master getWidth]}]
      lappend insts [list $row $inst]
      incr cells
    }

    # Wiring: each row's tie cell holds that row's inputs low; the flops' clock
    # pins hang on the clock net as ordinary sinks; outputs stay open.
    set tie_nets {}
    foreach row {0 1} {
      set net [odb::dbNet_create $block [spare_name $column $grid_row low$row]]
      lappend tie_nets $net
    }
    foreach item $insts {
      lassign $item row inst
      set net [lindex $tie_nets $row]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    foreach item $insts {
      set inst [lindex $item 1]
      $inst setDoNotTouch 1
      lassign [$inst getLocation] x y
      lappend record "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
  }
}
odb::dbStringProperty_create $block spare_cells [join $record \n]

# FIGURES
# Standard cells are every cell that is neither a macro nor a tap.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_spare [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {![string match $tap_master [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "spares: %d islands, %d cells, %.2f um2, %.2f%% of the standard cells' %.1f um2; islands up to %.2f um off their grid points" \
  [spare_island_count] $cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [um $worst_shift]]
puts [format "utilization without spares %.2f%%, with spares %.2f%% (cells and macros over the core, taps left out)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]

save_stage spares
