Design review
=============

The plan was reviewed in two rounds before the RTL was written, by working
concrete cases through it. Each fault that a case could show is listed
below with its fix and the test or run that covers it. The second round's
cases carry the prefix R2.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two new flows of one set with one empty way, one cycle apart. The
       second's overlay runs before the first's pending-insert entry exists,
       so both take the empty way and the second learn replaces the first.
     - serious
     - MATCH ranks the victims and DECIDE takes the first way that no
       pending-insert entry holds for the set, the entry made in the same
       cycle included.
     - bench run ``collide`` (two, three and four flows, back to back and
       one cycle apart); pipeline model
   * - DR-2
     - Latency counted to the offer, not the transfer: a descriptor taken at
       edge 0 leaves at edge 8. Three retiming stages would give 11 cycles,
       and a buffer sized to 9 would cap established flows at 0.9.
     - serious
     - Latency 8 edge to edge, at most two retiming stages, no flop in front
       of the macro, output flow-through while the buffer is empty, buffer
       sized to the credit loop.
     - figures latency_cycles and established_per_kcycle; run
       ``backpressure``
   * - DR-3
     - One line-rate flow reads one ring SRAM every cycle, so a walk never
       gets a cycle there. Configuration stays BUSY and the flow leaves
       NO_HEALTHY for ever.
     - serious
     - A background access that has waited 16 cycles makes IN insert one
       bubble. A walk of 16 programmed chains takes about 7,900 cycles with
       one flow on one ring SRAM and ends within 234,000 cycles whatever
       the input.
     - run ``removal``
   * - DR-4
     - With refreshes on most hits and one hot bank, a sweep at the fastest
       tick lasts over 320 ticks, and an idle entry's age wraps to look fresh.
     - serious
     - Row pointer per bank. A bank is behind schedule from 64 ticks after
       the start of its previous pass, and its sweep reads then ask for a
       bubble after every 8 cycles of waiting, so a row is read again within
       225 ticks at the fastest tick. Each bank's sweep has an update-queue
       entry of its own for the evictions that the shared entries refuse,
       the sweeper's writes go ahead of the bank's other queued writes, and
       a refused scrub asks for bubbles until it is queued, so no stream of
       descriptors holds a row. A fastest tick of 16 clk_ts
       cycles and a timeout of at most 767 ticks.
     - runs ``aging``, ``agewrap``, ``sweepshare`` and ``fullsweep``
       (outside sign-off's list)
   * - DR-5
     - A scrub queued from an old read restores the old entry after a new
       flow has learned into that way.
     - serious
     - Every write worked out from a read is dropped when a write to the same
       way was made after that read, and never replaces a learn, rebind or
       refresh.
     - run ``errors``; message model
   * - DR-6
     - Gated registers see no clock edge during reset, so a pending-insert
       entry survives the reset and binds the first packet after it.
     - serious
     - Every clock gate's enable includes the core reset.
     - run ``resets``
   * - DR-7
     - The one-cycle keyed hash is about 11,600 gates, and layout adds about
       12,000 cells for hold, scan and repeaters.
     - serious
     - Estimate raised to 46,000 cells at synthesis and 58,000 placed; hold
       padded once per bank trunk.
     - first synthesis, cells per unit (see the plan)
   * - DR-8
     - During a walk, a flow on healthy instance A whose ring slot names the
       removed B left NO_HEALTHY.
     - minor
     - DECIDE binds by pending match, then healthy hit, then ring.
     - run ``removal``
   * - DR-9
     - in_ready stays high at the first edge after rst_core_n falls, and the
       parser counts a descriptor that is lost.
     - minor
     - Superseded by R2-3: in_ready and out_valid are registers that fall at
       the edge at which the synchronised reset takes effect.
     - run ``resets``
   * - DR-10
     - Table double errors counted on every read, ring single errors never
       written back.
     - minor
     - The sweeper counts table errors and queues the repair; the ring
       scrubber counts ring errors, writes single errors back and rewrites a
       double-error slot as unprogrammed.
     - run ``errors``
   * - DR-11
     - A refresh dropped on a full queue lets an active flow age out.
     - minor
     - Superseded by R2-4.
     - run ``aging``
   * - DR-12
     - East pin count is 272, not 271.
     - minor
     - Corrected.
     - floorplan check
   * - DR-13
     - Health costs about 6 cells an instance, not 4.5.
     - minor
     - Estimate corrected.
     - first synthesis
   * - DR-14
     - scan_in[15] and scan_out[15] shift on clk_ts but were timed to
       clk_core.
     - minor
     - Timed to clk_ts in shift mode.
     - early sign-off in shift mode

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A queued write freed when it issues leaves the overlay before a read
       issued one cycle earlier has used it, so that read misses the new
       flow, and a second new flow of the set takes the same way.
     - serious
     - An entry stays visible to the overlay, the pending match and the
       victim exclusion for three cycles after its write issues.
     - run ``collide`` (second packet 1 to 9 cycles behind, with a second
       new flow of the set); pipeline model
   * - R2-2
     - Sweep and scrub reads of a bank that one flow reads every cycle force
       a bubble every 17 cycles, so one descriptor a cycle is not met.
     - serious
     - Ring scrubs never request bubbles. A sweep read does only when its
       bank is behind schedule, 64 ticks after the start of its previous
       pass, which at service ticks takes about 54 ms of one-bank traffic
       (tick_select 17).
     - run ``linerate`` (one flow, 1,000 in every 1,000 cycles); figure
       established_per_kcycle
   * - R2-3
     - The asynchronous assertion of the core reset gates in_ready and
       out_valid between clock edges, inside a running neighbour's setup
       window.
     - serious
     - The core reset asserts and releases in step with clk_core (two stages
       and a register), and only that registered reset drives the handshake
       registers, state and clock-gate enables.
     - run ``resets`` (handshake changes only at clock edges, resets
       asserted at three points in the cycle)
   * - R2-4
     - Five old flows of one busy bank need refreshes at once; the queue has
       four entries and DECIDE cannot stall, so one refresh is lost and that
       active flow is later evicted.
     - serious
     - The update queue has 12 shared entries. Young refreshes, evictions,
       scrubs and raw writes take one only while fewer than three wait to
       issue and one is free, IN inserts bubbles while four or more wait,
       and an old refresh always finds one (plan, Hazard rules). Evictions
       that find them closed take their bank's sweep entry.
     - run ``aging`` (five old flows of one busy bank, no live flow
       evicted)
   * - R2-5
     - Two sections of the plan gave opposite priority to sweep reads and
       queued writes. With sweep reads first, each bubble goes to the next
       sweep read and an overdue learn never issues.
     - serious
     - One order: overdue accesses oldest first, then queued writes, then
       sweep reads.
     - runs ``aging`` and ``linerate`` (a learn on a hammered bank is
       written within 64 and 48 cycles)
   * - R2-6
     - Packets matching a pending learn to an instance that was just removed
       leave PENDING on it, because health was checked only on table hits.
     - serious
     - Each pending-insert entry has a healthy flag that a removal clears; a
       match on a cleared entry is rebound by the ring.
     - run ``removal`` (a flow learned to an instance removed right behind
       it never leaves PENDING or HIT on it)

Model checking
--------------

The model checks of the hazard rules (see Model checking of the table's
hazard rules) found four cases that the rules as first decided did not
cover. Each is listed with what the design does now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - A hit on an unhealthy instance rebinds a way that a new flow of the
       set has just taken as its victim, so the new flow's learn is lost.
     - serious
     - The victim exclusion applies to rebinds too; a rebind blocked by
       another flow's pending-insert entry leaves RING_ONLY.
     - message model; RTL implements it. No directed bench case yet.
   * - MC-2
     - The descriptor right behind a removal reads the ring instance's
       health in the removal's DECIDE cycle and is learned onto the removed
       instance.
     - serious
     - The health read at MATCH bypasses a change decided in the same
       cycle.
     - pipeline model; run ``removal`` (a lookup right behind a removal)
   * - MC-3
     - After a double error hides an entry, a later packet learns the flow
       into another way, and a refresh or scrub worked out before the error
       restores the old entry, so the flow has two entries.
     - minor
     - Fixed. Only a real bit upset causes it (an injected error is a write
       and drops the older refresh). A refresh or scrub of the flow made
       since the read, and still the newest write of its way, is bound at
       DECIDE like a table hit on that way. The descriptors in ECC and
       MATCH compare their set and signature with each cycle's refresh and
       scrub. The proposed scrub drop is not needed, because the sweeper
       queues its write four cycles after its read or not at all.
     - run ``inflight``, part ``upset`` (two bits flipped between the reads
       of two packets, in each way of a set in every bank); pipeline model,
       errors profile, with the variants plan_pipeline_restore and
       fault_pipeline_sweep_waits
   * - MC-4
     - A descriptor or sweep read in flight when a FLUSH empties the table
       writes after the clear, so a scrub can bring back a flushed entry.
     - minor
     - Fixed without an RTL change. in_ready falls at the edge that takes
       a FLUSH, so no descriptor is in flight behind it, and the clear
       halts the sweeper, which empties its stages, the read of the
       flush's DECIDE cycle included, and blocks its write. The pipeline
       model now follows the RTL.
     - run ``inflight``, part ``flushrace`` (a hit offered right behind a
       FLUSH, and a FLUSH while the sweeper scrubs single errors); pipeline
       model, flush profile, with the variants plan_pipeline_flush and
       fault_pipeline_slip; message model

Closure
-------

The first whole sign-off passed on the layout of commit db85bed, but four of
the project's own findings stood open. Each is listed with what the flow or
the design does now. For rows CL-1 to CL-4 the final run is the layout of
commit 709de96; for CL-5 and CL-10 to CL-12 it is the layout of commit
6a0af05. Rows CL-2 and CL-6 to CL-9 and every later row give the figures of
Release 1.1, the layout of commit 23fdbe0 (placement seed 1) and the eleven
calibration draws of the same flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - Extraction of the routed block gave M2 resistance at 0.696 and M6
       capacitance at 0.841 of the estimate that every stage before routing
       uses; M3 and M4 resistance stood at 0.907 and 0.910.
     - serious
     - The technology set-up takes each layer's R and C from extraction of
       our own routed block (db85bed), and set_wire_rc weights the layers
       by routed length. Every stage was built again on them.
     - ``own-rc-correlation`` on the final run: every layer within 3%
       (Technology set-up, Correlation on the routed block)
   * - CL-2
     - Of the 200 worst extracted endpoints, 27 missed the placement
       prediction less its margin (clock-gate enables, up to 195.6 ps), 24
       the clock tree's (u_table.s5_data, 98.7 ps, after hold buffers) and
       1 the global route's.
     - minor
     - Placement gets the built tree's latencies at the clock gates and
       SRAM clock pins and its median clock penalty; port buffers go in
       before the first repair; later repairs touch only failing paths and
       hold padding keeps the setup margin; placement and the tree record
       their prediction on a trial global route. Worst misses 95.8, 41.6
       and 39.2 ps after three attempts and 79.2, 43.2 and 43.2 ps after
       the fourth, against margins set on one layout. The margins now come
       from eleven placement draws (110, 70 and 100 ps), and the final
       layout misses by 59.3, 61.4 and 61.3 ps. Closed.
     - ``own-stage-margins`` on the final layout: every stage within its
       margin (plan, Stage margins)
   * - CL-3
     - The layout had 6,062 hold buffers, 9% of the cells, 4,357 of them
       driving a scan input, because the chains were ordered before the
       tree and neighbours sat on different leaves.
     - minor
     - After the tree each chain is ordered by clock leaf net, keeping its
       members and ends (``flow/scan_order.tcl``). The final layout has
       2,854, 1,020 of them at a scan input.
     - ``scripts/hold_buffers.tcl`` (runs, Closure); scan shift, sign-off
       hold at FF
   * - CL-4
     - The RTL ties scan_out low, but the routed netlist drove each port
       from the last register of its chain, unknown for up to 580 cycles
       after reset in functional mode.
     - minor
     - Each scan_out passes a library AND cell with test_mode behind
       ``slb_scan_gate``; the RTL ties its chain input low and the stitch
       connects the chain end to it. Equivalence of the placed and final
       netlists now holds test_mode at 0 and compares scan_out.
     - ``own-reset-xcheck-final``; ``make equiv-layout``
   * - CL-5
     - A lookup accepted two cycles after a raw table write to its set has
       its ECC cycle in the write's DECIDE cycle. It misses the queued raw
       word and learns the flow again into another way, so the set holds
       the signature twice. The reference model expects a HIT on the raw
       word. A lookup one cycle behind fails the same way.
     - minor
     - Fixed. The raw word passes the way 0 decoder in the write's own ECC
       cycle and reaches DECIDE corrected. There a raw write of a flow is
       matched by the descriptors in ECC and MATCH like a refresh or scrub,
       and bound as a table hit on its way that makes no refresh. A word
       with a double error or no instance holds no flow. A lookup one or
       two cycles behind still reads the rest of the set from before the
       write, as the Interface of the load balancer slice now states
       (Concurrent requests).
     - run ``linerate``, part ``rawprobe``: a lookup 1, 2, 3 and 4 cycles
       behind a raw write to its set, in banks 0 and 2, must HIT the raw
       word with the signature held once (65 errors on the RTL before the
       fix); pipeline model, raw profile, with the variant
       plan_pipeline_raw_write
   * - CL-6
     - The tree builder moved all 65 clock gates after placement (median
       38 um, up to 106 um) and sized them from ICGx1 up to ICGx5, so
       placement repaired enable wires and pins that the routed block did
       not have (worst placement miss 95.8 ps, on a gate enable).
     - minor
     - A trial tree on the stitched placement gives each gate its place
       and size before the placement repair, and the gates stay
       dont_touch and firm through the tree. The pre-tree latencies are
       calibrated again from a tree built on the placed gates.
     - ``make layout-gate-moves`` on the final layout: no gate moved or
       resized between placement and the routed block
   * - CL-7
     - Nets into the SRAM pin channels and to the hash signature registers
       came out of the detailed router slower than their global routes, up
       to 60 ps over a path. Nets over 100 um took five times their global
       route's vias and part of their length down on M2 and M4, and long
       wires behind small gates reached the SRAM pins with 280 ps edges.
     - minor
     - The repairs up to the clock tree keep data edges under 150 ps. A cut
       at 60 um of wire instead matched the later stages within their
       margins but cost 90 ps of routed slack, because setup repair took
       the buffers out and the next stage put them back, so it is not
       kept. The route-net table (``make layout-route-nets``) compares
       each net's routed and global wire.
     - ``own-stage-margins``: the final run of Release 1.0 missed its 30 ps
       global route margin by 13.2 ps (worst miss 43.2 ps); on the final
       layout of Release 1.1 the worst miss is 61.3 ps, inside the
       calibrated 100 ps; run record Closure of the own checks, Long nets
       and Fifth attempt
   * - CL-8
     - The clock tree stage timed again in a new session strayed up to
       12.1 ps from its own record.
     - minor
     - The re-timing read the constraints before any wire was estimated, so
       the port budgets took their reference register from bare clock nets.
       It now reads them on the placement's wires, as the stage does, and
       gives the record exactly. Sessions repeat to the last digit.
     - ``own-stage-margins`` on the final layout: the re-timing agrees to
       0.00 ps at placement and clock tree and 2.01 ps at global route;
       on the draws the global route strays up to 27.7 ps (CL-17)
   * - CL-9
     - The stage margins were set by hand (60, 40 and 25 ps) and missed.
       Set from one calibration layout (65, 35 and 30 ps, the last held at
       its bound of 3% of the period), they missed on the next layout,
       since layouts of one flow spread by more than one layout's misses.
     - minor
     - Each margin is the larger of the worst miss over eleven placement
       draws and their mean plus three standard deviations, plus the
       repeat spread, rounded up to 5 ps: 110, 70 and 100 ps (Vsetin-SLB
       plan, Stage margins). The repairs keep 55, 40 and 30 ps, set before
       the draws.
     - ``own-stage-margins`` on the final layout, whose seed no draw used;
       ``make stage-margin-draws``
   * - CL-10
     - Mutants in the wait logic survived in entries that no run filled
       (pending-insert entry 6, update-queue entries 3, 7 and 9), an SRAM
       enabled in every cycle changed no port, and test_mode stuck low at
       a scan output gate has no effect in the RTL, which has no chains.
     - minor
     - Directed cases make a write wait in pending-insert entry 6 and in
       update-queue entry 3 and send twelve old refreshes back to back;
       the macro model counts the reads of a marked word in every SRAM.
       These catch the entry-6 wait count, the entry-3 bubble and the SRAM
       enable. No input was found that leaves update-queue entry 7 or 9
       waiting outside the busy bubbles, so those two stay open until a
       model check shows them unreachable. The scan output gate is
       covered at gate level by a release fault that ties test_mode low at
       the gate of chain 3, which the scan shift check refuses.
     - run ``linerate``, part ``entries``; run ``collide``, part ``srams``;
       fault scan_gate_test_mode_low with ``own-scan-shift``
   * - CL-11
     - 758 hold buffers sat on input-port paths with a reported hold skew
       near 172 ps, while the port budgets count from the mean clock
       arrival.
     - minor
     - None needed. The flow and sign-off both launch an input at the
       reference register's early arrival; on in_data[130] the clock
       difference is 24 ps and the buffers pad it with the uncertainty, the
       library's hold time and the 20 ps margin. The 172 ps figure is the
       report's, which takes a port launch as ideal. The integration notes
       state the minimum input delay and its reference.
     - sign-off hold at FF; Integration of the load balancer slice, Ports
   * - CL-12
     - scan_en had a 450 ps budget that nothing timed: sign-off held it by
       case analysis in both modes, and the flow false-pathed its setup.
     - minor
     - Shift mode times scan_en as a signal at all scan flops and clock
       gates (test_mode stays cased), at sign-off and in the flow after
       global route, which refuses scan_en held constant or changing
       200 ps early. The integration notes say what capture needs of it.
     - sign-off slack in shift mode; ``flow/scan_enable.tcl`` and
       ``make layout-scan-enable-case``
   * - CL-13
     - Hold repair judged a driver's hold-critical loads by the best setup
       slack among them, so a buffer at u_table.s6_word[44], which feeds a
       short and a long path, took 88 ps from an age register path.
     - minor
     - Hold buffers that cost another path more than 10 ps, where it has
       under 300 ps of setup slack, are taken out, their driver nets held
       and the repair run again, so the branch behind the shared net is
       padded. Largest such loss at the clock tree on the same placement:
       76.1 ps before, 56.9 ps after; on the final layout 35.0 and 53.3 ps
       at clock tree and global route, each path keeping 222 ps or more.
     - clock tree and global route logs (``hold repair setup loss``); run
       record Closure of the own checks, Fifth attempt
   * - CL-14
     - The global route missed its prediction by up to 43.2 ps on the SRAM
       write-data pins. Split over the 200 worst paths, the stage was
       17 ps pessimistic on average; the worst paths carry 10 to 20% more
       capacitance per net than their routes, and every stage sees the
       clock 20 to 55 ps late because clock nets take the signal figures.
       The routed nets' extra vias add nothing, since the kit's cut layers
       have no resistance.
     - minor
     - The per-layer values were retaken from the routed block (M6
       capacitance +9.3%); on one layout the global route's worst miss
       goes from 64.5 to 61.3 ps and its mean from 2.7 to -0.7 ps. The
       channel scatter and the clock's bias are left to the margins,
       since the router's estimates take no clock figure of their own.
     - ``make stage-paths``; ``own-rc-correlation``
   * - CL-15
     - Register skew broke the 30 ps bound of the clock figures on all
       eight layouts of the flow before the fix (30.1 to 45.8 ps; 38.3 ps
       on the final seed), with the branches behind clock gates late and
       leaves near the trunk early. The builder's skew limit changed
       nothing.
     - serious
     - The tree is built on the clock nets' own wire figures, and a stage
       after detailed routing swaps leaf and trunk buffers between Vt
       flavours of the same layout (Vsetin-SLB plan, Resets and clocks).
       Final layout 23.0 ps, draws 23.3 to 27.2 ps; mean insertion 277.9 ps.
     - ``own-clock-check`` on the final layout and on every draw
   * - CL-16
     - After the repair at global route, the incremental route wrote the
       first route's congestion markers again when it made none, which
       stopped a clean layout. Three of fourteen seeds stop at global
       route with one or two gcell edges a track over capacity.
     - minor
     - The markers are cleared before the route after repair. The genuine
       overflows are refused as before and the seeds are recorded; the
       final layout has none. The cause, found on the 1.2 GHz grade, is
       M5's adjusted capacity in the table's word select (S-1); release
       1.1 keeps its settings, so its draws are unchanged.
     - global route stage log; plan, Stage margins (seeds 6, 10, 11)
   * - CL-17
     - Output port slack at global route moved by 27.7 ps between the
       stage's session and a new one: the port budgets count from the
       register nearest the mean clock arrival, and the two sessions took
       two registers whose clock paths share different lengths of the
       trunk with the launching register.
     - minor
     - None in the flow, since sign-off chooses its reference the same way.
       The global route margin carries it as repeat spread.
     - ``own-stage-margins`` (re-timing agreement); plan, Stage margins
   * - CL-18
     - Mutants 96, 107 and 109 of the update queue survived with no proof
       in the project.
     - minor
     - A formal check of the queue against each mutant from reset, under
       the table's input rules, proves 96 equivalent and finds traces for
       107 and 109 at the queue's ports (Model checking of the table's
       hazard rules, Surviving mutants of the update queue). No bench case
       reaches those traces from the block's ports: directed sequences and
       a search of about 9,000 found entry 7 issued after at most 7 of the
       15 cycles its bubble needs. 107 and 109 stay listed survivors.
     - ``make mutant-proofs`` (abc pdr, 900 s limit); ``make
       mutant-proofs-case`` refuses mutant 101
   * - CL-19
     - The GDS changed from build to build through its time stamps, so a
       rebuild could not be compared by checksum.
     - minor
     - The GDS is streamed with zero time stamps; two streams of one DEF
       give one SHA-256.
     - run record Make signoff from a clean clone

