source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# A trial tree on the stitched placement, kept only for where the tree builder puts
# each clock gate and how it sizes it. The repair stage puts the gates there, so
# that placement repairs the enable paths that the routed block will have.
load_corners scan_stitch
read_sdc $layout_dir/layout.sdc
source [file join [file dirname [info script]] build_tree.tcl]

set out [open $layout_dir/gate_plan.tsv w]
puts $out "gate\tmaster\tx\ty"
foreach gate [find_insts ICGx* .*] {
  lassign [$gate getLocation] x y
  puts $out "[$gate getName]\t[[$gate getMaster] getName]\t$x\t$y"
}
close $out
puts "gate plan: [llength [find_insts ICGx* .*]] clock gates written to $layout_dir/gate_plan.tsv"
