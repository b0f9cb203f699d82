# SPEED GRADE 1.2 GHZ
# Release 1.1's settings stand unless set again here.

# SYNTHESIS
# Synthesis times the clock gates and SRAM clock pins with the latencies of the
# grade's own routed tree, against registers at the mean arrival, as the port
# budgets count. Timed from the port with a tree added at the register instead, the
# output paths missed by 138 ps and the whole clock was relaxed to that miss; with
# one latency for all, the enables from out_ready and in_valid into the egress and
# input clock gates were built as if the gates had no clock lead.
set synth_effort high
set synth_latency_file flow/grade1200_latency.tcl

# PINS
# The grade takes release 1.1's pins as they stand.
set pin_source_def build/layout/pins.def

# PLACEMENT
# The stages before the tree take the clock gates' and SRAM clock pins' latencies
# from the grade's routed block.
set pre_cts_latency flow/grade1200_latency.tcl

# REPAIR
# The setup repair at placement rebuffered rst_ts_n, whose bound is one core period,
# ahead of its port buffer, and sign-off found the port meeting logic unbuffered.
set keep_port_nets 1

# The enables of these gates come from in_valid and out_ready, and set the worst
# slack at the clock tree on the first draws of seeds 4, 8, 12 and 13. The SLVT
# gate takes 37 ps of setup at SS, the LVT one 45 and the RVT one 60.
set port_gate_names {u_ingress.u_input_gate.u_icg u_egress.u_head_gate.u_icg u_egress.g_entry*.u_gate.u_icg}
set port_gate_flavour SL

