# Deliberate test fault of the 1.2 GHz grade: its functional hand-off constraints at
# release 1.1's period of clk_core, 1000 ps in place of 833 ps, with the reset bound
# of one core period, as if the views had been built from constraints/slb_func.sdc.
# make views-check-g1200 must refuse them at its sdc step.
s/^create_clock -name clk_core -period 833\.0000 \[get_ports {clk_core}\]$/create_clock -name clk_core -period 1000.0000 [get_ports {clk_core}]/
s/^\( *\[get_ports {rst_ts_n}\]\]\) 833\.0000$/\1 1000.0000/
