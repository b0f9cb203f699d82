source [file join [file dirname [info script]] layout_setup.tcl]

load_stage grid

# GLOBAL PLACEMENT
# The first placement also decides the order of the scan chains, which are stitched
# by location after it.
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set place_seed $::env(PLACE_SEED)
}
puts "placement seed: $place_seed"
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right -random_seed $place_seed

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage place_global
