source [file join [file dirname [info script]] .. .. constraints slb_shift.sdc]

# scan_en changing 200 ps before the mean clock arrival
set_input_delay {*}$core_outside -min -200 [get_ports scan_en]
