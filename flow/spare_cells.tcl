# SPARE CELLS
# Procedures that the stages share for the spare islands (flow/spares.tcl makes
# them). The islands' cells, places and wiring are recorded in the database when
# they are made, and every stage that saves the database holds the spares to that
# record.

proc is_spare {name} {
  return [string match "${::spare_prefix}*" $name]
}

# The island's cells as {row type master} in order from the west of each row.
proc spare_template {} {
  set cells {}
  foreach row {0 1} {
    foreach {type master} [set ::spare_row$row] {
      lappend cells [list $row $type $master]
    }
  }
  return $cells
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  return $master
}

# Area of one island in um2.
proc spare_island_area {} {
  set area 0.0
  foreach cell [spare_template] {
    set master [spare_master [lindex $cell 2]]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc spare_island_count {} {
  return [expr {$::spare_columns * $::spare_rows}]
}

proc spare_name {column row type} {
  return "${::spare_prefix}${column}_${row}_$type"
}

# The record of the spares stage: one line a cell, name master x y orient.
proc spare_record {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] spare_cells]
  if {$property eq "NULL"} {
    return {}
  }
  return [split [string trim [$property getValue]] \n]
}

# Every recorded spare must stand where it was made, fixed, dont_touch, with its
# inputs on its island's tie cells (the flops' clock on a clock net) and its
# outputs open, and no other cell may take the spares' names. The check stops the
# stage that breaks this, before its database is saved.
proc check_spares {stage} {
  set record [spare_record]
  if {[llength $record] == 0} {
    return
  }
  set block [ord::get_db_block]
  set problems {}
  set recorded [dict create]
  set loose_nets [dict create]
  foreach line $record {
    lassign $line name master x y orient
    dict set recorded $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName], not $master"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
      lappend problems [format "%s stands at (%.3f, %.3f) %s, not (%.3f, %.3f) %s" $name \
        [um $at_x] [um $at_y] [$inst getOrient] [um $x] [um $y] $orient]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
    regexp {^(.*_)[a-z]+\d+$} $name -> island
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set tie [string match TIE* $master]
        if {$tie && $net eq "NULL"} {
          lappend problems "$name/$pin drives nothing"
        } elseif {!$tie && $net ne "NULL"} {
          lappend problems "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend problems "$name/$pin is open"
      } elseif {$pin ne "CLK"} {
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL" || ![string match ${island}tie* [$driver getName]]} {
          lappend problems "$name/$pin is on [$net getName], not on its island's tie cell"
        } elseif {![$net isDoNotTouch] && ![dict exists $loose_nets [$net getName]]} {
          dict set loose_nets [$net getName] 1
          lappend problems "[$net getName] is not dont_touch"
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[is_spare [$inst getName]] && ![dict exists $recorded [$inst getName]]} {
      lappend problems "[$inst getName] is not in the spares' record"
    }
  }
  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 19] {
      puts "FAIL: spare: $problem"
    }
    error "spares: [llength $problems] findings at $stage"
  }
  puts "spares: [llength $record] cells of [spare_island_count] islands as made, fixed and dont_touch at $stage"
}
