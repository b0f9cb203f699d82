source [file join [file dirname [info script]] layout_setup.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
# The sign-off constraints of the mode: release 1.1's unless the level names its own.
if {[info exists ::env(VIEWS_SIGNOFF_SDC)] && $::env(VIEWS_SIGNOFF_SDC) ne ""} {
  set signoff_sdc $::env(VIEWS_SIGNOFF_SDC)
} else {
  set signoff_sdc constraints/slb_$mode.sdc
}

# ROUTED BLOCK AT BOTH CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [read_list $tech_dir/libs_$corner.txt] {
    read_liberty -corner $corner $lib
  }
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# SIGN-OFF CONSTRAINTS
# The port budgets take their reference register from the built tree, so the
# constraints are read as sign-off reads them, with the tree marked as built.
set ::clock_tree_built 1
puts "views: sign-off constraints $signoff_sdc"
read_sdc $signoff_sdc
write_sdc -digits 4 $views_dir/slb_${mode}_written.sdc
puts "views: wrote $views_dir/slb_${mode}_written.sdc"
