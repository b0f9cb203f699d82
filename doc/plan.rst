Vsetin-SLB plan
===============

Vsetin-SLB is one slice of the gateway's service load balancer. It takes a
256-bit descriptor from the parser on every clk_core cycle, finds the
service instance that the descriptor's flow is bound to, and hands the
descriptor to the chain forwarding stage with that instance ID. A flow
keeps its instance while its table entry lives, even when the ring of its
chain is rewritten. The first packet of a new flow takes the instance that
the consistent-hashing ring of its chain names, and the binding is learned
inline. The ports, formats and programmable state are specified in the
Interface of the load balancer slice. This note is the rest of the
specification: units, pipeline, memories, hazard rules, clocking, test,
floorplan and the budgets behind them.

The block is one flat hardened level, ``slb``, in ASAP7 at 1.0 GHz, with
about 56,000 cells at synthesis (the requirements estimated 48,000, see
Size) and 20 SRAM macros of 256 x 64 bits. With
that size a flat run fits the machine, and a partition would only add
budgets and an IR-drop split. Flat timing across a hierarchy therefore does
not apply.

Pipeline
--------

No stage after IN ever stalls. Every stall is a bubble that IN inserts, so
the SRAM read data never has to be held. The register of stage N holds a
descriptor during cycle N.

======  =====  ===================================================================
Stage   Cycle  Work
======  =====  ===================================================================
IN      0      input register, configuration decode, admission by credits and bubbles
HASH    1      keyed hash of the 108-bit key: bank, row, signature, ring slot
ISSUE   2      SRAM address, enable and write data for the lookup bank and the ring
               SRAM, sampled by the macro at the end of the cycle; background
               accesses to the SRAMs that the lookup leaves free
READ    3      SRAM access; the lookup bank's 256 bits and the ring word captured
ECC     4      SEC-DED correction of four ways and the ring slot; overlay of the
               newest queued word of each way; correction of a raw table write's word
MATCH   5      signature compare, hit way, age, victim rank; health of the ring's instance
DECIDE  6      health of the hit instance; pending-insert compare and forward;
               binding and status; learn, rebind and refresh allocation;
               configuration takes effect
OUT     7      output register, out_valid; the output buffer fills only while
               out_ready is low
======  =====  ===================================================================

A descriptor accepted at edge 0 is offered in cycle 7 and leaves at edge 8,
so the latency is 8 cycles with out_ready high. The bound of 10 leaves room
for two retiming stages at most. ISSUE has no register in front of the
macro, whose own input register is the stage register.

The payload rides along in a clock-gated delay line, and the output
register passes straight to the ports while the buffer is empty. Credits
for the output buffer are taken at IN and returned when a descriptor leaves
the block. The buffer has one entry for each cycle of that loop, so every
descriptor admitted before out_ready falls has a place, and one descriptor
a cycle flows while out_ready stays high.

Units
-----

=====================  ================================================================
Module                 Contents
=====================  ================================================================
slb                    top, instances only
slb_reset_sync         core and time base reset synchronisers
slb_ingress            input register, configuration decode, admission and bubbles
slb_hash               keyed hash; 161-bit key from slb_config
slb_payload            descriptor delay line
slb_table              16 table SRAMs, bank scheduler, write drain, clear, overlay
slb_ecc_encode         (64,57) and (16,11) SEC-DED encoders
slb_ecc_decode         (64,57) and (16,11) SEC-DED decoders
slb_match              compare, age, victim rank
slb_pending            pending-insert table, 8 entries
slb_update_queue       refreshes, evictions, scrubs and raw writes, 12 shared entries and one eviction entry a bank
slb_decide             binding, status, allocation
slb_sweeper            aging sweep and table scrub detection
slb_ring               4 ring SRAMs, slot select, ring writes, walk, scrub
slb_health             NUM_INSTANCES health bits, three read ports
slb_timebase           Gray count on clk_ts, core time
slb_config             key, parameters, counters, responses
slb_egress             output buffer and handshake
slb_sram_256x64        wrapper of the SRAM macro
slb_clock_gate         wrapper of the integrated clock-gating cell
slb_sync               two-stage synchroniser
=====================  ================================================================

Memories
--------

===========  =====  =================================================================
Use          SRAMs  Organisation
===========  =====  =================================================================
table        16     banks 0 to 3 (index 9:8) of ways 0 to 3; address = row (index 7:0)
ring         4      SRAM = slot 7:6; address = {chain, slot 5:2}; four slots a word
===========  =====  =================================================================

A lookup reads one table bank (all four ways) and one ring SRAM. The other
three banks and ring SRAMs are free in that cycle for background accesses.
The ring SRAM is chosen by hash bits rather than by chain, so one busy
chain still leaves three quarters of every ring SRAM's cycles to the walk.

The kit's behavioural model of the macro ORs write data into the old word.
We simulate with our own model, which replaces the word and returns the
stored word on the next read.

Hazard rules
------------

* Every table write (learn, rebind, refresh, eviction, scrub, raw write)
  waits in the pending-insert table (learns and rebinds) or the update
  queue (the rest). Each entry names bank, row and way and holds the whole
  new word.
* Every read of a set, by a lookup or the sweeper, takes the newest queued
  word of each way in place of the SRAM's. An entry stays visible for three
  cycles after its write issues, so that every read issued before the
  write has passed DECIDE, and is freed in the fourth.
* A pending-insert match on set index and signature wins over a table hit.
  Entries made while a descriptor is between ISSUE and DECIDE are matched at
  DECIDE, the one made in the same cycle included.
* A refresh, scrub or raw write of the same set and signature made in a
  descriptor's ECC or MATCH cycle, and still the newest write of its way,
  is bound at DECIDE like a table hit on that way. It can restore an entry
  that a bit upset hid from the descriptor's read, and it keeps a lookup
  right behind a raw write from learning the written flow a second time.
  The raw word is corrected by the way 0 decoder in its own ECC cycle. A
  raw word with a double error or no instance holds no flow.
* A later learn or rebind to the same way replaces a queued write. A write
  worked out from an earlier read (refresh, eviction, scrub) is dropped when
  any write to the same way was made after that read, and never replaces a
  queued learn, rebind or refresh. Writes to one way issue in the order they
  were made.
* The sweeper queues a write in the fourth cycle after its read, or drops
  it and reads the set again later. A scrub is therefore never allocated
  after the DECIDE of a lookup that read the set later than the sweeper.
* MATCH ranks the ways as victims: empty (or double error), then idle, then
  least recently seen. DECIDE takes the first that no pending-insert entry
  holds for the same set.
* Each pending-insert entry has a healthy flag that a removal of its
  instance clears. A match on a cleared entry is treated as a hit on an
  unhealthy instance.
* In a cycle that the lookup leaves a bank free, the bank takes one
  background access: first those that have waited 16 cycles and request a
  bubble, oldest first, then queued writes, then sweep reads.
