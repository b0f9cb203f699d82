source [file join [file dirname [info script]] layout_setup.tcl]

set views_dir $::env(VIEWS_DIR)
read_db $layout_dir/final.odb

# Every layer in use is written as one obstruction over the block. The reserved M7
# tracks and the supply pins are put right by the abstract's post-pass.
write_abstract_lef -bloat_occupied_layers $views_dir/slb_abstract_written.lef
puts "views: wrote $views_dir/slb_abstract_written.lef"
