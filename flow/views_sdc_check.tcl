source [file join [file dirname [info script]] layout_setup.tcl]

# ROUTED BLOCK AT BOTH CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [read_list $tech_dir/libs_$corner.txt] {
    read_liberty -corner $corner $lib
  }
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# CONSTRAINTS AND THEIR TIMING
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
check_setup -verbose

# The period of each clock, which shows a changed period by itself.
set periods {}
foreach clock [all_clocks] {
  lappend periods [list [get_name $clock] [get_property $clock period]]
}
foreach entry [lsort -index 0 $periods] {
  puts [format "views sdc: clock %s, period %.3f" {*}$entry]
}

# The count of timed endpoints, their slack sum and the worst slack of each corner
# stand for the whole timing. A constraint that was lost or changed on its way
# through the writer shows in them wherever it moves a slack.
foreach side {max min} {
  set count 0
  set total 0.0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e29} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
  puts [format "views sdc: %s, %d endpoints, slack sum %.2f" $side $count $total]
  foreach corner {slow fast} {
    puts [format "views sdc: %s at %s, worst slack %.3f" $side $corner [worst_slack -$side -corner $corner]]
  }
}
