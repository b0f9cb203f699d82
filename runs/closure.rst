Closure of the own checks
=========================

The whole sign-off passed on the layout of commit db85bed, but the per-layer
RC and the stage margins failed, the routed netlist's scan outputs stayed
unknown after reset, and two model-checking findings had no RTL fix. This
record covers the runs that closed them, and the one that did not close.
Figures of the final run come from the layout of commit 709de96, with
``make own-checks`` and the whole sign-off (Whole sign-off of the closure,
below) on that layout. The fourth attempt, at the end, has its own
calibration and final runs (commit 6a0af05).

Per-layer RC
------------

The set-up now takes each layer's R and C from OpenRCX extraction of the
routed block of db85bed (Technology set-up, Layer resistance and
capacitance). The check passed on all nine layouts built with the new values,
and on the final run (extracted over estimated):

=====  ===========  ========  ========  =====  =======  =======  =====
Layer  Length (um)  R est.    R ext.    Ratio  C est.   C ext.   Ratio
=====  ===========  ========  ========  =====  =======  =======  =====
M2     87,855       32.19     32.24     1.002  0.1684   0.1666   0.989
M3     129,963      32.94     32.82     0.997  0.1503   0.1465   0.974
M4     150,770      18.48     18.48     1.000  0.1740   0.1695   0.974
M5     100,058      19.39     19.37     0.999  0.1633   0.1586   0.971
M6     102,882      12.13     12.13     1.000  0.1481   0.1513   1.021
M7     51,113       12.77     12.77     1.000  0.1601   0.1575   0.984
=====  ===========  ========  ========  =====  =======  =======  =====

R in ohm/um and C in fF/um. At db85bed the M2 resistance ratio was 0.696
and the M6 capacitance ratio 0.841.

Stage margins
-------------

We took three attempts, each judged on the whole flow with
``own-stage-margins``. Misses are the prediction less the extracted slack
over the 200 worst endpoints, worst and 95th percentile, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree
     - Global route
   * - db85bed, platform RC, ideal clocks at placement
     - 195.6 / 128.5, 27 short
     - 98.7 / 42.5, 24 short
     - 27.9 / 8.7, 1 short
   * - new RC, gate and SRAM latencies, repairs on failing paths only,
       hold keeps the setup margin
     - 96.3 / 75.2, 24 short
     - 96.2 / 49.8, 21 short
     - 45.1 / 23.5, 8 short
   * - the same with the chains ordered by leaf, port buffers before the
       first repair, records on trial routes (calibration run)
     - 80.5 / 56.8, 8 short
     - 106.6 / 37.0, 7 short
     - 51.1 / 37.0, 29 short
   * - final run, commit 709de96
     - 95.8 / 60.8, 11 short
     - 41.6 / 25.4, 1 short
     - 39.2 / 23.3, 9 short

The first attempt's causes were found and cut: ideal clocks at the clock
gates (up to 195 ps at placement), setup repair at the later stages sizing
every cell for area, which took up to 160 ps from paths that the tree stage
had recorded, and hold padding that spent setup slack down to zero. The
second attempt showed port buffers and their slew buffers added after the
tree (up to 110 ps on out_data at placement) and placement estimates on the
long nets into the SRAM channels. The third moved the port buffers and put
the records on trial routes. The misses left are long nets whose routed
detours no trial route foresees, clock-gate branches that come out up to
40 ps from the calibrated latencies, and a trial route that differs by up to
12 ps between sessions. The margins of the plan stand (60, 40 and 25 ps),
and the item stays open (signoff/pending, stage_margins).

After the three attempts, a comparison of the placed and the built tree
showed one more cause of the placement misses. The tree builder moves all
65 clock gates towards their registers (a median of 38 um, up to 106 um,
in x plus y) and sizes each one from ICGx1 up to ICGx5. On the worst endpoint
(``u_table.u_update_queue.g_entry[9].u_gate.u_icg/ENA``) the gate moved
46 um and became an ICGx3, the enable net's load grew from 0.4 to 7.2 fF,
its slew from 24 to 122 ps and the gate's setup time from 61.7 to 86.9 ps,
and the gate is clocked 37 ps earlier than its calibrated latency. Placement
predicted 191.0 ps and the routed block has 95.2 ps. Placing and sizing the
gates as the tree builder will before the placement repair is not tried.

