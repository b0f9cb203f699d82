set here [file dirname [info script]]
source [file join $here slb_1200_period.sdc]
source [file join $here slb_clocks.sdc]

# TEST
# test_mode only selects the reset bypass, which shift mode bounds at 10 ns, so the flow holds it at
# its functional value. scan_en stays free so that repair sees the shift paths too.
set_case_analysis 0 [get_ports test_mode]

source [file join $here slb_ports.sdc]
source [file join $here slb_crossings.sdc]

# SCAN ENABLE
# scan_en is timed as a signal in shift mode only, at the 10 ns shift period, by sign-off and by
# the flow after global route with the shift constraints. Sign-off holds it at 0 in func. Here
# it stays free, so that the shift paths through the scan inputs get their hold repair, but no
# setup is timed from it, because at the core period its clk_core budget from the mean clock
# arrival, against the early clock gates and the unrelated clk_ts, bound the layout by the
# tree's latency alone.
set_false_path -setup -from [get_ports scan_en]

# For the same reason no hold relation exists from scan_en to the clk_ts flops.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_ts]
