# SPEED GRADE 1.2 GHZ
# Release 1.1's settings stand unless set again here.

# SYNTHESIS
# Synthesis times the port paths from a clock of the routed tree's mean register
# arrival (289 ps at SS on release 1.1), as the port budgets count. From the port
# with a tree added at the register, the output paths missed by 138 ps, and the
# whole clock was relaxed to that miss.
set synth_effort high
set synth_clock_latency 290
