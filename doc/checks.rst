Own checks
==========

The sign-off command judges the routed block. Our own checks cover what it
leaves out. They shift a pattern through every scan chain of the routed
netlist, look for unknown control outputs after reset, compare the per-layer
wire figures used before routing with the extraction, hold each stage's
setup prediction to its margin, hold the clock figures of the final stage
to the bounds below and count the SLVT share of the routed block.

``make own-checks`` runs all seven (the reset check once on the RTL and the
synthesized netlist, once on the routed netlist) and ends with a line of passed and failed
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
                       endpoints on extracted wires         less the stage's margin in the
                       against each stage's prediction      plan's tables (Stage margins, and
                                                            Stage margins at 1.2 GHz)
``clock_check.py``     skew, insertion, port registers      see Clock figures
                       and SRAM clock pins against the
                       mean, clock pin slew
``vt_share.py``        share of SLVT cells in the routed    at most 28% of the counted cells;
                       DEF, taps, fill and decaps left out  its bad input is the DEF with cells
                                                            made SLVT up to 30%
                                                            (``tests/cases/fault_vt_share.py``)
=====================  ===================================  ======================================

Scan shift
----------

The testbench (``scripts/scan_shift_tb.v``) drives the routed netlist with
scan_en and test_mode high and both clocks at 10 ns. It sends random bits
into all 16 scan inputs for the longest chain plus 100 cycles and logs both
ends of every chain, and it reads every flop's QN in the last 8 cycles.
``scripts/scan_shift.py`` takes the chain lengths and flop order from
``build/layout/scan_chains.txt`` after checking that the list holds every
scan flop of the netlist once. The spare flops (Vsetin-SLB plan, Spare
cells) are on no chain: the check leaves them out by name
(``spare_<column>_<row>_flop<n>``) and counts them, and a spare flop in the
chain list fails it. It then finds the delay at which each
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

The release faults add a copy in which test_mode is tied low at the scan
output gate of chain 3 (``tests/cases/fault_scan_gate_test_mode.py``), so
that chain's pattern never comes out.

This check is the test of the scan output gates. In the RTL their chain
ends are tied low, so sign-off mutant 20 (test_mode held low at chain 2's
gate) changes no output there and is proved equivalent by ``make
mutant-proofs`` (Model checking of the table's hazard rules, Scan output
mutant).

scan_en is not simulated here. The flow times it in shift mode after global
route (``flow/scan_enable.tcl``), at every scan flop and clock gate for
setup and hold at both corners, and fails on a negative slack or on a scan
enable pin that no path from scan_en reaches. Its bad inputs are scan_en
held by case analysis and scan_en changing 200 ps before the mean clock
arrival (``make layout-scan-enable-case``).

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
netlist, the only view where the chain ends reach the scan output gates. Its
bad input is a copy of the routed netlist whose output buffer count keeps
its start-up value (``tests/cases/fault_reset_hold.py``).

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
timed it (``scripts/stage_slack.tcl``), because many of the extracted worst
endpoints are missing from the records. The placement and clock tree stages
are timed on a trial global route, as they time their own records. A stage
timed again
must agree with its own record within 10 ps, and the failure lines name the
source of each prediction. The placement record comes from the placement
report (``flow/report_place.tcl``), run in ``build/checks/place``.

The margins are read from the plan's section that the grade's settings file
names (``margin_section``), for level slb Vsetin-SLB plan, Stage margins. The
check lists the port endpoints among each stage's 200 worst with their repeat
spread (``--ports``), since each timing session chooses the port budgets'
reference register anew.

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

The run below is on the routed block of commit 6a0af05, with 10,480 scan
flops in 14 chains of 697, 1 of 696 and 1 of 26 on clk_ts.

=================  =======  ==================================================
Check              Result   Figures
=================  =======  ==================================================
scan shift         pass     every chain out after its length, as sent, every
                            flop right
reset, RTL         pass     0 unknown control outputs after both resets
reset, netlist     pass     the same on the synthesized netlist
reset, routed      pass     the same on the routed netlist, scan_out never high
per-layer RC       pass     every layer within 10%, M6 capacitance at 1.093
                            of the estimate (Technology set-up)
stage margins      FAIL     placement 7, clock tree 6 and global route 8 of
                            the 200 worst endpoints short of the margin
clock figures      pass     16 figures within bounds
=================  =======  ==================================================

The stage-margin check also prints each stage's spread, the worst miss and
the 95th percentile, which the plan's margin table records.
``make own-checks-cases`` on this layout refused every bad input (6 of 6).

Hold buffers
------------

``scripts/hold_buffers.tcl`` runs in OpenROAD on the final DEF and SPEF at
the fast corner with the flow's constraints. It takes the cells that hold
repair names ``hold<N>`` and classes each by where its chain of hold buffers
ends: a scan input, an SRAM input, a functional pin, or the chain starts at
an input port. For each class it gives the hold-check skew of the worst path
(capture less launch arrival, uncertainty and reconvergence included). For
a path from an input port the timer takes the launch as ideal, so that
figure is the capture arrival plus the uncertainty, not the difference that
the hold check pads (Integration of the load balancer slice, Ports). It is
a report for the run records, not a pass or fail check::

    HOLD_DEF=build/layout/final.def HOLD_LEFS=build/tech/lefs.txt \
    HOLD_LIBS=build/tech/libs_fast.txt HOLD_SDC=build/layout/layout.sdc \
    HOLD_SPEF=build/layout/final.spef HOLD_OUT=build/checks/hold.tsv \
      openroad -no_splash -threads 1 -exit scripts/hold_buffers.tcl

Worst paths
-----------

``scripts/signoff_excerpts.py`` writes the five worst setup and hold paths of
each mode and corner from a sign-off run's timing reports into
``runs/signoff_paths.rst``, and fails on a missing report or a slack line
without its path.

On the ECO block
----------------

``make own-checks-eco`` runs the same six checks on the block of ECO 1 in
build/eco1: scan shift and the reset check on its netlist, the reset check
on the patched RTL and its synthesis, the RC correlation on its DEF, the
clock figures from the ECO stage's log, and the stage margins of its
extracted slack against release 1.1's stage records and databases
(``STAGE_DIR``). With ``--eco`` the stage check lists the endpoints that no
stage timed, which an ECO can create, and leaves them out of the 200 worst;
ECO 1 created none. Each check keeps its bad input
(``make own-checks-eco-cases``), and the release faults of slb_eco1 plant one
on the ECO block for each.

On the 1.2 GHz grade
--------------------

``make own-checks-g1200`` runs the seven checks on the grade's block in
build/g1200 with its own figures: the functional constraints at 0.833 ns
(``FUNC_SDC``), the plan's Stage margins at 1.2 GHz, which the grade's
settings file names, the grade's limits for the clock check
(``CLOCK_LIMITS``), and the reset check on the grade's synthesis and its
routed netlist.

Not checked
-----------

* The reset check runs with test_mode low only, so the scan output gates
  are seen closed.
* The scan check shifts only. Capture, the reset bypass in shift mode and
  any timing of the chains are left to sign-off.
* The reset check watches 600 cycles of one traffic pattern, and only the
  control outputs.
* The per-layer RC check leaves vias out. Ground and coupling capacitance
  are judged together.
* The stage check compares the SS corner in the functional mode only. For
  endpoints missing from a record the prediction is the re-timed stage. The
  placement and clock tree stages are re-timed exactly, the global route
  stage up to 6.33 ps from its own record on the final run.
* The clock check trusts the figures of the detailed route log, which are
  taken on the router's own extraction.
* The spare flops are not shifted: their scan inputs and enables are tied
  low and they are on no chain.