Two layouts of the second attempt failed at global route: one on a single
gcell edge over capacity in the band's centre (cured by placement density
0.60 and 25% of M3 for the detailed router), and one on scan_en paths whose
input budget counts from the mean clock arrival, which a tree 75 ps longer
pushed past the clock; the flow now times no setup from scan_en, which
sign-off holds by case analysis in both modes.

Hold buffers
------------

``scripts/hold_buffers.tcl`` classes each hold buffer by where its chain of
hold buffers ends, with the hold-check skew of the worst path at FF
(capture less launch, uncertainty and reconvergence included), mean, 90th
percentile and worst, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - db85bed
     - Final run
   * - scan inputs, shift mode
     - 4,695 (38.6 / 45.2 / 56.6)
     - 1,095 (43.3 / 54.8 / 61.4)
   * - SRAM inputs
     - 8
     - 77 (48.1 / 51.9 / 56.6)
   * - functional
     - 459 (41.6 / 47.8 / 51.7)
     - 924 (42.0 / 45.4 / 50.9)
   * - from input ports
     - 900
     - 758 (172.1 / 174.4 / 180.1)
   * - total, share of cells
     - 6,062, 9%
     - 2,854, 4%
   * - driving a scan input directly
     - 4,357
     - 1,020

The chains are now ordered after the tree by clock leaf net. On one
placement the reorder alone took the total from 6,266 to 2,247. The
functional and SRAM classes grew because hold is now padded 20 ps at both
stages, against 10 after the tree and 15 at global route before. Port
inputs take the most buffers each, since their minimum input delay of 0
counts from the mean clock arrival.

scan_out and the four-state reset check
---------------------------------------