* A bank's queued writes issue oldest first, except that the sweeper's
  writes go ahead of all others, in the order they were made. In the cycle
  after the sweeper queues a write of the bank, the bank's write candidate
  gives up its place unless the sweeper wrote it, so an eviction that has
  asked for its bubble keeps its hole. No two writes to one way change order, because the
  sweeper leaves alone every way with a queued write. A write that has
  waited 16 cycles asks for a bubble again every 16 cycles, and no sweep
  read is granted while it is the bank's candidate, so a sweeper write can
  take its hole at most once for each read already granted.
* IN inserts a bubble for each cycle in which a queued write other than a
  young refresh, a walk access or a ring write has waited 16 cycles (an
  eviction in a sweep entry 3 cycles), in which the shared update-queue
  entries refused a scrub until the row is read again, in
  which a sweep read of a bank behind schedule (64 ticks past the start of
  its previous pass) has waited 8 cycles, in which six or more pending-insert entries are in use, or in
  which four or more shared update-queue entries hold writes that have not
  issued.
  Ring scrubs and young refreshes never request one.
* The update queue has 12 shared entries and one sweep entry for each
  bank. Young refreshes, evictions, scrubs and raw writes take a shared
  entry only while fewer than three shared entries wait to issue and one is
  free (a raw write also needs fewer than four in use), so they alone never
  start the bubbles. DECIDE takes the shared entries' port first. An
  eviction that finds them closed takes its bank's sweep entry, which holds
  the row and way alone (its word is the empty entry) and which the counts
  leave out, and a bank's next sweep read is granted only while that entry
  is free, so no eviction is refused. A refused scrub asks for a bubble in
  every cycle until its row is read again. The bubbles empty DECIDE within
  8 cycles and leave every bank free, so the waiting shared entries issue
  and the scrub is queued within about 20 cycles of its first refusal.
* A refresh of an entry older than half the timeout is always taken and
  finds a shared entry: a descriptor in DECIDE in cycle c was admitted
  while at most three shared entries waited in cycle c - 8, an entry that
  had issued by then is free within three cycles, and at most eight shared
  entries are made in the eight cycles between, so at most 11 of the 12 are
  in use. A young refresh that has waited 16 cycles as the oldest write of its
  bank leaves the bank's candidate register and is dropped. Only the oldest
  write of a bank may expire, so an older write to its way keeps the
  overlay.
* A miss that finds no free pending-insert entry or no free way is bound by
  the ring with RING_ONLY and not learned.
* in_ready falls at the edge that takes a FLUSH. The clear that follows its
  DECIDE empties the sweeper's stages and holds the sweeper until it ends.

DECIDE binds in this order: a pending-insert match, then a table hit on a
healthy instance, then the ring. These rules were model-checked before the
table's RTL was written (see Model checking of the table's hazard rules).

Ring and health
---------------

The health engine holds one bit per instance. On a removal it clears the
bit and walks every chain's ring; on a drain it keeps the bit
set and walks the ring alike. In each chain the walk first finds the first
slot from slot 0 that counts as healthy for the walk, then walks from slot
255 down to slot 0, one slot a cycle, carrying the nearest such instance
above. A slot counts as healthy for the walk when its instance is healthy
and is not the walked instance, in the first pass, in the carry and in the
test for a chain with none; for a removal that is the plain health bit,
since the removed instance is already unhealthy. A slot naming the walked
instance is rewritten with the carried instance. A chain with no such slot
is left as it is, so a drained instance that is the only healthy one of a
chain keeps that chain's slots, and a later removal of another instance
there can copy it into the removed one's slots. STATUS_READ shows a walk
until the cycle after it ends, so that the descriptor behind a read that
shows none reads the walk's last ring write; a drained instance is healthy
at MATCH, which a removed one is not. Ring words are read and written in ring cycles that lookups
leave free, with the bubble rule. 16 chains of 256 slots give about 4,200
cycles at full load. With one flow reading one ring SRAM every cycle, each
chain's 16 words in that SRAM need 8 runs of bubbles, which the budget
spaces 52 cycles apart, so a walk that only searches costs about 416 cycles
a chain. Rewriting a chain's words there takes the holes that the read runs
leave unused and about one run more, so a walk that rewrites all 16 chains
takes about 16 x 9 x 52 = 7,500 cycles, and at most about 7,900 with the
first runs of each chain and the writes in the other SRAMs. A walk access
that the lookups have kept from its SRAM for 16 cycles asks for bubbles
until a hole reaches that SRAM, so the flow gets a run of five bubbles for
every two walk reads of its SRAM, for a removal and a drain alike. Four
runs may start back to back and then one every 52 cycles, which holds any
1,000 cycles to 24 runs, 880 descriptors (derived in the Interface,
Throughput and latency). Health reads, removals and drains take the match
port of the health bits in the ring lookup's stage, which a configuration
descriptor leaves free, so the walk keeps its own port and configuration
never holds it; whatever the input, a walk ends within 234,000 cycles. The drain needs no register of its own:
a decode of operation 0xF into the walk start and the ring unit's result,
one gate that takes the walked instance out of the walk's health read, and
one gate that holds the status walk bit a cycle longer.

Adding an instance sets its bit and rewrites nothing. Between walks the
scrubber reads ring words in free ring cycles, writes back corrected single
errors and rewrites a double-error slot as unprogrammed, keeping its
address for software.

Aging and the time base
-----------------------

The clk_ts domain counts in a 24-bit Gray code, which the core
synchronises in two stages. The core time advances when the selected bit
of the count changes. The fastest tick is 16 clk_ts cycles (102.4 ns,
about 102 core cycles).

The sweeper keeps a row pointer for each bank and reads at most one set a
cycle, in a bank that neither the lookup nor a write uses. A pass of one
bank reads 256 rows, and a row with k ways to write is read k times.
Unhindered, the four passes take about 1,024 cycles, ten ticks at the
fastest setting.

A bank is behind schedule once the core time is 64 ticks past the start of
its previous pass, the earliest time at which a row still ahead was last
read. While behind, a sweep read asks for a bubble after every 8 cycles of
waiting and takes the hole ahead of any write that has not waited 16
cycles. A bank that the lookups read in every cycle then reads a row every
16 cycles: 5 from the grant to the next request, 8 of waiting and 3 for the
hole to reach ISSUE. The eviction that a read queues in a shared entry asks
for its bubble 16 cycles later, so its hole falls between two sweep holes.
One queued in the bank's sweep entry in cycle t asks for its bubble at
t + 3, issues in that hole at t + 6 and leaves the entry free at t + 10,
before the next read's hole at t + 12, so the bank keeps its 16-cycle
cadence whichever entry takes the eviction. The sweeper's writes go ahead
of the bank's other writes, so neither hole goes to a young refresh, which
asks for no bubble, or to an older write that has not asked yet.

