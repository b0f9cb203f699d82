source [file join [file dirname [info script]] .. .. constraints slb_shift.sdc]

# scan_en held at its shift value, which hides every path from it
set_case_analysis 1 [get_ports scan_en]