ECO 1 (instance drain)
----------------------

The ECO that adds HEALTH_DRAIN to the routed block of release 1.1 was
reviewed before it was written, by working cases through the walk rule and
the gate change. Rows E-1 to E-5 are that review's findings; the rows after
them were found while the ECO was built and verified. Bench cases are those
of the ECO's bench patch, run alone with ``+drain_case=N``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Copying the changed registers' fan-in cones from a new synthesis
       adds a second 512-to-1 select of the health bits (about 500 cells),
       because every register that the drain changes depends on the walk's
       health read, and the old select still feeds the removal and
       HEALTH_READ.
     - serious
     - The logic patch is a script of named edits on the 1.1 netlist, each
       net found from register pins and checked: ten cells added, none
       removed, twelve pins moved. The walk rule is one AND2 at the health
       read's range test, not a second select.
     - goals cells_added and cells_removed of slb_eco1, set before the first
       ECO route; ``make eco-equiv`` and sign-off's equiv and rtl of slb_eco1
   * - E-2
     - Targets taken from the patch alone leave no room for hold, slew or
       resize repair, and the fallback register would need a clock leaf
       that "clock tree unchanged" forbids, so the ECO could never pass.
     - serious
     - Functional cells (10 added, 0 removed) and a ceiling for repair (10
       buffers, 10 resizes) are stated apart in slb_eco1 before the first
       route. The patch needs no register, so the tree stays whole.
     - [frozen] (placement, clock_tree, ports, pins, pin_order, outline,
       M8, V8, M9) and goals of slb_eco1
   * - E-3
     - The walk's last word write waits behind lookups to its word. Once
       granted, the walk ends, a STATUS_READ shows no walk, and the new flow
       right behind it has already read the old slot naming the drained
       instance, which is healthy, so it leaves LEARNED on it.
     - minor
     - STATUS_READ shows a walk until one cycle after the walk ends
       (walk_running or event_walk_done), for both walk kinds. The
       descriptor behind a read that shows no walk reads the final ring.
     - bench cases 8 (drain) and 12 (removal), 232 read and flow pairs each
   * - E-4
     - Chain 7 holds D in slots 0 to 191 and unhealthy X above. The drain
       keeps the chain, since no other instance is healthy there, and
       HEALTH_ADD X then HEALTH_REMOVE X rewrites 192 to 255 with D.
     - minor
     - The specification states it for chains that a drain kept (Interface
       of the load balancer slice, Ring walk).
     - bench case 10
   * - E-5
     - With "not the walked instance" on the carry alone, the first pass
       stops at D's lowest slot, the carry is not loaded, and D's slots
       above 200 take the previous chain's leftover carry.
     - minor
     - The first pass, the carry and the empty-chain test all use "healthy
       and not the walked instance": the walk's health read returns 0 for a
       slot that names the walked instance.
     - bench case 9; planted fault eco_walk_rule_left_out (equiv)
   * - E-6
     - In the 1.1 netlist the removal's pending-flag clear for the table
       comes off the walk-start nets. A drain that only joined the walk
       start would clear the flag of pending-insert entries on D, and
       their flows would be rebound.
     - serious
     - The five table pins behind the walk start move to a removal-only
       copy (a NOR2 and an OR2 with the drain decode).
     - bench case 6; equivalence
   * - E-7
     - The line-rate drain case measured 885 descriptors per 1,000 cycles
       during the walk, against the 16 in 17 that the plan and the first
       text of the specification gave. A ring walk access that has waited
       16 cycles holds its bubble request until it is granted, five cycles
       at line rate; this is release 1.1's behaviour, for removals too.
     - minor
     - The specification states the runs of bubbles (Throughput and
       latency, Bubbles). The ring's bubble request is not changed by the
       ECO, so releases 1.2 to 1.4 keep runs of up to six and as few as 860
       descriptors in the worst 1,000 cycles. The budget of runs that holds
       880 came with base 2.0 (V-8, V-9).
     - bench case 11 (figure drain_walk_per_kcycle), case 13 for a removal