From 64 ticks after a read of a row, the bank stays behind until the read
that evicts an entry of that row gone idle since. In between lie at most
1,024 reads (255 other rows and the row itself, four ways each), 16,384
cycles. A tick is at least 102.4 cycles (1.0 GHz, tick_select 4), so the
bound is 64 + 160 + 1 = 225 ticks, the last for rounding (199 at 1.2 GHz).
An idle entry is therefore evicted while its age is below 767 + 225 = 992.
The 31 ticks left cover about 390 holes taken by overdue writes, at 8
cycles each, or about 100 refused scrubs, each costing its row up to two
more reads of 16 cycles. No read is repeated for want of a queue entry for
an eviction, since a read is granted only while its bank's sweep entry is
free and only that read can fill it.

With established flows spread over the banks a pass takes under 20 ticks
even at the fastest tick, so the sweep stays on schedule and asks for no
bubble. At service ticks a bank falls behind only after 64 ticks of
one-bank traffic, about 54 ms at tick_select 17.

Resets and clocks
-----------------

clk_core enters at the middle of the south edge. Its tree is balanced over
the flops and the SRAM clock pins together. Clock gates (slb_clock_gate on
the library's ICG cell, test enable = scan_en) serve the payload stages,
the output buffer, the pending-insert table, the update queue, the health
bits, the key and parameters, and the counters. Every gate's enable
includes the core reset. Each gate stands where a trial tree on the
stitched placement put it, at the size that tree gave it, from the
placement repair on.

The tree builder takes the clock nets' own wire figures from extraction
(0.136 fF and 21.0 ohm per um) in place of the signal mix. After detailed
routing a trim swaps the top three buffer levels to SLVT where the mean
register insertion at SS is over 285 ps, then moves each leaf buffer whose
registers lie more than 12 ps from the mean one Vt step faster or slower
(``flow/clock_trim.tcl``). The flavours share their layout, so the routed
wires stay as they are. The aim is a register skew under 24 ps, against the
bound of 30 ps in the clock figures check.

clk_ts serves only the time base and its reset synchroniser. The only
crossings are the Gray count and the restarting level (two-stage
synchronisers) and the resets. The jump of the count to zero after rst_ts_n
changes several bits at once, and its bits can reach the core on different
edges. The restarting level is set from the reset until the count has stood
at zero for one clk_ts cycle, and the core counts no tick while it or the
sample before it is set, so every sample compared for a tick has settled.

The core reset is synchronised for assertion and release: two flops with
asynchronous clear followed by one plain register, whose output is the
only reset the core logic sees. Datapath registers use synchronous reset,
because ASAP7's scan flops have none. Only the reset synchronisers have an
asynchronous reset, and they stay out of the scan chains. test_mode
bypasses them in shift mode.

Test
----

Full scan with 16 chains: 15 on clk_core, balanced within one flop, and
one on clk_ts. No chain ends on a synchroniser's first stage. The modes are
``func`` and ``shift`` (test_mode high, both clocks at 10 ns). Shift mode
times scan_en as a signal at every scan flop and clock gate.
Scan flops are swapped in after the floorplan and the chains stitched by
location after the first global placement.

Floorplan
---------

The outline is a rectangle of 1.4:1 (width to height), fixed at RTL freeze
from the synthesised netlist at 52% starting utilization, counted as
standard cells and macros over the core area.

=================================  ============
Item                               Area (um2)
=================================  ============
20 SRAMs at 16.72 x 42.0 um        14,045
48,000 cells at 0.155 um2           7,440
core at 52%                        41,300, about 240 x 172 um
=================================  ============

* The SRAMs stand in two rows of ten along the north and south edges, as
  facing pairs that share a 10 to 12 um pin channel. Their signal pins are
  on one side edge, so the pair's inner macro is mirrored. Read data pins
  face the band between the rows (north row R0 and MY, south row MX and
  R180).
* North row from the west: bank 0, bank 1, ring SRAMs 0 and 1. South row:
  bank 2, bank 3, ring SRAMs 2 and 3. The ring pairs sit at the east end,
  near DECIDE.
* The band, about 88 um tall, holds the pipeline from west to east: IN,
  HASH and the start of the payload line at the west edge; ISSUE, the bank
  read muxes, ECC and MATCH in the middle, where the bank data meets; the
  pending-insert table, health bits, DECIDE and the output buffer at the
  east edge.
* Descriptor pins spread over the band's west and east edges on M4 and M6.
  South pins stand in the channel mouths, clk_core in the middle one.
* Signals route M2 to M7. Every third M7 track is held free by obstructions
  across the whole block for the chip's routing. M8 and M9 carry a power
  mesh with pins on M9.

Spare cells
-----------

Base 2.0 carries islands of spare cells, so that a later metal-only ECO
finds cells on the die. The islands are part of the design from the
floorplan on: a stage after the taps (``flow/spares.tcl``) makes them, fixed
and dont_touch, before the grid and placement, which place the design
around them. The settings are in ``flow/layout_settings.tcl`` (SPARE
CELLS); ``doc/spares_layout.png`` shows them over the placed block
(``make spares-picture``).

.. image:: spares_layout.png
   :width: 600

Island
~~~~~~

Every island is the same: two rows, left-aligned, the first on an R0 row and
the second on the MX row above it, so that an ECO can be planned before it
knows which island it takes. A tie cell in each row holds that row's inputs
low; outputs are open.

=====  ========  ======================  ==========  ============================
Row    Name      Cell                    Width (um)  Inputs
=====  ========  ======================  ==========  ============================
0, R0  tie0      TIELOx1_ASAP7_75t_R     0.162       drives row 0's inputs low
0, R0  flop0     SDFHx1_ASAP7_75t_R      1.350       D, SE, SI low; CLK on clk_core
0, R0  flop1     SDFHx1_ASAP7_75t_R      1.350       D, SE, SI low; CLK on clk_core
0, R0  inv0      INVx2_ASAP7_75t_R       0.216       A low
0, R0  inv1      INVx4_ASAP7_75t_R       0.324       A low
1, MX  tie1      TIELOx1_ASAP7_75t_R     0.162       drives row 1's inputs low
1, MX  buf0      BUFx2_ASAP7_75t_R       0.270       A low
1, MX  buf1      BUFx4_ASAP7_75t_R       0.378       A low
1, MX  nand0     NAND2x1_ASAP7_75t_R     0.324       A, B low
1, MX  nor0      NOR2x1_ASAP7_75t_R      0.324       A, B low
1, MX  aoi0      AOI22x1_ASAP7_75t_R     0.540       A1, A2, B1, B2 low
1, MX  oai0      OAI22x1_ASAP7_75t_R     0.540       A1, A2, B1, B2 low
1, MX  xor0      XOR2x1_ASAP7_75t_R      0.648       A, B low
1, MX  mux0      AO22x1_ASAP7_75t_R      0.486       A1, A2, B1, B2 low
=====  ========  ======================  ==========  ============================

The rows are 3.402 and 3.672 um long, so an island covers 3.672 x 0.540 um
and its cells 1.910 um2. All cells come from the approved list; the kit
has no 2-input mux, and mux0 is its AO22 form: with inv0 on the select S,
A1 = B, A2 = S, B1 = A, B2 = !S gives S ? B : A. The flops are the scan
flop that the swap makes of every other flop, so that a spare flop can
also join a chain in an ECO. No spare clock gate is carried. The row 1 tie
cell drives 20 pins and the row 0 one 8; repair reports the 96 tie outputs
as holding too many pins and leaves them, as dont_touch asks (RSZ-9918).

Grid and reach
~~~~~~~~~~~~~~

The cell rows lie only in the band between the SRAM rows: from (1.080,
45.090) to (239.328, 126.630) um, 238.248 x 81.540 um. The pin channels,
the blocked gaps between pairs and the halos hold no rows, so no island
can stand there. The grid has 12 columns at 19.854 um and 4 rows at
20.385 um over that extent, 48 islands, each centred on its grid point.
The farthest point of the rows from a grid point is half a diagonal of the
grid's cell, (19.854 / 2, 20.385 / 2), 14.23 um; measured to the nearest
island cell on a 1 um raster of the rows it is 13.12 um (at 60.1, 45.2),
within the 20 um that the base 2.0 plan allows. Three rows of nine would
have kept the 20 um (18.97 um from a grid point) with 27 islands, but
their 51.6 um2 is 0.74% of the cells, under the 1% that the plan asks for.

An island moves along its rows by whole sites, nearest first, until it
clears the taps and endcaps, and it must also clear every blockage, which
keeps it out of the channel mouths. On this outline the islands stand at
most 1.59 um off their grid points (4.0 um allowed).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

=========================================  ============  ============  =======
Standard cells                             Area (um2)    Spares (um2)  Share
=========================================  ============  ============  =======
synthesized netlist (floorplan stage)      6,992.7       91.68         1.31%
after the scan swap (spares stage)         7,756.7       91.68         1.18%
after detailed placement (layout-check)    8,605.4       91.68         1.07%
=========================================  ============  ============  =======

The starting utilization, counted as in Floorplan, is 52.08% without the
spares and 52.30% with them (floorplan stage log); the spares stage, after
the swap, reads 53.97% and 54.19%. The 1.2 GHz grade reads 51.93% and
52.16%. Spares count in cells, area and utilization everywhere: sign-off's
placement figures, the placement report's cell count and the layout
check's utilization take them in.

Names
~~~~~

Every spare is named ``spare_<column>_<row>_<type><n>``: column 0 to 11
from the west, row 0 to 3 from the south, type and number as in the island
table (``spare_5_2_nand0``). The tie nets are ``spare_<column>_<row>_low0``
and ``low1``. An ECO finds the island nearest a point (x, y) in um as
column = floor((x - 1.080) / 19.854) and row = floor((y - 45.090) /
20.385), each held to the grid, and its cells by name: in a layout session
``[ord::get_db_block] findInst spare_5_2_nand0``, or all of a type with
``find_insts * {^spare_\d+_\d+_nand\d+$}``; in a DEF or netlist the same
pattern. The spares stage also records every spare (name, cell, place,
orientation) in the database as the string property ``spare_cells`` of the
block.

To use a spare, an ECO clears dont_touch on the cell and on its tie net
(odb refuses to rewire either otherwise: ODB-0370, ODB-0372), moves the
inputs off the tie net, wires the cell, and takes its line out of the
record, since every stage that saves the database holds the spares to that
record. A spare flop is already a sink of the clk_core tree.

Stages
~~~~~~

=================  ==========================================================
Stage              Spares
=================  ==========================================================
floorplan          prints the utilization with the spares' planned area
scan swap          runs before the spares stage; spare flops would be left
                   out by name as well, so none is ever made anew
taps               the taps and endcaps stand first; the islands clear them
spares             makes the islands, FIRM, dont_touch with their tie nets,
                   and records them
grid to clock      every stage's save, and the final database of the routing
trim               and the clock trim, checks each spare against the record:
                   cell, place, orientation, FIRM or LOCKED, dont_touch, inputs
                   on its tie cell (CLK on a net), outputs open, no other cell
                   by a spare's name; a finding stops the stage before it
                   saves. In a session on the placed database with one
                   cell moved, one unfixed, one not dont_touch and one
                   input open, it named all four (a trial, not a case)
global placement   places around the fixed islands
scan stitch        leaves the 96 spare flops out of the chains by name
gate plan, clock   the tree builder hangs the spare flops on its leaves
tree               with dont_touch on: in the trial tree all 96 went to leaf
                   buffers of clk_core, and none stayed on the port net
repair, detailed   dont_touch keeps spares from sizing, buffering and
placement          removal; FIRM keeps them from legalizing and mirroring
scan enable        leaves the spare flops' SE pins, tied low, out of the
                   pins that scan_en must reach
=================  ==========================================================

Checks
~~~~~~

==========================  ====================================================
Check                       Spares
==========================  ====================================================
layout check                holds every island to the settings: whole, fixed,
(``check_floorplan.py``)    on its layout, on N and FS rows, clear of SRAM halos,
                            channels and placement blockages, within 4 um of
                            its grid point and where the spares stage put it,
                            inputs tied by its own tie cells, outputs open, and
                            no point of the rows over 20 um from an island; it
                            counts spares in the utilization and leaves the
                            spare flops out of the chain check.
                            ``make layout-check-case`` removes, moves and
                            unfixes spare_5_2_nand0 in copies of the placed DEF,
                            and each must be refused for that cell alone
placement checks            the spare flops' D, SE and SI are tied, and
                            ``check_setup`` counts no unconstrained endpoint
                            among them
equivalence (eqcheck)       told nothing: it compares outputs and SRAM pins,
                            which no spare reaches. The placed netlist with
                            islands passed with 10,645 registers against the
                            reference's 10,549, the 96 more being the spares
scan shift                  leaves the spare flops out by name and counts them;
                            a spare flop in the chain list fails the check
reset check                 nothing reads the spares, so they cannot make a
                            watched output unknown; the placed netlist passed
stage margins               a spare has no timed path: its data is constant and
                            its outputs open, so it is never among the worst
                            endpoints
==========================  ====================================================

Sign-off needs no entry for the spares. On the detailed placement with
islands, ``signoff run signoff/slb.toml --early`` passed lock, placement
(taps, 65,493 of 65,493 cells), exceptions, constrained (19 of 19: the
spare flops are clocked and their data constant) and sdc, SIGNOFF PARTIAL.
With a copy of ``signoff/slb.toml`` whose ``def`` names the placed DEF,
``--only equiv,rtl,structure,clocks`` passed equiv (10,484 of 10,484
registers, the spares not among them), rtl (7 of 7; 382 points on random
cycles, as on the released block) and structure (no constant output,
unread input or undriven net listed). clocks could not run on an unrouted
DEF (extraction found no routed net), so it waits for a routed block.
Sign-off has no scan check; the scan shift check stands in.

Placement with islands
~~~~~~~~~~~~~~~~~~~~~~

The layout through detailed placement took 22 s with islands (floorplan
to taps 3.0 s, spares 0.6 s, global placement 6.4 s, repair 6.7 s).

Against the same flow without islands (commit 85cb43e, seed 1), the worst
setup slack at SS was -149.3 ps after global placement (45.9 ps without),
94.8 ps after the placement repair (74.5) and 96.0 ps after detailed
placement (80.8). The trial global route of the placement report found no
gcell over capacity with or without islands, and 763,121 um of wire
against 754,631 (1.1% more). One seed says little: the stage margins were
drawn without islands, and the clock tree, routing and their stages with
islands have not been run yet.

Power
-----

Rails on M1 and M2 join an M8 and M9 mesh through via stacks, with straps
over each SRAM to its M4 supply pins. Static IR drop must stay within 2% of
the supply on each rail. Each SRAM counts at no less than 1.5 mW at full
load, 30 mW for all 20.

The M9 straps (0.8 um wide, a VDD and VSS pair every 2.7 um) are the
block's supply pins along their whole length, and the sign-off's drop
analysis feeds each net there, as the chip's grid above the block will.
With the workload's activity and 1.5 mW added to each SRAM it read 0.64%
(4.5 mV) on the worst rail. A feed at bump pitch only, as the chip will
give it, was not analysed and would read more.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C, with 5% OCV early and late on
cells and nets, 30 ps of setup and 8 ps of hold uncertainty. The SRAM has
a typical view only, so it carries 10% derate. The budgets below are for
the paths that the floorplan stretches.

===============================  =======  ==================================================
Path                             Budget   Parts
===============================  =======  ==================================================
ISSUE register to SRAM inputs    1000 ps  clock-to-output 60, address select 80, trunk to
                                          four macros 150, setup 55, uncertainty 30;
                                          about 600 ps spare for hold padding
SRAM read data to READ register  1000 ps  access 240 (218 with 10% derate), bank select 60,
                                          wire across the band 150, setup 30,
                                          uncertainty 30
Input port to IN register        1000 ps  parser 450, buffer and wire 120, setup 30,
                                          uncertainty 30
OUT register to output port      1000 ps  clock-to-output 60, wire 120, forwarding 400,
                                          uncertainty 30
===============================  =======  ==================================================

The SRAM's hold time is 50 ps at every corner, so each input is padded
once per bank trunk rather than per pin.

Stage margins
~~~~~~~~~~~~~

Each stage's setup slack is checked against the extracted slack of the 200
worst endpoints of the routed block: that slack must be no worse than the
stage's prediction less its margin. Each stage writes its prediction after
all of its repairs.

* A trial tree on the stitched placement places and sizes every clock
  gate before the placement repair. The gates are then kept (dont_touch,
  firm) through the tree, so placement repairs the enable wires and pins
  that the routed block has.
* Placement times ideal clocks, but the clock gates and SRAM clock pins
  take the latencies that a tree built on the placed gates gave them
  against the mean register arrival, and the setup uncertainty carries the
  median slack that the built tree took from the 200 worst endpoints
  (34.2 ps, by skew and the derate on the clock paths). Both come from
  ``flow/pre_cts_latency.tcl``, written by ``make clock-latency`` from the
  routed block of commit d1a1e10. The port buffers are in place before the
  first repair.
* The tree is built for skew alone, in the trial and at the clock tree
  stage, so the trunk that the trial foresees is the one that is built.
* Up to the clock tree, repairs keep data edges under 150 ps, half the
  library's limit, so that long wires behind small drivers are buffered
  while placement can still respond.
* Placement and the clock tree write their prediction on the wires of a
  trial global route with the real route's layer adjustments. Timed
  again in a new session, either stage gives its record exactly.
* After placement, setup repair changes only failing paths, and hold
  repair keeps the stage's setup margin in hand.

The margins come from ten calibration draws of base 2.0 with the flow of
commit 4c955a5 (spare islands, release 1.1's pins, the latency file written
from 2.0's routed block), each with another placement seed (``make
layout-draw SEED=N``, seeds 2 to 11), none of them the final layout's seed
1, which is the placer's default and was set in ``flow/layout_settings.tcl``
before any draw was built. Each margin is the larger of the worst miss over
all draws and the draws' mean worst miss plus three standard deviations,
plus the stage's repeat spread, rounded up to 5 ps. The repeat spread is
how far the stage timed again strays from its own record, the largest over
the draws. Every draw reached routing with setup met at global route (43.9
to 96.2 ps) and routed with no router violation. ``make
stage-margin-draws`` writes the table of the draws
(``runs/stage_margin_draws.tsv``).

===============  ========  ======  =====  =====  ========  ======  =============
Stage            Margin    Share   Worst  Mean   SD        Repeat  Final layout
===============  ========  ======  =====  =====  ========  ======  =============
placement        165 ps    16.5%   152.2  107.2  19.1      0.00    103.3 / 97.7
clock tree       90 ps     9.0%    76.8   44.6   13.5      0.00    46.3 / 25.6
global route     75 ps     7.5%    51.4   41.7   8.1       8.08    46.2 / 21.2
===============  ========  ======  =====  =====  ========  ======  =============

Worst, Mean and SD are over the draws' worst misses in ps. The final layout
column gives its worst and 95th-percentile miss on the final layout of
commit c0a2f7b, which keeps the port wires from repair (the draws did not). The
final layouts of the mended RTL (commit 4e97b8d) miss their placement,
clock tree and global route predictions by at most 136.1, 58.4 and 20.0 ps
at 1.0 GHz, and by 87.4 and 58.9 ps at 1.2 GHz, whose global route
prediction no endpoint misses; all lie within the margins.
The global route's repeat spread comes from seed 11 (8.08 ps). The port budgets count from the
register nearest the mean clock arrival, which each timing session chooses,
so the spread stays in the global route margin.

The placement stage's misses are larger than in release 1.1's draws (95th
percentile 14 to 149 ps, against 10 to 42 ps). Compared with the placement
record as written, the same endpoints miss by less than 80 ps, so most of
the miss arises when the check times the placed block again. The cause was
not read in this round, and the margin carries it.

========  =====================  =====================  =====================
Seed      Placement              Clock tree             Global route
========  =====================  =====================  =====================
2         123.8 / 109.2          43.0 / 38.1            40.3 / 18.6
3         108.6 / 89.3           33.1 / 13.6            33.1 / 12.1
4         111.0 / 91.3           43.7 / 29.9            43.8 / 15.8
5         96.8 / 85.5            45.4 / 23.6            45.5 / 23.6
6         100.7 / 79.6           36.8 / 18.8            36.8 / 18.8
7         83.2 / 14.0            51.3 / 10.9            51.3 / 10.9
8         101.3 / 80.7           34.5 / 25.1            34.0 / 6.7
9         94.9 / 83.0            51.4 / 17.4            51.4 / 8.8
10        100.0 / 81.7           29.8 / 21.0            29.8 / 19.9
11        152.2 / 148.6          76.8 / 72.0            50.9 / 3.1
========  =====================  =====================  =====================

Each pair is the worst and the 95th-percentile miss of a draw in ps.

The repairs keep 55, 40 and 30 ps of setup slack in hand at placement, clock
tree and global route. These were set before the draws and not changed after
them. They lie above the 95th-percentile misses of the layout of commit
e5dfbbd (49.1, 28.6 and 28.6 ps), the figures on which the causes below were
measured, so most endpoints keep their prediction on the routed block. The
released margins bound the worst endpoint instead and are larger: a stage
may predict up to its margin more than the routed block gives, and the
routed block still met setup by 106.8 ps at SS on the final layout.

Three changes went in before the draws:

* Hold repair judged the setup slack of a driver's hold-critical loads by
  the best of them, so a buffer at a driver shared by a short and a long
  path could slow the long one (88 ps on an age register path). Hold
  buffers that take more than 10 ps from an endpoint with less than 300 ps
  of setup slack, other than the padded endpoint's own, are now taken out
  and their driver nets held while the repair runs again, so the branch
  behind the shared net is padded instead.
* The per-layer estimates were retaken from the routed block of commit
  e5dfbbd, whose M6 capacitance came out 9.3% over the earlier figure.
  Timed again on the final layout with the old and the new values, the
  global route's worst miss goes from 64.5 to 61.3 ps and its mean from
  2.7 to -0.7 ps.
* The clock tree is built with the clock nets' own wire figures, and a
  stage after detailed routing trims the register skew by buffer flavour
  (Resets and clocks). The trim changes the clock after the stages that
  predict.

What still limits the margins is scatter, not bias. The worst misses lie on
nets in the SRAM pin channels and into the overlay and egress head
registers, whose extracted capacitance comes out 10 to 20% over their
global routes, and every stage sees the clock 20 to 55 ps later than the
routed block has it, which launch and capture mostly cancel (run record
Closure of the own checks, Fifth attempt).

Size
----

We measured the size at NUM_INSTANCES = 512 on the RTL of commit db85bed.
The count by unit comes from a unit synthesis (``make synth-units``) of
that RTL, a second run that keeps every module, so its total lies about 5%
above the flat netlist's. The plan column holds the estimate that this
section gave before the first synthesis, with 1,024 instances.

=============================================  ======  ======  ======
Unit                                           Flops   Cells   Plan
=============================================  ======  ======  ======
ingress, payload line, egress                  4,530   8,941   9,000
hash and key                                   58      11,767  12,000
table, overlay, read muxes, ECC                1,497   15,956  9,000
pending-insert, update queue, match, decide    1,728   6,080   6,000
ring and health (512 instances)                1,251   7,323   7,000
sweeper, time base, configuration, counters    1,403   8,311   4,000
top level                                      0       57
total with module borders                      10,467  58,435  47,000
=============================================  ======  ======  ======

The flat counts come from the whole sign-off of commit 86189bd, on the
layout of commit 6a0af05 (see Closure of the own checks). The unit count
above is of commit db85bed's RTL, before the MC-3 fix (14 registers), the
scan output gates and the CL-5 fix (3 registers).

===================================  ======  ===============================
Count                                Cells   Run
===================================  ======  ===============================
synthesis, flat netlist              55,316  whole sign-off, commit 86189bd
placed and routed                    67,990  whole sign-off, commit 86189bd
===================================  ======  ===============================

Both counts leave out the 20 SRAMs, and the placed count also leaves out
tap, fill and decap cells. Layout adds 12,674 cells to the flat netlist,
3,017 of them hold buffers (6,062 at commit db85bed, before the chains were
ordered by clock leaf). The rest are port buffers, the clock trees and the
repairs' buffers, among them those that keep data edges under 150 ps; they
were not counted apart. At commit
709de96 the counts were 55,659 and 64,284.

The planned size is corrected to these measured counts from the
requirements' estimate of about 48,000 cells at synthesis. NUM_INSTANCES is
at its lowest accepted value, 512, so the remaining logic is what the
functions need. The table side lies about 7,000 cells above its estimate,
for two 20-to-1 word selects over the queued words, eight decoders and two
256-bit capture registers. The sweeper, configuration and counters lie
about 4,300 above, for the sweeper's own read pipeline and the 17 counters
of 32 bits (see First synthesis and the instance count). The outline was
fixed from the synthesized netlist (see Floorplan), so it already holds
this size.

Port timing
-----------

No input port reaches a clock-gate enable in the same cycle. A gate leads
the registers that it clocks by 100 to 200 ps, so a port that reached a
gate's enable lost that lead and the gate's setup from its budget. On
release 1.3 the worst four groups started there (in_valid into the input
gate and the ready register, in_data into the flush countdown, out_ready
into the egress gates), and five of ten draws of the 1.2 GHz grade missed
setup at global route on them. In base 2.0 in_valid, in_data and out_ready
reach only register D pins, within 353 ps (in_valid, in_data) and 403 ps
(out_ready) at 0.833 ns from the mean clock arrival.

=====================  ===============================  ===================================
Register               Gate enable (registered state)   D input
=====================  ===============================  ===================================
input register         ready_q or rst                   in_data when in_valid or rst, else
(256 bits)                                              held
egress entry e         s7_valid and write pointer at e  stage word
(8 x 270 bits)
egress head            s7_valid, or head valid and      next word when head_load or rst,
(270 bits)             queue not empty                  else held (out_ready selects)
ready_q                none                             credit test chosen by take and
                                                        credit_return
=====================  ===============================  ===================================

* The entries take every word from OUT at the write pointer. A word that
  goes to the head or straight to the port is written only while the
  queue is empty (an empty head means an empty queue), and the next push
  writes the same entry again, so the write is never seen at the ports.
* The head register stays, so each output port still sees one
  multiplexer behind a register.
* The credit test is made on the registered occupancy for each of the
  three moves (take, credit return, neither), and take and credit_return
  only select its result.
* Latency (8 cycles) and the 9 output credits are unchanged. The change
  adds 526 two-input muxes (256 at the input register, 270 at the head),
  724 cells and 93 um2 in synthesis at 1.0 GHz, and no register.
* Both modules are compared with release 1.2's at their ports by a formal
  proof (Model checking, Port timing change), since the bench accepts
  ranges in in_ready's timing.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is release 1.2's RTL (``rtl/`` with ``eco/rtl.patch``)
laid out again for a clk_core period of 0.833 ns, at the same corners,
OCV and uncertainty. It keeps release 1.1's outline, pins, pin order, SRAM
places, supply straps and M7 reservation, so it drops into release 1.2's
place. Its synthesis and layout run in ``build/g1200`` with the same
stages as level slb and a settings file of its own (see Flow and
settings). The grade's constraints take the period from
``constraints/slb_1200_period.sdc``.

Budgets and families
~~~~~~~~~~~~~~~~~~~~

A register-to-register path has 803 ps after uncertainty, less the launch
and capture clock difference. The port budgets count from the mean clock
arrival and go by prefix: 353 ps inside the block for in_data and in_valid
to a register and for a register to in_ready, and 403 ps for out_ready to
a register and for a register to out_data, out_instance, out_status and
out_valid. A port path that ends at a clock gate loses the gate's clock
lead and setup as well: the input gate leads the mean register arrival by
about 104 ps and the egress entry and head gates by 130 to 146 ps, so
in_valid keeps about 210 ps for its input gate and out_ready about 225 ps
for the egress gates, with an SLVT gate's 37 ps of setup.

Release 1.2's routed block, timed at 0.833 ns unchanged, fails 327 setup
endpoints at SS and none at hold (run record Release 1.2's routed block
timed at 1.2 GHz). The table gives each family, its worst slack there, the
change that closes it and its worst slack on the grade's routed block,
timed on the flow's extraction (``scripts/grade_families.py`` on the own
checks' extracted slack).

==========================  ========  ====================================  =======
Family                      1.2 at    Change                                Grade
                            0.833 ns                                        (ps)
==========================  ========  ====================================  =======
ring walk (p0_removed)      -61.9     synthesis to 0.833 ns, Vt swap        89.5
sweeper scrub               -59.7     synthesis to 0.833 ns, Vt swap        41.7
table candidates and words  -38.3     synthesis to 0.833 ns, Vt swap        48.0
hash                        -34.3     synthesis to 0.833 ns, Vt swap        72.0
egress gate enables         -33.5     gate latencies in synthesis and       48.6
                                      placement, SLVT gates
ingress                     -32.0     as egress                             41.8
SRAM inputs                 -21.2     repair with the grade's margins       80.2
update queue                -20.3     synthesis to 0.833 ns, Vt swap        71.7
table stage 5               -16.1     synthesis to 0.833 ns, Vt swap        68.4
output ports                -10.0     Vt swap, port buffers kept            86.8
configuration               -7.4      synthesis to 0.833 ns                 93.0
==========================  ========  ====================================  =======

* Synthesis targets 0.833 ns at high effort and times the clock gates and
  SRAM clock pins with the grade's own latencies against registers at the
  mean arrival, as the port budgets count. With a tree added at the
  register instead, the output paths seemed 138 ps short and the whole
  clock was relaxed to that miss. The synthesized cell area is 20,693 um2,
  0.3% under release 1.2's, so the floorplan stage reads 51.9% starting
  utilization in the fixed outline.
* The stages before the tree take the gates' and SRAM pins' latencies
  from the grade's routed block (``flow/grade1200_latency.tcl``, written
  by ``make g1200-clock-latency``).
