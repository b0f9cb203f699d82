set here [file dirname [info script]]
source [file join $here slb_1200_period.sdc]
source [file join $here slb_clocks.sdc]

# TEST
# Functional mode, so the chains never shift.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronisers stay in the path of both resets.
set_case_analysis 0 [get_ports test_mode]

source [file join $here slb_ports.sdc]
source [file join $here slb_crossings.sdc]
