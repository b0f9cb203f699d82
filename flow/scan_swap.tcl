source [file join [file dirname [info script]] layout_setup.tcl]

load_stage floorplan

# SWAP FLOPS FOR THEIR SCAN TWINS
# DFFHQN and SDFH both drive QN = !D in capture, so the swap keeps the logic. SE and
# SI stay open until the chains are stitched. Flops with an asynchronous reset (the
# reset synchronisers) have no scan twin and stay out of the chains.
# The twin has two more pins, which dbInst swapMaster refuses, so each flop is
# made anew under its own name and its nets are joined again.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$master getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

set db [ord::get_db]
set swapped 0
set kept {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  # Spare flops are made after the swap, already as scan flops, and are never
  # made anew: their place, name and dont_touch stay as the spares stage set them.
  if {[is_spare [$inst getName]]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($name)"
    }
    replace_master $inst $twin
    incr swapped
  } elseif {[regexp {^DFFASRHQN} $name]} {
    lappend kept [$inst getName]
  } elseif {[regexp {^(ICG|SDF)} $name] || [$master getType] eq "BLOCK"} {
    continue
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

if {[llength $unknown] > 0} {
  error "flops without a scan twin: [join [lrange $unknown 0 9] {, }]"
}
puts "swapped $swapped flops; kept [llength $kept] with asynchronous reset:"
foreach name $kept {
  puts "  $name"
}

save_stage scan_swap
