# CONSTRAINTS
set flow_sdc constraints/slb_1200_flow.sdc    ;# clk_core at 0.833 ns

# SYNTHESIS
# Synthesis times the clock gates and SRAM clock pins with the latencies of the
# grade's own routed tree, against registers at the mean arrival, as the port
# budgets count. Timed from the port with a tree added at the register instead, the
# output paths missed by 138 ps and the whole clock was relaxed to that miss. With
# one latency for all, the gates' enable paths were built as if the gates had no
# clock lead.
set synth_effort high
set synth_latency_file flow/grade1200_latency.tcl

# PINS
# Both grades take release 1.1's pins from its abstract (layout_settings.tcl), so
# no other layout's pins are copied.
set pin_source_def ""

# PLACEMENT
# Clock gate and SRAM clock pin latencies before the tree, from this grade's
# routed block. The repair margins are level slb's, with which the grade's draws
# were calibrated.
set pre_cts_latency flow/grade1200_latency.tcl
set place_setup_margin 55          ;# ps

# REPAIR
# The setup repair at placement rebuffered rst_ts_n, whose bound is one core period,
# ahead of its port buffer, and sign-off found the port meeting logic unbuffered.
set keep_port_nets 1

# No input port reaches a clock gate enable, so no gate is named. The repair stage
# stops if a named gate does not take its enable from a port.
set port_gate_names {}
set port_gate_flavour {}

# CLOCK TREE
set cts_setup_margin 40            ;# ps
set cts_hold_margin 20             ;# ps

# GLOBAL ROUTE
set route_setup_margin 30          ;# ps
set route_hold_margin 20           ;# ps

# MARGIN CHECK
set margin_section "Stage margins at 1.2 GHz"