* The gates whose enables come from in_valid and out_ready are SLVT.
  These enables set the worst slack at the clock tree stage on each of
  the first draws that were read for it (seeds 4, 8, 12 and 13).
* No clock skew is used. No gate is skewed, so the clock trim treats
  every leaf as in release 1.1.

SLVT budget
~~~~~~~~~~~

The share is counted over placed cells, taps and fill left out. Repair
swaps Vt where a path needs it, and the grade's routed block holds 8,025
SLVT cells of 69,301 (11.6%), against 19,404 that the 28% share allows.
Flops and clock buffers stay LVT or RVT as in release 1.1.

Hold
~~~~

Hold repair keeps the setup margin of its stage in hand, as in release
1.1: a hold buffer that takes more than 10 ps from an endpoint with less
than 300 ps of setup slack is taken out and the branch behind it is padded
instead. The grade's routed block meets hold at FF by 12.0 ps (record run
of slb_1200 on commit 24ea31c).

Power and IR drop
~~~~~~~~~~~~~~~~~

Each SRAM counts 1.8 mW, the requirements' 1.5 mW at full load scaled to
1.2 GHz. With the workload at 0.833 ns the grade draws 131.8 mW at TT
(release 1.2: 109.4 mW at 1.0 GHz), 188 mA from the 0.7 V supply, or
2.1 mA for each of the 88 VDD straps. The static drop on the worst rail is
0.76% (5.3 mV), beside an SRAM of bank 3, within the 2% that covers the
whole path from the bumps. The figures come from the record run of
slb_1200 on commit 24ea31c. The chip's share of the drop is integration's
(Integration of the load balancer slice, Power).

