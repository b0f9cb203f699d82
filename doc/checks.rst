Own checks
==========

The sign-off command judges the routed block. Our own checks cover what it
leaves out. They shift a pattern through every scan chain of the routed
netlist, look for unknown control outputs after reset, compare the per-layer
wire figures used before routing with the extraction, hold each stage's
setup prediction to its margin and hold the clock figures of the final stage
to the bounds below.

``make own-checks`` runs all five and ends with a line of passed and failed
checks. ``make own-checks-cases`` runs each on its bad input and passes only
where the check refuses it for the planted fault. Both read the block in
``build/layout`` as it stands and never build it, so a missing file stops
the check. Results go to ``build/checks``. The make rules are in
``tools/checks.mk``.

=====================  ===================================  ======================================
Check                  Measures                             Bound
=====================  ===================================  ======================================
``scan_shift.sh``      shift of a random pattern through    every chain gives the pattern back
                       the 16 chains of the routed          after exactly its length, not
                       netlist in shift mode, and the bit   inverted, and every flop holds the bit
                       held by every flop in the last       that its place in the chain list
                       8 cycles                             predicts
``reset_xcheck.sh``    in_ready, out_valid, out_status,     none of them unknown in the 600
                       scan_out and out_instance (while     cycles watched, and scan_out low
                       out_valid is high) after both        throughout
                       resets and the SRAM clear
``rc_correlation.py``  extracted R and C of each layer      within 10% on M2 to M7
                       from M2 to M7 against the
                       estimate's per-um figures times
                       the routed length on that layer
