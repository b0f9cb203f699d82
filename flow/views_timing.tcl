source [file join [file dirname [info script]] layout_setup.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set library $::env(VIEWS_LIBRARY)

# ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast model
# took the slow corner's clock to output.
foreach lib [read_list $tech_dir/libs_$corner.txt] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# MODEL
# The constraints have no driving cells, which the model would count into every arc,
# and no case analysis, so that the model covers the functional and the scan paths.
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name $library -cell_name slb $views_dir/${library}_written.lib
puts "views: wrote $views_dir/${library}_written.lib"