Stage margins at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

The margins come from ten calibration draws of the grade (``make
g1200-draw SEED=N``, seeds 2 to 11) with the flow of commit 4c955a5, the
final layout being seed 1, by the rule of level slb. Every draw reached
routing with setup met at global route (27.4 to 43.3 ps) and routed with no
router violation, against five of ten that missed at global route in
release 1.3's draws. ``make stage-margin-draws-g1200`` writes
``runs/stage_margin_draws_g1200.tsv``.

===============  ========  ======  =====  =====  ========  ======  =============
Stage            Margin    Share   Worst  Mean   SD        Repeat  Final layout
===============  ========  ======  =====  =====  ========  ======  =============
placement        130 ps    15.6%   100.5  80.1   15.3      0.00    78.8 / 62.2
clock tree       100 ps    12.0%   76.9   43.2   17.6      0.00    27.8 / 21.6
global route     75 ps     9.0%    52.1   15.5   16.7      7.79    -3.9 / -6.6
===============  ========  ======  =====  =====  ========  ======  =============

The global route's repeat spread comes from seed 11 (7.79 ps). The port
endpoints are listed by the grade's own check (``--ports``).

========  =====================  =====================  =====================
Seed      Placement              Clock tree             Global route
========  =====================  =====================  =====================
2         100.5 / 65.3           39.1 / 20.9            0.2 / -4.4
3         86.4 / 62.0            26.7 / 16.5            1.1 / -5.4
4         93.6 / 76.5            50.4 / 39.4            8.1 / -0.8
5         79.7 / 76.0            65.4 / 35.3            3.2 / 0.7
6         88.0 / 68.4            36.2 / 8.5             8.5 / -0.9
7         80.6 / 77.2            32.5 / 12.1            32.5 / 8.3
8         79.7 / 70.7            76.9 / 48.1            6.0 / -0.0
9         68.7 / 54.6            22.6 / 10.4            17.7 / 2.0
10        79.5 / 66.9            52.1 / 29.1            52.1 / 1.6
11        44.5 / 23.4            30.4 / 15.5            25.3 / -3.0
========  =====================  =====================  =====================

