source [file join [file dirname [info script]] layout_setup.tcl]

load_stage scan_stitch

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. Clock inputs
# and ports held by case analysis are left out. Plain RVT buffers serve. They go in
# before the first repair, so that placement times the port paths as they will be
# built; put in after the tree, they and their slew buffers cost the output paths up to
# 110 ps that placement had not seen.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# The port buffers, chain output cells and scan enable buffers stand where they
# were put, so they are legalised before the repairs time their wires.
detailed_placement
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
# Placement must leave its stage margin in hand, since routed slack may fall that
# far below what placement predicts. Clocks are still ideal, and hold waits for the
# clock tree.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

report_design_area
report_worst_slack -max
report_tns

save_stage repair