Speed grade 1.2 GHz
-------------------

The grade was reviewed before its layout, on the requirements, the plan,
the constraints, release 1.1's worst paths and the release notes. Rows S-1
to S-6 are that review's findings; the rows after them were found while
the grade was laid out and checked. Figures name the run record Speed
grade 1.2 GHz unless another record is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The outline was set at 52% from the 1.0 GHz netlist. Synthesis to a
       period 17% shorter and sizing grow the netlist, about 0.9 points of
       utilization for every 5% of cell area, in a block where 3 of 14
       draws already overflowed at global route (CL-16), so the margin
       draws would not all finish.
     - serious
     - Speed comes first from Vt swaps and sizing at placement. The grade's
       synthesis is 0.3% under release 1.2's area, 51.9% starting
       utilization. The one-track overflows were on M5 in the table's word
       select, where each edge's total still had tracks; M5 runs without a
       global route adjustment in the grade.
     - floorplan stage log (51.89%); global route logs of the ten draws
       and the final layout (none over capacity after the repair)
   * - S-2
     - The port budgets count from the register nearest the mean clock
       arrival, which each timing session chooses. A reference rule in the
       flow alone would time the ports against another register than
       sign-off does. At 0.833 ns the output ports may set the worst slack.
     - serious
     - The constraints keep sign-off's choice for every level. The port
       spread is carried by the global route margin, and the grade's
       margin check lists the port endpoints among the worst.
     - ``own-g1200-stage-margins`` (``--ports``); plan, Stage margins at
       1.2 GHz (repeat 28.34 ps on out_data[51] of seed 9)
   * - S-3
     - The release rule required nothing pending, while the attempts rule
       allows a family that three attempts do not close, so a missed family
       had no defined end.
     - serious
     - Such a family stays on the pending list with its best slack, the
       frequency reached and the RTL change that would close it. The grade
       is then not signed off and release 1.3 is not made. No family
       needed it: every family closed.
     - README status; run record Speed grade 1.2 GHz
   * - S-4
     - Drop-in said nothing of supply current, and the grade draws more
       than release 1.2's 109.4 mW.
     - minor
     - The release and integration notes give the grade's workload power
       and the current per strap.
     - release notes, Release 1.3; integration note
   * - S-5
     - The port budgets were given by direction. in_ready is an output
       with the 450 ps budget and out_ready an input with 400 ps, and port
       paths that end at a clock gate lose the gate's clock lead and setup.
     - minor
     - The plan gives the budgets by prefix and the clock gate case (Speed
       grade 1.2 GHz, Budgets and families).
     - starting table by family (run record Release 1.2's routed block
       timed at 1.2 GHz)
   * - S-6
     - Skew as a lever clashes with sign-off's port-register rule and with
       the clock trim, which moves leaves more than 12 ps from the mean
       back to it.
     - minor
     - Skew only at named gates that clock no port register, with their
       leaves out of the trim. The grade closed without skew, so no gate
       is named.
     - ``own-g1200-clock-check``; plan, Budgets and families
   * - S-7
     - The grade's own synthesis changes the netlist, and the pin placer
       then moved 544 of 570 pins, so the first LEF was not release 1.1's.
     - serious
     - The pins stage takes every pin from release 1.1's pins DEF
       (``pin_source_def``).
     - ``make views-lef-same-g1200``; sign-off rebuilt of views/g1200
   * - S-8
     - The setup repair at placement rebuffered rst_ts_n, bound by one
       core period, ahead of its port buffer, so sign-off found the port
       meeting logic unbuffered.
     - minor
     - The grade keeps the wire from each port to its buffer
       (``keep_port_nets``).
     - sign-off electrical, port_buffers
   * - S-9
     - Synthesis timed the output paths from the port with a tree added at
       the register, found them 138 ps short, and relaxed the whole clock to
       that miss (FLOW-042). With one latency for all registers, it then
       built the enables from out_ready and in_valid into the egress and
       input clock gates as if the gates had no clock lead, and those set
       the worst slack after the tree on most draws.
     - serious
     - Synthesis reads the grade's clock latencies (registers at the mean,
       gates 104 to 146 ps early), and the port-enabled gates are SLVT.
     - synthesis log (FLOW-040, 833 ps met); plan, Budgets and families
   * - S-10
     - Repair buffered a scan path with a clock inverter (CKINVDCx16),
       which the chain tracer did not take as a repeater, so one draw
       stopped at the clock tree stage.
     - minor
     - The tracer takes CKINV cells as repeaters and counts them as
       inversions. Release 1.1 rebuilds byte for byte.
     - draw seed 6; ``own-g1200-scan-shift``
   * - S-11
     - Five of ten draws missed setup at global route by 10 to 35 ps, and
       after routing seed 7 missed by 4.0 ps on the flow's extraction.
     - minor
     - None beyond the above. The final layout met with 41.6 ps on the
       flow's extraction; the draws measure the stages' predictions, and
       are routed past the global route gate.
     - plan, Stage margins at 1.2 GHz