Each pair is the worst and the 95th-percentile miss of a draw in ps.

Flow and settings
-----------------

Both grades are built by one set of stages in ``flow/``. Each stage reads
the shared settings in ``flow/layout_settings.tcl`` (outline, SRAM rows,
pin layers, taps, routing layers, supply grid, scan, placement density and
seed, repair limits and clock trim) and then the settings file of its
grade, which every make rule names in ``LAYOUT_SETTINGS``, level slb's
rules included. The shared file holds none of the grade settings, so no
stage can fall back on one grade's value. A stage started without a grade
file, or with one that leaves a setting out, stops before it reads the
design and names what is missing. Synthesis reads the same file for its
effort and clock latencies, and stops without one too.

* The make rules take the flow constraints, the latency files and the
  plan's margin section from the grade's file, so each is named
  once.
* The floorplan stage checks that the netlist's constraints were written
  from the flow constraints that the settings name, so that no netlist is
  laid out with the other grade's settings.
* The sign-off constraints and clock limits of each level stay with its
  sign-off configuration and its check rules.

Both grades take every signal pin from release 1.1's abstract
(``tests/fixtures/release_1.1/slb.lef``, set in ``layout_settings.tcl``), so
that each grade's LEF equals release 1.1's. Left to the pin placer, base
2.0's netlist moved 550 of 570 pins. No clock gate is named for a faster
flavour at either grade, since no input port reaches a gate enable (Port
timing), and the repair stage stops on any gate enabled from a descriptor
input.

