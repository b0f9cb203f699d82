set core_period 10000
set ts_period 10000
set here [file dirname [info script]]
source [file join $here slb_clocks.sdc]

# TEST
# Scan shift and capture, with both clock pins at 10 ns. scan_en stays free, so that its
# buffer tree is timed against its port budget at every scan flop and clock gate.

# test_mode takes both resets around their synchronisers.
set_case_analysis 1 [get_ports test_mode]

source [file join $here slb_ports.sdc]
source [file join $here slb_crossings.sdc]
