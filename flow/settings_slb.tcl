# CONSTRAINTS
set flow_sdc constraints/slb_flow.sdc    ;# clk_core at 1.0 ns

# SYNTHESIS
# Medium effort met 1.0 ns on synthesis's own layout estimate. Every clock pin is
# timed at one latency, since no port reaches a clock gate enable and the gates'
# enables from registers meet this period with room.
set synth_effort medium
set synth_latency_file ""

# PINS
# Both grades take release 1.1's pins from its abstract (layout_settings.tcl), so
# no other layout's pins are copied.
set pin_source_def ""

# PLACEMENT
# Clock gate and SRAM clock pin latencies before the tree, from this grade's
# routed block. The repairs keep 55, 40 and 30 ps of setup in hand at placement,
# clock tree and global route, above the 95th-percentile misses of the layout of
# commit e5dfbbd (49.1, 28.6 and 28.6 ps).
set pre_cts_latency flow/pre_cts_latency.tcl
set place_setup_margin 55          ;# ps

# REPAIR
# The setup repair at placement rebuffered rst_ts_n, whose bound is one core period,
# ahead of its port buffer, and sign-off found the port meeting logic unbuffered.
# Base 2.0's layout at 1.0 ns did so too.
set keep_port_nets 1

# No input port reaches a clock gate enable, so no gate is named.
set port_gate_names {}
set port_gate_flavour {}

# CLOCK TREE
# Hold is padded 20 ps past the uncertainty here and at global route, since routed
# wires took up to 11 ps of hold from what the global routes foretold.
set cts_setup_margin 40            ;# ps
set cts_hold_margin 20             ;# ps

# GLOBAL ROUTE
set route_setup_margin 30          ;# ps
set route_hold_margin 20           ;# ps

# MARGIN CHECK
set margin_section "Stage margins"