Settings by grade
~~~~~~~~~~~~~~~~~

============================  ===========================  ==================================
Setting                       slb (``settings_slb.tcl``)   slb_1200 (``settings_slb_1200.tcl``)
============================  ===========================  ==================================
flow constraints              ``slb_flow.sdc``, 1,000 ps   ``slb_1200_flow.sdc``, 833 ps
synthesis effort              medium                       high
synthesis clock latencies     none                         ``grade1200_latency.tcl``
latencies before the tree     ``pre_cts_latency.tcl``      ``grade1200_latency.tcl``
placement setup margin        55 ps                        55 ps
clock tree setup / hold       40 / 20 ps                   40 / 20 ps
global route setup / hold     30 / 20 ps                   30 / 20 ps
port wires kept from repair   yes                          yes
port-enabled clock gates      none                         none
check margins                 Stage margins                Stage margins at 1.2 GHz
============================  ===========================  ==================================

Where the grades differ, the reasons are these.

* At 0.833 ns synthesis rated medium effort 1.7% worse than high. At
  1.0 ns medium met the period on synthesis's own layout estimate.
* With one latency for every clock pin, synthesis at 0.833 ns built the
  clock gates' enable paths as if the gates had no clock lead. The grade's
  synthesis therefore times each gate and SRAM clock pin at its latency in
  the grade's routed tree. At 1.0 ns no such path limits synthesis.