Verification closure (release 1.4)
----------------------------------

Release 1.4 changes no gate and no shape. Its rows come from the
survivors of the three levels' mutant draws, the ECO 1 cases that its
review left unrun, and the grade's equivalence. Every new bench check was
seen to fail once on a planted fault in a copy of the RTL that was not
kept; the faults are named in the last column. Scores after the change
come from ``signoff run --only design,bench,coverage,mutants`` of each
level on commit 369386d, those before from the record runs of releases
1.1 to 1.3 (run record Release 1.4: verification closure).

=========  =============  =============  =====================  =============  =============  ==================
Level      All, before    Control,       Survivors before       All, after     Control,       Survivors after
                          before                                               after
=========  =============  =============  =====================  =============  =============  ==================
slb        29 of 30       17 of 20       20, 96, 107, 109       29 of 30       17 of 20       20, 96, 107, 109
slb_eco1   29 of 30       18 of 20       20, 107, 109           29 of 30       17 of 20       20, 96, 107, 109
slb_1200   28 of 30       17 of 20       0, 20, 96, 107, 109    29 of 30       18 of 20       20, 107, 109
=========  =============  =============  =====================  =============  =============  ==================

The sweeper's mutant is number 1 of slb's draw and 0 of the two later
levels'. Each survivor's fate:

* Sweeper mutant (in_flight clear inverted): killed at all three levels by
  the aging run's sweep check, at 1.0 and 0.833 ns (V-1).
* 20 (test_mode held low at chain 2's scan output gate): proved equivalent
  at the block's scan outputs by ``make mutant-proofs``; the gate is tested
  on the routed netlist (V-2).
* 96 (update queue, entry 5's wait count always enabled): proved equivalent
  by ``make mutant-proofs`` (abc pdr, 84 s). Sign-off's own proof of it
  ends within its time in some runs and not in others, so the control
  score moves by one between runs with the same bench (V-4).
* 107 and 109 (update queue): listed survivors, with the bounds of V-3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - The sweeper's in_flight mutant was caught at 1.0 ns only because the
       aging run's eviction count came out one high ("25 entries evicted as
       idle, expected 24"), and survived at 0.833 ns. The mutant lets bank
       2 ask for a read every other cycle while one is in flight, so rows
       are read twice and the rows after them are skipped until a later
       pass. The specification stated no guarantee per pass, so nothing
       checked one.
     - serious
     - Interface, Time and aging, Sweep: every row is read in every pass,
       and with traffic stopped every idle entry is evicted within 2,048 k
       cycles, k being the most ways to write in one row, and counted once in
       counter 13. The aging run ends with an
       idle entry in every set and checks that bound, the count and the
       table's contents. Good RTL takes 1,617 cycles, the mutant 3,363.
     - aging run; the mutant at 1.0 and 0.833 ns ("1024 idle entries
       evicted only 3363 cycles after they went idle, bound 2048"); bank
       1's row pointer skipping row 77 ("1023 of 1024 idle entries
       evicted")
   * - V-2
     - Mutant 20 survived at all three levels. In the RTL the chain ends
       are tied low, so the gate's output is low whatever test_mode does,
       and sign-off's analysis, which cuts library cells out, cannot see
       that.
     - minor
     - None in the design. A formal check of the two blocks at their 16
       scan outputs, all inputs free, proves the mutant equivalent (Model
       checking of the table's hazard rules, Scan output mutant). The real
       gate is tested at gate level.
     - ``make mutant-proofs`` (abc pdr, 4 s); ``make mutant-proofs-case``
       (chain end tied high gives a trace); ``own-scan-shift`` with release
       fault scan_gate_test_mode_low; ``own-reset-xcheck-final``
   * - V-3
     - Mutants 107 and 109 were decided only at the queue's ports (CL-18).
     - minor
     - At the block's level, with the table's SRAM data free, a bounded
       search finds a schedule for 107 (entry 7 waits 16 cycles with
       nothing else asking for a bubble, cycle 33) that needs sweeper
       writes in chosen cycles. About 15,800 sequences from the ports
       behind a busy bank reached at most 12 waits. For 109 no schedule
       was found up to cycle 25 in 900 s, and abc pdr ended undecided
       after 900 s. Both stay listed survivors (Model checking of the
       table's hazard rules, Mutants 107 and 109 at the block's level).
     - ``make mutant-search`` (abc bmc3, 900 s a target; entry 3's
       bubble as its case)
   * - V-4
     - Mutant 96 is counted as survived or as proved from run to run of
       sign-off, with the same RTL and bench, so a level's control score
       moves by one.
     - minor
     - None needed: the project's proof of 96 is unbounded and passes.
     - ``make mutant-proofs``
   * - V-5
     - No case took a write in the cycle in which STATUS_READ still shows
       an ended walk.
     - minor
     - Drain case 14 (config run) sends RING_WRITE and STATUS_READ in
       groups around the walk's end, twice, with a write and then a
       STATUS_READ on the end cycle. A write is BUSY exactly when the
       STATUS_READ behind it still shows the walk.
     - drain case 14; faults write_busy_at_walk_end,
       status_not_extended
   * - V-6
     - No case wrote a ring slot naming an instance that is being drained
       or was drained, or drained it again.
     - minor
     - Drain case 15 (removal run): such writes are BUSY during the walk
       and OK after it, and a second drain of the same instance walks
       again and rewrites its slots, with counter 16 and the bindings
       checked.
     - drain case 15; fault ring_write_names_walked
   * - V-7
     - No case ran a drain walk over ring words with double-bit errors.
     - minor
     - Drain case 16 (errors run). The specification now says that the
       walk corrects no error and writes double-error slots back as
       stored, for the scrubber to count. The chain reads back exactly and
       counter 11 rises by the 64 errors.
     - drain case 16; fault walk_reads_double_error
   * - V-8
     - The specification gave five bubbles per waiting walk access. The
       design gives one run of five for every two walk reads of the flow's
       SRAM, since the second read takes a later hole of the same run. A
       bench line still counted bubbles against an older rule and checked
       nothing.
     - minor
     - Interface corrected (Throughput and latency, Bubbles). A walk read's
       wait count restarts when a hole reaches its SRAM, so no run is longer
       than five even where the write buffer takes the first hole, and the
       budget of runs keeps the worst window at 880 where a rewritten chain's
       runs meet the next chain's. Drain case
       11 checks that no run of bubbles is longer than five and counts the
       runs against the walk's reads.
     - drain case 11 (linerate run, 127 runs of five and one shorter);
       faults walk_wait_kept_on_grant, walk_wait_eight
   * - V-9
     - The drain walk's 885 descriptors per 1,000 cycles was a measured
       figure.
     - minor
     - Derived in Interface, Throughput and latency: a window with n runs
       accepts 1000 - 5n, and the ring's budget of runs (four back to back,
       then one every 52 cycles) holds any window to 24 runs (880). A chain
       costs about C = 416 cycles with its 8 runs, the mean is about 904. The
       bench holds the rate between polls to 880 to 903 and the walk's
       length to the derived one.
     - drain case 11; fault walk_wait_eight (length)
   * - V-10
     - Sign-off's rtl check of slb_1200 rests 385 of 33,224 compare points
       on random cycles, and no equivalence in the project covered the
       grade's netlists.
     - serious
     - ``make g1200-equiv`` proves the grade's synthesized and routed
       netlists equal to the patched RTL at every output and SRAM pin,
       with registers free; ``make signoff`` runs it.
     - ``make g1200-equiv``; ``make g1200-equiv-case`` (one AND2 made an
       OR2 is refused with a difference)

Base 2.0
--------

Base 2.0 folds ECO 1 into ``rtl/``, takes the input ports off every clock
gate enable, adds spare-cell islands and lays both grades out again from
one flow. The rows answer the review of the base 2.0 plan (B-1 to B-8) and
the latency file that release 1.4 left unmeasured (B-9).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - A registered pointer selecting the buffer entries at the output
       would put a select across all entries behind every output port,
       where the 1.2 GHz grade's output ports closed at only +45 to +50 ps.
     - serious
     - The head register stays. Its gate opens on registered state only
       (a word from OUT, or a valid head with a queue behind it), and
       out_ready selects its hold mux, so each output port still sees one
       multiplexer behind a register (plan, Port timing).
     - ``make port-proofs`` (output buffer); the repair stage's port rule
       check on both grades (65 gates, none enabled from a descriptor
       input); port groups of each grade's record run
   * - B-2
     - The bench accepts ranges in in_ready's timing and did not kill
       mutants 107 and 109, so a one-cycle shift in the rewritten ready
       and flush logic could pass it.
     - serious
     - The input stage and the output buffer are proved equal to release
       1.2's at their module ports from reset, inputs free, test_enable
       low, by abc pdr: the input stage at full width (2 s), the output
       buffer with 8 data bits (170 s). At 256 bits pdr was undecided
       after 3,600 s (frame 16); the full width rests on the data bits
       being independent lanes (Model checking, Port timing change). The
       bench passes all twelve runs at 1.0 ns.
     - ``make port-proofs``; ``make port-proofs-case`` (five mutants,
       traces at steps 2 to 12); sign-off bench
   * - B-3
     - Spare flops and clock gates with tied clocks would fail the
       constrained check, and a gate with no sinks has no arrival to hold
       to the latency file.
     - serious
     - Spare flops are sinks of the clk_core tree with D, SE and SI tied
       low and are left out of the chains by name; no spare clock gate.
       With islands, the early sign-off of the placed DEF passed lock,
       placement, constrained, exceptions and sdc, and the equiv, rtl and
       structure checks passed on it. Sign-off's clocks check needs a
       routed block and has no scan check; the own scan shift check
       passed on the placed netlist.
     - plan, Spare cells; sign-off of both levels
   * - B-4
     - One lock could not serve both 2.0 and the rebuild of releases 1.1
       to 1.4.
     - serious
     - The first landing folds the RTL and takes the patched bench and
       model. Releases 1.1 to 1.4 are rebuilt from release 1.4's commit
       1cabbd3 in a clone with no lock beside it (README).
     - ``make fold-equiv``; README, Rebuilding releases 1.1 to 1.4
   * - B-5
     - One release for both grades had no end state if the 1.2 GHz grade
       missed.
     - serious
     - Each grade is signed off and released on its own.
     - each level's release run
   * - B-6
     - Fixing the port reference register in the stages would time the
       ports against another register than sign-off.
     - minor
     - No stage fixes a reference; the constraints keep sign-off's choice
       and the spread stays in the global route margin (plan, Flow and
       settings).
     - ``own-stage-margins`` with ``--ports`` at both grades
   * - B-7
     - The scan swap recreates every flop and would undo the spares'
       places and protection.
     - minor
     - The swap, the stitch and the scan enable timing leave spare flops
       out by name; every saved stage holds the spares to the record that
       the spares stage wrote.
     - ``make layout-check-case`` (a spare removed, moved or unfixed is
       refused); the stages' spare check
   * - B-8
     - Two planted faults named lines or files that 2.0 removes.
     - minor
     - The egress queue-count fault is regenerated for the changed
       egress. The ECO gate-patch fault becomes the walk rule left out of
       the RTL while the netlists keep it, which sign-off's rtl check must
       refuse, at both levels. The mutant draw at slb on the port-rule
       RTL has no new survivor (29 of 30, 17 of 20 in control; 20, 96,
       107, 109).
     - sign-off faults (3 of 3 at slb outside a release)
   * - B-9
     - Release 1.4 left the 1.2 GHz grade's clock latency file unmeasured
       against its final layout. Measured now in a clean clone of
       7039d27: release 1.3's file is off by up to 52.4 ps at its own
       final layout (47 of 65 gates over 10 ps), release 1.1's by 44.8 ps
       (28 gates).
     - serious
     - ``make clock-latency-check`` compares the file with the latencies
       written again from the final layout. The files of both grades were
       written from 2.0's routed layouts and the grades laid out again,
       twice; the gates still move by up to 49.1 ps between layouts, since
       the tree builder and the trim place and size each gate anew. On the
       final layouts the largest differences are 40.2 ps (1.0 GHz,
       c0a2f7b) and 40.9 ps (1.2 GHz, 4c955a5). Listed open (``tb/pending``).
     - ``make clock-latency-check`` and its case (a gate moved by 15 ps
       is refused); run record Base 2.0