With the scan_out gates, the routed netlist holds scan_out low from reset on
in functional mode: ``own-reset-xcheck-final`` watched 600 cycles with no
unknown control output and scan_out never high, and its bad input (the
output buffer's count without reset) is refused. Equivalence of the placed
and final netlists holds scan_en and test_mode at 0 and compares all 288
outputs, scan_out included.

Model-checking findings
-----------------------

Run ``inflight`` fails on the RTL before the MC-3 fix (64 errors, the
second packet leaves LEARNED and the flow is held in two ways) and passes
after it. Its MC-4 part passes on both, because the RTL already closes that
hazard; it fails on two broken copies of the RTL. ``make model`` passes its
seven checks, and its faults mode catches all 17 broken variants.

Mutants
-------

The whole sign-off of commit 709de96 and the release run below left six
mutants alive (2 of 30 over all modules, 4 of 20 in control logic, 93.3% and
80% against bars of 85% and 70%). Two change no port: an SRAM enabled every
cycle (extra reads whose data nobody takes) and test_mode stuck low at a
scan output gate (the RTL ties the chain end low).

The other four sit in the wait logic of the pending-insert table and the
update queue. Commit 035a137 sharpened run ``linerate`` for them: it learns
a flow and writes a raw word into a bank read every cycle, and checks one
bubble 18 cycles after DECIDE, PENDING up to 16 cycles and HIT from 19. On
copies of the RTL with the change made in every entry, the run fails for
each of the four. Sign-off's mutant check, run again on the new bench,
still lists all four, because sign-off mutates one unrolled entry of a
loop: the wait count of pending-insert entry 6 and of update-queue entry 7
that never advance, the bubble request of update-queue entry 3 raised as
soon as it waits, and the newest flag of update-queue entry 9 cleared on
every DECIDE write. Both tables allocate their lowest free entry, and the
run's writes take entry 0. Entry 3 and above of the update queue is taken
only with four entries in use, and entry 6 of the pending table only with
six, when the occupancy bubbles already stop admission and free the
hammered bank. No run reaches these entries with a write that waits, and
the four stay listed as survivors.

While writing that check, a probe found that a lookup two cycles behind a
raw table write to its set learns the flow a second time (design review,
CL-5). It is listed open; the new check starts its probes four cycles after
the raw write.

Bench from an all-ones start
----------------------------

The sharpened run ``linerate`` passed on the RTL from a start of zeros, but
failed from a start of all ones, which sign-off's gate-level runs also use
(``+verilator+rand+reset+1``)::

    ERROR cycle 666: raw write on a hammered bank: bubbles at 18 22 cycles after its DECIDE, expected one at 18

The time base's count holds its power-up value through reset and restarts
from zero after it, which can give the core time one extra tick (Interface
of the load balancer slice, rst_ts_n alone). From all ones the core time was
1 where the bench counts 0. The raw word carried the bench's time, so the
first lookup found it stale and queued a refresh, which waited 16 cycles on
the hammered bank and asked for the second bubble. Commit 58ca951 writes the
raw word with the last-seen time read back from the established flow's
entry. The run then passes from zeros, all ones and random starts, and
copies of the RTL with the wait count stuck in every update-queue entry
still fail it.

The whole sign-off ``signoff run signoff/slb.toml --record`` on commit
58ca951, on the same layout, gave SIGNOFF PASS with 30 checks passed,
gatesim 24 of 24 runs included. Its figures equal the recorded ones, and its
worst paths equal the excerpts of the 709de96 run::

    PASS  gatesim      24 of 24 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 1405 s
    SIGNOFF PASS slb: 30 passed; not applicable: frozen, antenna, levels, record

Mutants stand at 28 of 30 and 16 of 20, with the same six survivors.

Release run
-----------

``signoff run signoff/slb.toml --release`` on commit 8934cf8 planted all 13
faults. Twelve were caught: the two reset faults that every sign-off plants,
and ten of the eleven release faults (scan input stuck, routed-netlist
reset, RC of M4, clock figure, open supply, turned SRAM, and the four view
faults). The stage-margin fault could not be
shown, because its check fails without the fault, so the run ended::

    ERROR faults       12 of 13 items passed, 415 s
            error stage_record_optimistic: the command fails without the fault
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF FAIL slb (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every other check passed at the release bars. Release 1.0 waits on the stage
margins.


Fourth attempt
--------------

This attempt went after the causes that the third one left: the clock gates
that the tree builder moved, the long nets that the routes detour, and the
re-timing that strayed from its record. Each layout below was judged with
``own-stage-margins`` against the margins then in force, and with the worst
setup slack of the routed block at SS. Misses are the worst over the 200
worst endpoints, in ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement
     - Clock tree
     - Global route
     - Routed setup
   * - commit 709de96 (third attempt)
     - 95.8
     - 41.6
     - 39.2
     - +91.8
   * - gates at the centre of their registers, sized by count
     - 82.2
     - 54.6
     - 54.6
     - +52.7, insertion 334 ps
   * - gates where a trial tree puts them
     - 59.4
     - 70.7
     - 70.9
     - +106.3
   * - the same with wires cut at 60 um
     - 251.6
     - 0.6
     - 9.6
     - +14.7
   * - latencies from a tree on placed gates, no cut
     - 45.5
     - 60.6
     - 60.5
     - +93.2
   * - data edges under 150 ps at every stage
     - 42.8
     - 39.7
     - 32.0
     - +82.3
   * - edges at the library's limit at global route (commit 27ce0d4)
     - 53.5
     - 37.8
     - 38.3
     - +78.4
   * - the CL-5 RTL (commit 66be19a)
     - 98.5
     - 55.4
     - 55.3
     - +80.9, insertion 331 ps
   * - tree built for skew alone (commit d1a1e10)
     - 54.5
     - 27.0
     - 27.0
     - +103.3
   * - calibration run: flow of commit 6a0af05, RTL of 861e56f
     - 63.4
     - 34.8
     - 34.9
     - +80.9
   * - final run: commit 6a0af05
     - 79.2
     - 43.2
     - 43.2
     - +93.0

Clock gates
~~~~~~~~~~~

Global placement left each gate beside its enable logic, since the gated
clock net is ideal, and the tree builder then moved it to its registers and
sized it for its load. Put at the centre of their registers and sized by
their count, the gates were kept (dont_touch), but the tree came out at
334 ps of insertion, over the 300 ps bound, because the builder could no
longer choose their place. A trial tree on the stitched placement
(``flow/gate_plan.tcl``) now gives each gate its place and size, the repair
stage puts them there, and they stay firm through the tree.
``make layout-gate-moves`` compares the placement record with the routed
block::

    clock gates: 65, moved 0 (median 0.0 um, most 0.0 um at u_table.u_update_queue.g_entry\[9\].u_gate.u_icg), resized 0

Before, the gates stayed dont_touch but not firm, and the legalizer moved up
to five of them by at most 0.5 um. The latencies of the stages before the
tree were calibrated again, from the routed block of commit d1a1e10.

Timed against the data paths, the builder put a BUFx8 at the top of the
trunk at the band's north edge on the layout of commit 66be19a, and the tree
came out 48 ps longer than its trial on the same gates (331 ps of insertion).
Built for skew alone, as the trial also is now, the same layout had 289 ps,
skew 26.8 ps and 22 ps more setup slack.

Repeatable re-timing
~~~~~~~~~~~~~~~~~~~~

The clock tree stage writes its record after reading the constraints on
the placement's wires. Its re-timing read them on bare clock nets, so the
port budgets took another register as their reference, and the two differed
by up to 12.1 ps (out_data[185]). With the same order both agree to the
last digit, and two sessions of the re-timing give the same file. The global
route stage records in the session that routed it and is re-timed from its
saved routes, which strays by 0.3 to 6.3 ps over these layouts.

Long nets
~~~~~~~~~

``make layout-route-nets`` takes the nets on the worst path of each of the
200 worst extracted endpoints and measures them as globally routed and as
routed. On the final run (1,175 nets):

=====  ===============  =========  =====
Layer  Global route um  Routed um  Ratio
=====  ===============  =========  =====
M2     2,506            1,961      0.78
M3     3,609            2,401      0.67
M4     5,829            5,657      0.97
M5     2,342            2,063      0.88
M6     5,011            4,282      0.85
M7     359              857        2.39
vias   12,038           17,857     1.48
=====  ===============  =========  =====

The routed nets are no longer than their routes, but they carry half as many
vias again, and on the first layouts of this attempt nets over 100 um took
five times their global route's vias and moved part of their length from M6
down to M2 and M4, which doubled the resistance of some. Long wires behind
small gates reached the SRAM write data pins with 280 ps edges, where
their routed delay came out 25 ps over the global route's.

Cutting every wire at 60 um brought the clock-tree and global-route stages
within their margins, but setup repair at each stage took the cut buffers
out and the next stage put them back, and the routed block kept only
14.7 ps of setup slack. At 120 um the misses hardly moved. Keeping data
edges under 150 ps up to the clock tree buffers the weak long nets instead,
and took the misses from about 60 to 40 and 32 ps. At global route the same
limit made chains of slew buffers on nets that the clock tree stage had
timed (up to 85 ps on a hash signature path), so that stage keeps the
library's limit.

What is left is spread along the paths. On the final run the extracted M6
capacitance also came out 9.3% over the estimate per um (3% or less on
every other layer), so the estimates before routing take M6 wires as
lighter than they are. On the SRAM write data path of the
calibration layout the routed delay was 32 ps over the global route's in
small steps over a dozen nets. On the final run the placement miss is a
hold buffer that the clock tree stage put at the output of
u_table.s6_word[44], which feeds both a short and a long path, and took
88 ps from the age registers' path while keeping its 40 ps setup margin.

Margins
~~~~~~~

The calibration run and the margins it gives are in the plan (Stage
margins): 65, 35 and 30 ps, the last held at its bound. On the final run
7, 6 and 8 endpoints miss them, and the layouts of one flow spread by more
than the margins, so the item stays open after four attempts.

Port hold buffers and scan_en
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 758 hold buffers from input ports are not spurious. The flow and
sign-off both count the minimum input delay from the early arrival at the
reference register, and the buffers pad the 24 ps between that and the
capture register's late arrival on in_data[130], with the uncertainty, the
library's hold time and the 20 ps margin. The "172 ps" of the hold-buffer
table above is the report's own skew, which takes a port launch as ideal
(Integration of the load balancer slice, Ports).

Shift mode now times scan_en as a signal. The flow times it after global
route with the shift constraints (``flow/scan_enable.tcl``), and refuses
scan_en held by case analysis and scan_en 200 ps early
(``make layout-scan-enable-case``)::

    scan enable: pass on global_route, 10545 scan enable pins timed from scan_en for setup and hold at slow and fast
    layout-scan-enable-case: cased: refused as expected
    FAIL: scan flop hold at fast: -155.7 ps at u_ring.s7_cfg_data[62]$_DFF_P_/SE
    layout-scan-enable-case: early: refused as expected

CL-5 and the mutants
~~~~~~~~~~~~~~~~~~~~

Part ``rawprobe`` of run ``linerate`` sends a lookup exactly 1, 2, 3 and 4
cycles behind a raw table write to its set in banks 0 and 2. On the RTL of
commit 861e56f the lookups one and two cycles behind fail::

    ERROR cycle 692: lookup 1 cycles behind a raw write to its set (bank 0): LEARNED on 326, expected HIT on 328
    ERROR cycle 732: table audit set 6: way 0 signature 0f0500b73 names instance 326, flow is bound to 328; signature 0f0500b73 in ways 0 and 2;

With the fix of commit 3b8a106 all twelve runs pass from zeros and from all
ones. Part ``entries`` makes a write wait in pending-insert entry 6 and in
update-queue entry 3 and sends twelve old refreshes back to back, and part
``srams`` of run ``collide`` counts the reads of a marked word in every SRAM.
The function sign-off on the CL-5 RTL with this bench gave 29 of 30 and 17
of 20 mutants, with these changes to the survivors:

=====  ====================================================  =================
Draw   Change                                                Verdict
=====  ====================================================  =================
23     pending-insert wait count never advances (entry 6)    caught, linerate
101    update-queue bubble as soon as it waits (entry 3)     caught, linerate
99     bank 0 way 3 SRAM enabled every cycle                 caught, collide
107    update-queue wait count never advances                survived
109    update-queue newest flag cleared on every DECIDE      survived
96     update-queue entry 5 wait count advances while free   survived
20     test_mode stuck at 0 at a scan output gate            survived
=====  ====================================================  =================

No input was found that leaves update-queue entry 7 or 9 waiting outside
the busy bubbles, in directed cases or in three random searches of 100,000
sequences on a cycle model. That is not a proof, and the two stay listed.
Mutant 96 was proved equivalent in the previous draw; this draw's proof did
not finish. A miter of the queue against its mutant, run outside the
project with the formal tools of the machine, passed by induction at depth
3, and its files are not kept, so the figure counts it as a survivor.
Mutant 20 has no effect without chains, and the release fault
scan_gate_test_mode_low plants it in the routed netlist, where
``own-scan-shift`` refuses it.

Sign-off and release
~~~~~~~~~~~~~~~~~~~~

The whole sign-off ``signoff run signoff/slb.toml --record`` on commit
86189bd, on the layout of commit 6a0af05, passed with gate-level runs and
mutants on the new bench::

    PASS  gatesim      24 of 24 items passed, 773 s
    PASS  mutants      2 of 2 items passed, 1012 s
    SIGNOFF PASS slb: 30 passed; not applicable: frozen, antenna, levels, record

The release run ``signoff run signoff/slb.toml --release`` on commit
8906cfc planted 14 faults and caught 13, the new scan output gate fault
included. The stage-margin fault again could not be shown::

    ERROR faults       13 of 14 items passed, 304 s
            error stage_record_optimistic: the command fails without the fault
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF FAIL slb (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Release 1.0 is made on that commit with the stage margins open (Release of
the load balancer slice).

Fifth attempt
-------------

Release 1.0 missed its stage margins on one layout, and the seven layouts of
the fourth attempt spread by more than those misses. This attempt first cut
two causes found on the final run of that release, the routes' bias and the
hold repair at shared drivers, then calibrated the margins over placement
draws (plan, Stage margins). On the way the draws showed that the register
skew passed its 30 ps bound on almost no layout, and that was fixed before
the draws that set the margins. Every figure below is at SS on extracted
wires unless said otherwise.

Global route against routed wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-paths`` takes the worst path to each of the 200 worst
extracted endpoints as the clock tree and global route stages timed it and
as routed, and splits each miss into the capture clock, the launch (clock
and clock-to-output), and the data path's cell and wire arcs. On the final
run of Release 1.0 (commit e5dfbbd, rebuilt) the global route stage's
misses were:

=========================  ==============  ===============================
Part, ps                   All 200 paths   14 paths missed by over 20 ps
=========================  ==============  ===============================
miss                       -17.0 (sd 20.5)  37.4
capture clock              +22.5            +26.5
launch and clock-to-Q      -27.4            -21.4
data cell arcs             -10.7            +18.7
data wire arcs             -1.4             +13.6
=========================  ==============  ===============================

Capture counts positive where the stage expected a later capture edge, the
others where the routed path is slower. So on average the stage was
17 ps pessimistic, and the worst misses were scatter on a few paths, not a
bias. What each effect adds:

* Vias. The kit's LEF gives its cut layers no resistance, and extraction
  puts about 0.6 ohm on a via, against the 8 to 17 ohm a via that the
  estimates carry. The routed nets' 1.48 times as many vias add next to
  nothing, and the estimate's via resistance is pessimism, which we kept.
* Coupling. The worst paths run into the SRAM write-data pins and the
  overlay and egress head registers, where the extracted capacitance of a
  net came out 10 to 20% over its global route. The cell arcs that drive
  them are slower by that load (+18.7 ps) and the wires by their RC
  (+13.6 ps).
* Layer changes. Per layer, the final run's extraction differed from the
  estimate by 3% or less except M6 (9.3% more capacitance). We retook all
  six layers from that run. Timed again on one layout, the final one of
  this attempt, the old and new values give these global route misses:

  ============  =====  ====  =====
  Layer values  Worst  P95   Mean
  ============  =====  ====  =====
  db85bed       64.5   50.6  +2.7
  e5dfbbd       61.3   46.0  -0.7
  ============  =====  ====  =====

* Clock. Every stage sees the clock 20 to 55 ps later than the routed block
  has it, because the estimates give clock nets the signal mix's figures
  (0.165 fF/um), while routed clock nets carry 0.136 fF/um. Launch and
  capture cancel on most paths; SRAM captures keep 10 to 16 ps of it.
  ``set_wire_rc -clock`` leaves every estimate unchanged in this router, so
  no stage can take the clock's own figure for its timing.

What is left is scatter at a few channels, which the margins cover. On the
final layout of this attempt the global route misses by 61.6 ps at worst,
46.1 ps at the 95th percentile and 0.0 ps on average.

Hold repair at shared drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's hold repair judges a driver's hold-critical loads by the best
setup slack among them, so a buffer at a driver shared by a short and a long
path slowed the long one: 88 ps from an age register path at
u_table.s6_word[44] on the final run of Release 1.0. The repair now measures
every endpoint's setup slack before and after, takes out each new hold
buffer that costs more than 10 ps on a path with under 300 ps of slack,
other than the padded endpoint's own, holds its driver net and repairs
again, so that the branch behind the shared net is padded. After four
rounds a miss that only the shared driver can pad is padded there. Largest
setup loss made by hold repair, in ps, where "own" is a padded endpoint's
loss to its own padding and "other" a loss on any other path:

=====================================  ============  ==============
Layout and stage                       Own           Other
=====================================  ============  ==============
e5dfbbd placement, clock tree, before  133.3         76.1
same placement, clock tree, after      133.3         56.9 (26 taken back)
e5dfbbd placement, global route,       -             43.0
before
final layout, clock tree               145.1         35.0 (14 taken back)
final layout, global route             60.6          53.3 (36 taken back)
=====================================  ============  ==============

Every "other" loss after the change leaves at least 222 ps of setup slack
on its path, and s6_word[44] drives no hold buffer on the final layout. The
block has 3,441 hold buffers, against 3,017 before.

Clock skew
~~~~~~~~~~

The first draws of this attempt failed the 30 ps register skew bound of
``own-clock-check`` on every layout (30.1 to 45.8 ps; 38.3 ps on seed 1),
and the old flow gave 37.1 ps on seed 2: the 23.7 ps of Release 1.0 was one
of its better layouts. The latest registers sat behind the update queue's
clock gates, the earliest on leaves near the trunk. The tree builder's
``-max_skew`` (20, 10, 5 or 0.010) changed nothing, and the router's own
routed-tree repair made the skew worse (its measure 57.4 to 61.4 and
63.1 ps) and was undone. Two changes fixed it:

* The tree is built with the clock nets' own wire figures (0.136 fF/um,
  21.0 ohm/um from extraction of clock nets alone) in place of the signal
  mix, so the builder no longer takes trunk wire as slower than it is. Raw
  skew on seeds 1, 2 and 3: 38.3, 32.5 and 45.8 ps before, 29.3, 27.0 and
  33.4 ps after.
* A stage after detailed routing (``flow/clock_trim.tcl``) swaps the trunk
  to SLVT where the mean insertion is over 285 ps, then moves leaf buffers
  whose registers lie more than 12 ps from the mean one Vt faster or slower.
  The flavours share their layout, so no wire changes. Setup and hold stay
  as they were (seed 1: +106.8 and +15.0 ps).

On the final layout the skew is 23.0 ps (28.8 before the leaf step) and the
mean insertion 277.9 ps (297.9 before the trunk step). On the eleven draws
below it is 23.3 to 27.2 ps (27.0 to 39.7 before the leaf step), and
insertion 265.1 to 293.8 ps; without the trunk step two draws (316.2 and
313.5 ps) would have broken the 300 ps bound.

Calibration draws
~~~~~~~~~~~~~~~~~

Seeds 2 to 15 were started with the flow of commit 23fdbe0 (``make
layout-draw SEED=N``), after the final layout's seed 1 was set. Seeds 6, 10
and 11 stopped at global route, where one or two gcell edges stayed a track
over capacity after the repair, and the flow refuses to route them. The
margins and every draw's figures are in the plan (Stage margins) and in
``runs/stage_margin_draws.tsv``.

Two draws (seeds 4 and 7) show the global route stage timed again up to
27.7 ps from its record, all on output ports. The port budgets count from
the register nearest the mean clock arrival, and the stage's session and a
new session picked two registers a picosecond apart whose clock paths share
different lengths of the trunk with the launching registers, so the
pessimism removal differs by 28 ps. The repeat spread of the global route
margin carries it.

An incremental global route that makes no congestion markers wrote the
first route's markers to its report again (GRT-1279), which stopped one
clean layout; they are now cleared before the route after repair.

Sign-off and release
~~~~~~~~~~~~~~~~~~~~

The whole sign-off ``signoff run signoff/slb.toml --record`` on commit
b3e60b8, on the final layout (flow of commit 23fdbe0, seed 1), passed and
wrote the figures in ``runs/signoff.csv``: setup +118.4 ps at SS, hold
+13.0 ps at FF, 55,816 synthesized and 69,611 placed cells, 109.37 mW. All
six own checks passed on the same layout, the stage margins with worst
misses of 59.3, 61.4 and 61.3 ps against 110, 70 and 100 ps.

The release run ``signoff run signoff/slb.toml --release`` on commit
e88166a ran on the layout rebuilt by ``make signoff`` in the working
checkout (983 s; the same figures, all six own checks passing, and the GDS
SHA-256 ``d41d960c…`` of the release notes). It took 887 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 705 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       14 of 14 items passed, 175 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS slb: 31 passed; not applicable: frozen, antenna, levels

With ``signoff/pending`` empty, the block is signed off. The planted fault
``stage_record_optimistic`` raises the clock tree stage's record by 50 ps;
with the new margins the stage-margin check refuses it::

    FAIL: clock tree: timed again, the stage is up to 50.00 ps from its record
    stage margins: FAIL, 1 failure

It is caught by the part of the check that times the saved stage again and
compares it with the record. The margin table is taken from the stage timed
again, so under the fault it still gave the clock tree a worst miss of
61.4 ps (95th percentile 48.4 ps), within its 70 ps: an optimistic record
shows as its difference from the new timing, not as a larger miss.