* Each grade's stages before the tree take the latencies of its own routed
  block.
* The setup repair at placement rebuffered rst_ts_n ahead of its port
  buffer, and sign-off found port logic unbuffered, first at 0.833 ns and
  then on base 2.0's first record run at 1.0 ns, so both grades keep the
  port wires from repair.
* The gates enabled from in_valid and out_ready set the worst slack at the
  clock tree on four of the grade's first draws. An SLVT gate takes 37 ps
  of setup at SS, against 45 ps for LVT. At 1.0 ns they meet setup in the
  flavour that the trial tree gives them.
* Each grade's check margins come from its own calibration draws.

The repair margins are equal. They were set before release 1.1's draws,
above the 95th-percentile misses of the layout of commit e5dfbbd, and the
grade's draws were calibrated with them.

Port-enabled clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

The gate flavour stays a grade setting. Base 2.0's RTL takes in_valid,
in_data and out_ready to register D pins only, and then no gate is enabled
from a port. The repair stage traces each named gate's enable to its
startpoints and stops when a named gate takes it from no descriptor input,
so the grade's list must be emptied when that RTL is in. Level slb names
no gate. The RTL on which the flow was checked still has these paths, and
the grade's synthesis reports its latest path from out_ready to the enable
of ``u_egress.g_entry[7].u_gate.u_icg``.

Global route layers
~~~~~~~~~~~~~~~~~~~

Both grades route with no global route adjustment on M5, in
``flow/route_layers.tcl``, which every stage that routes or trial-routes
sources. No grade can set adjustments of its own. At 0.20, edges of the
table's word select ended one track over M5's adjusted capacity while
their totals still held tracks, and stopped level slb's draws at global
route (Design review, CL-16). The 1.2 GHz grade had already dropped the
adjustment for the same edges (Design review, S-1). Its stages are
unchanged by the fix, and its seeds 2 to 11 still route globally with no
edge over capacity.

We laid out level slb through global route with seeds 2 to 15, once with
the stages of commit 85cb43e (M5 at 0.20) and once with the shared stages.

======  =================================  =================================
Seed    M5 at 0.20                         M5 at 0.00
======  =================================  =================================
7       routes                             stops, one M2 edge a track over
11      stops, one M5 edge a track over    routes
13      stops, two M5 edges a track over   routes
others  route                              route
======  =================================  =================================

Seed 7 now stops after the repair on one M2 edge that the incremental
route does not reroute. That edge moves with any change of the route, and
M2 at 0.20 or 0.30 leaves none on the same placement. We keep M2 at 0.25,
and such a seed stops as before. On the final seed the stages up to the clock
tree are unchanged, and the global route ends with no edge over capacity
in either flow.

Note that level slb's margins (Stage margins) were calibrated on draws
routed with M5 at 0.20 and have not been drawn again.

Port reference register
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival,
which sign-off's helper (``at_mean_arrival``, sourced by
``constraints/slb_ports.sdc`` in every mode and in the layout's
constraints) chooses in each timing session. No stage fixes a reference of
its own.

* The stages before the tree read the constraints with ideal clocks, where
  the budgets count from the clock and the latency file holds every
  register at the mean arrival.
* From the tree on, each stage and each re-timing marks the tree built and
  reads the constraints again on its own wires (``read_tree_constraints``
  in ``flow/corners.tcl``), so the helper chooses the reference as sign-off
  does on the routed block.
* No flow script sets a port delay or a reference pin.

Two sessions can choose different registers, and the global route timed
again strays from its record by up to 27.70 ps at 1.0 GHz and 28.34 ps at
1.2 GHz. That spread stays in each grade's global route margin as its
repeat term (Stage margins, Stage margins at 1.2 GHz), and the stage margin
check lists the port endpoints among the worst for both grades.