``stage_margins.py``   setup slack of the 200 worst         no worse than each stage's prediction
                       endpoints on extracted wires         less its margin (placement 60 ps,
                       against each stage's prediction      clock tree 40, global route 25)
``clock_check.py``     skew, insertion, port registers      see Clock figures
                       and SRAM clock pins against the
                       mean, clock pin slew
=====================  ===================================  ======================================

Scan shift
----------

The testbench (``scripts/scan_shift_tb.v``) drives the routed netlist with
scan_en and test_mode high and both clocks at 10 ns. It sends random bits
into all 16 scan inputs for the longest chain plus 100 cycles and logs both
ends of every chain, and it reads every flop's QN in the last 8 cycles.
``scripts/scan_shift.py`` takes the chain lengths and flop order from
``build/layout/scan_chains.txt`` after checking that the list holds every
scan flop of the netlist once. It then finds the delay at which each
scan_out repeats its scan_in. Every flop inverts the shifted bit, since the
ASAP7 scan flops have only QN, and the stitching ends an odd chain in an
inverter, so the pattern must come out as sent. The list names that
inverter, a buffer, or none where repair removed the buffer, and any other
cell named there stops the check. The last flop reaches scan_out through
the chain's AND gate, which test_mode opens. Reading the flops catches a
swap of two neighbours, which leaves the shift through the chain intact.

The list is written when the chains are stitched and again at the clock
tree stage, which reorders each chain by clock leaf. The check always takes
the list beside the netlist that it simulates.

The simulator is Icarus Verilog with the kit's cell models, written into one
library for every Vt by ``scripts/kit_cells.py``. That script drops the
timing-check gates of the sequential models and gives each flop a 20 ps
clock-to-output delay. Without that delay the zero-delay clock tree lets a
flop see its neighbour's new value in the same edge.

The bad inputs are two copies of the netlist made by
``tests/cases/scan_chain_fault.py``. One leaves the scan input of the middle
flop of chain 3 open, the other swaps two neighbours in that chain by their
scan inputs.

Reset and unknown outputs
-------------------------

``scripts/reset_xcheck_tb.sv`` holds both resets low for 40 cycles, releases
clk_ts's reset and then the core's, and waits for in_ready (the SRAM clear
takes 256 cycles). It then watches the control outputs for 300 cycles while
40 descriptors pass with out_ready dropping one cycle in seven, applies the
core reset again with a descriptor in flight, and watches 300 more cycles.
in_data is unknown whenever in_valid is low. The simulator runs in four
states, so registers start unknown. The check runs on the RTL and on the
synthesized netlist (with the kit's models). The simulator's command line is
in ``tools/checks.mk``.

The bad input is a copy of the RTL without the reset of the output buffer's
head-valid register (``tests/cases/reset_xcheck_no_reset.patch``).

The testbench holds test_mode low, so scan_out must stay low in every
cycle watched, whatever the chains hold.

``make own-reset-xcheck-final`` runs the same testbench on the routed
netlist, the only view where the chain ends reach the scan output gates. It
runs on its own, outside ``own-checks``.

Per-layer RC
------------

``scripts/rc_correlation.py`` runs in OpenROAD on ``build/layout/final.def``
and extracts it with the platform's rules, one RC segment for every wire
shape so that each resistance and capacitance belongs to one layer. For each
layer it sums the segments' resistance and their capacitance to ground and
to other nets, the coupling counted whole as in each net's total. It checks
that the layers add up to the nets' total capacitance. The estimate is the
per-um resistance and capacitance of ``build/tech/layer_rc.tcl`` times the
routed length of the layer. Vias are left out. Extraction takes one to two
minutes, and its result is kept until the DEF or the script changes.

The bad input is ``build/tech/layer_rc.tcl`` with M5's resistance raised by
20% (``tests/cases/layer_rc_scaled.py``). M5 lies within 1% of the
extraction, and the case must add that one failure to those of the real
file.

Stage margins
-------------

The extracted slack comes from our own OpenSTA run
(``scripts/extracted_slack.tcl``) of ``build/layout/slb_final.v`` with
``build/layout/final.spef`` and the functional constraints at the SS corner.
Each stage's prediction for an endpoint is taken from that stage's record
(the 200 worst endpoints at the stage, worst corner) where the record holds
it. For every other endpoint the saved stage is timed again as the stage
timed it (``scripts/stage_slack.tcl``), because most of the extracted worst
endpoints are missing from the records. The records are dominated by scan
enable pins, which the functional mode does not time. A stage timed again
must agree with its own record within 10 ps, and the failure lines name the
source of each prediction. The placement record comes from the placement
report (``flow/report_place.tcl``), run in ``build/checks/place``.

The margins are read from the plan (Vsetin-SLB plan, Stage margins).

The bad input is a stage that predicted exactly the extracted slack, which
must pass, and the same stage with the prediction of one endpoint raised by
40 ps, which must fail on that endpoint alone
(``tests/cases/stage_margin_case.py``).

Clock figures
-------------

``scripts/clock_check.py`` reads the lines that ``flow/report_clock.tcl``
prints at the end of the detailed route stage, taken from
``build/layout/logs/detail_route.log``. The plan sets no clock numbers of its
own, so the bounds come from the sign-off command's clock rule and from the
settings of the clock tree stage. The port register bound repeats part of
that rule on the layout's own report, as a quick look between layouts that
takes no sign-off run. Sign-off's clocks check stays the judge.

===============================  ================  =====================================
Figure (each clock and corner)   Bound             Reason
===============================  ================  =====================================
port registers from the mean     30 ps             the smaller of 5% of the period and
                                                   30 ps, the sign-off rule for ASAP7
skew                             30 ps             keeps every register, not only those
                                                   counted as port registers, inside the
                                                   port bound, since this report and
                                                   sign-off count them differently
SRAM clock pins from the mean    30 ps             the tree balances them as leaves of
                                                   the register tree
insertion, mean at SS            300 ps            5% early and late derates then take
                                                   at most 30 ps, the setup uncertainty
clock pin slew at SS             60 ps             sign-off's limit at the typical
                                                   corner, which is faster
===============================  ================  =====================================

The bad input is the same report with the port registers of clk_core at SS
55 ps from the mean (``tests/cases/clock_figures_port_offset.txt``).

Results
-------

The run below is on the routed block now in ``build/layout``, with 10,463
scan flops in 12 chains of 696, 3 of 695 and 1 of 26 on clk_ts.

=================  =======  ==================================================  ========
Check              Result   Figures                                             Wall
=================  =======  ==================================================  ========
scan shift         pass     every chain out after its length, as sent, all      3.1 min
                            10,463 flops right
reset, RTL         pass     in_ready high 260 cycles after release, 80          1 s
                            descriptors in and out, 0 unknown outputs
reset, netlist     pass     the same on the synthesized netlist                 2 s
per-layer RC       FAIL     M2 resistance 0.696, M6 capacitance 0.841           1.9 min
stage margins      FAIL     placement 27, clock tree 24 and global route 1 of   1.9 min
                            the 200 worst endpoints short of the margin
clock figures      pass     16 figures within bounds                            0 s
=================  =======  ==================================================  ========

``make own-checks`` took 7 minutes from an empty ``build/checks``, and
``make own-checks-cases`` 3 minutes after it, most of both in the scan
shift. The extraction and the stage timing are kept for later runs.

Each check refused its bad input. The cut chain gave no output and 348 flops
with wrong or unknown bits, and the swapped chain shifted through in 696
cycles but left 2 flops with the wrong bit. The RTL without the head-valid
reset showed out_valid unknown from the first watched cycle.

Per-layer RC of the routed block (ohm/um and fF/um, extracted over estimated):

=====  ===========  ========  ========  =====  =======  =======  =====
Layer  Length (um)  R est.    R ext.    Ratio  C est.   C ext.   Ratio
=====  ===========  ========  ========  =====  =======  =======  =====
M2     92,966       46.23     32.19     0.696  0.1845   0.1684   0.912
M3     126,667      36.33     32.94     0.907  0.1540   0.1503   0.976
M4     157,727      20.31     18.48     0.910  0.1894   0.1740   0.919
M5     97,765       19.30     19.39     1.005  0.1716   0.1633   0.952
M6     102,232      11.86     12.13     1.022  0.1761   0.1481   0.841
M7     48,753       12.53     12.77     1.019  0.1470   0.1601   1.089
=====  ===========  ========  ========  =====  =======  =======  =====

The estimate's M2 resistance is the platform's correlated figure, about 1.5
times the extraction rules' own, so the estimate before routing is
pessimistic on M2. M6 carries less coupling than the estimate assumes.

Stage margins against the extracted SS slack (worst 113.3 ps, 200th 170.7):

==============  ======  =====  ======  ========================================
Stage           Margin  Short  Worst   Endpoint
==============  ======  =====  ======  ========================================
placement       60      27     -195.6  u_egress.g_entry[1].u_gate.u_icg/ENA
clock tree      40      24     -98.7   u_table.s5_data[194]$_DFF_P_/D
global route    25      1      -27.9   u_table.u_update_queue.linger[6]$_DFFE_PP_/D
==============  ======  =====  ======  ========================================

At placement the clocks are ideal, and 11 clock-gate enables lose up to
196 ps once the tree clocks the gates ahead of their registers. The other 16
placement shortfalls are MATCH registers of the table and the ring, 1 to
18 ps past the margin. After the tree all 24 shortfalls are data registers
of MATCH in the table (u_table.s5_data).
The routed path to u_table.s5_data[194] ends in a hold buffer added after
the tree, and its capture clock arrives 41.5 ps ahead of its launch clock.
The one global route shortfall is
2.9 ps past the margin on a re-timed prediction, which is within the 5.5 ps
by which the re-timed stage strays from its record. The margins of the plan
are therefore not met on this block and need calibrating, which the plan
expects.

Not checked
-----------

* The reset check runs with test_mode low only, so the scan output gates
  are seen closed. Before the gates, the routed netlist showed scan_out[0]
  to scan_out[7] unknown in 303 of the cycles watched, until the last
  flops of those chains, datapath registers without reset, took data.
* The scan check shifts only. Capture, the reset bypass in shift mode and
  any timing of the chains are left to sign-off.
* The reset check watches 600 cycles of one traffic pattern, and only the
  control outputs.
* The per-layer RC check leaves vias out. Ground and coupling capacitance
  are judged together.
* The stage check compares the SS corner in the functional mode only. For
  endpoints missing from a record the prediction is the re-timed stage, and
  global route is re-timed 5.5 ps from its own record at worst.
* The clock check trusts the figures of the detailed route log, which are
  taken on the router's own extraction.
