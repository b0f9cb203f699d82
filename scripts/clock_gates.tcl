source [file join [file dirname [info script]] .. flow layout_setup.tcl]

# Master and place of every clock gate in a saved stage, for the record of how far
# the later stages moved or sized them.
read_db $::env(GATES_DB)
set out [open $::env(GATES_OUT) w]
puts $out "gate\tmaster\tx_um\ty_um"
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts ICGx* .*]] {
  lassign [$gate getLocation] x y
  puts $out [format "%s\t%s\t%.3f\t%.3f" [$gate getName] [[$gate getMaster] getName] [um $x] [um $y]]
}
close $out
puts "clock gates: [llength [find_insts ICGx* .*]] written to $::env(GATES_OUT)"
