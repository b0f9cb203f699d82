Model checking of the table's hazard rules
==========================================

The rules themselves are in the plan, section Hazard rules.

The sticky-flow table reads a set at ISSUE and writes it back up to many
cycles later through the pending-insert table and the update queue, while the
sweeper, the health engine and configuration act on the same words. We check
the rules that keep this safe with two small Murphi models run by rumur,
before the table's RTL is finished. The message model
(``formal/table_messages.m``) lets every request to one table entry arrive at
any time. The pipeline model (``formal/table_pipeline.m``) moves one set
through the stages cycle by cycle with all its tables and only the stalls and
bypasses of the plan.

Running the models
------------------

``make model`` calls ``formal/run_models.sh``. The script copies each model
to ``build/model/``, or to the folder named by MODEL_DIR, sets its
constants, generates the verifier with ``rumur --threads 4``, compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of 300 seconds. It exits
non-zero when a model reports an error or a deadlock, does not finish, or
cannot be built. Each run leaves its log in that folder as ``NAME.log``,
with the counterexample trace when there is one.

``formal/run_models.sh faults`` builds the broken variants listed under
Broken variants and exits non-zero unless the verifier finds an error in
every one of them. These runs are built without symmetry reduction, so that
the flows keep their names through a trace.

We used rumur v2025.02.02 from the Debian package.

The message model
-----------------

The model holds one table entry, that is one way of one set, and everything
that reads or writes it:

* the SRAM word with its SEC-DED state (clean, single error, double error),
* the writes waiting for it, oldest first: pending-insert entries (learn,
  rebind) and update-queue entries (refresh, eviction, scrub),
* two lookups in flight, each between its read and its decision,
* the sweeper, with one read in flight,
* the ring slot of each flow, the health bits and the ring walk,
* flush, removal, addition and ring write from configuration, core time
  ticks and bit flips.

A lookup reads the entry through the overlay, so it sees the newest queued
word in place of the SRAM's. It then decides in the order of the plan:
pending-insert match, table hit on a healthy instance, ring. Every step of
every agent can happen at any time, so the model covers every delay between
a read and its decision, not only the pipeline's three cycles. The release
time becomes its purpose here: an issued write stays visible until no reader
holds a view, and the oldest write is released first.

Each write is a message to the entry, and the entry checks it on arrival
against what it holds. A message that the entry does not expect is an
error:

===========  ================================================================
Message      Expected when the SRAM word holds
===========  ================================================================
learn        anything; checked at allocation instead (see Properties)
rebind       anything; checked at allocation instead
refresh      the same flow and instance as the refresh
eviction     the word it was worked out from, still idle, or still the same
             double error
scrub        the word it was worked out from, with a last-seen no newer
             than the scrub's
flush        anything
===========  ================================================================

Size: two flows, two instances, two lookups, two pending-insert entries, one
update-queue entry, two bit flips into the entry, one ring write, one
removal, any number of additions and flushes, and two ages (seen at the
current tick, older than the timeout). A flush is allowed only while no
lookup is in flight, because a flush stops admission behind it. At this size
two learns, a learn and a rebind, a learn and a derived write, and two
derived writes all collide.

Left out: the thresholds of the update queue, which need the pipeline's
timing, and raw configuration writes to the table, which software owns.

The pipeline model
------------------

The model follows one set of two ways through the stages of the plan. A
cycle is one rule. In each cycle the bank scheduler, ECC, MATCH, DECIDE and
the sweeper act on the state left by the previous edge, and the edge then
moves every stage register, so a write allocated at DECIDE is seen from the
next cycle on.

=========  ===================================================================
Stage      Work in the model
=========  ===================================================================
ISSUE      a lookup takes the bank; otherwise the scheduler issues the
           oldest queued write or a sweep read
READ       the SRAM has been sampled at the edge before; a write landing at
           the edge after READ is kept aside as the word the read returned
ECC        overlay of the newest queued word of each way, correction, hit,
           age and victim rank; the ring slot is read
MATCH      health of the ring's instance
DECIDE     pending-insert match, table hit, ring, victim exclusion,
           allocation
=========  ===================================================================

The model reads the SRAM at ECC rather than at the edge after ISSUE. The two
agree except for a write that lands during READ, and that word is kept aside
in the READ stage. At most one write lands per cycle, so nothing else can
change the word between the two points. IN and HASH are a three-cycle delay
line for bubble requests: a request in cycle c empties ISSUE in cycle c + 4.
The flow or operation of a descriptor is chosen when it reaches ECC, because
nothing before ECC depends on it.

Each queued write has a wait count and, once issued, a release count. It is
visible to the overlay, the pending-insert match and the victim exclusion
from the cycle after its allocation until the third cycle after its issue,
and it is freed in the fourth. Writes issue oldest first, so writes to
one way reach the SRAM in the order they were made.

The tables and limits are scaled down:

=============================  ==========  ===========
Item                           Design      Model
=============================  ==========  ===========
ways of a set                  4           2
flows meeting in the set       any         3 or 2
pending-insert entries         8           2
pending-insert bubble at       6           2
update-queue entries           12          3
update-queue threshold         4           1
wait before a bubble request   16          2
release after issue            3           3
flush clear                    256         2
ages                           10 bits     now, at most half, above half
instances                      1,024       2
=============================  ==========  ===========

In one set the drop rule lets at most one old refresh per way into the
update queue per tick, so the scaled queue needs its threshold plus one entry
per way. With two entries the model fails the threshold property in a case
where a scrub is queued and both ways take an old refresh. The design's 12
entries come from a different count, the descriptors between IN and DECIDE
across all sets, which one set cannot show.

Profiles
~~~~~~~~

Checked in one run, the whole model does not finish in five minutes. An
earlier version with three flows and every event was stopped after 18
million states and 323 seconds. The script therefore checks it in seven
profiles that share its code and differ only in the events they allow. Every
profile contains all ordinary traffic, and the sweeper runs in every profile.

===========  =====  ======================================================
Profile      Flows  Events besides traffic
===========  =====  ======================================================
traffic      3      none; IN inserts no bubbles
drain        3      none; IN inserts bubbles, starvation is checked
binding      2      one ring write
health       2      one removal with its ring walk
errors       2      two bit flips into one way that holds an entry
flush        2      one flush
raw          2      two raw table writes, each of a flow's word or an
                    empty word
===========  =====  ======================================================

Bubbles only add empty cycles, and the environment can already leave any
cycle empty, so a profile without bubbles covers more orders of events, not
fewer. Only the drain profile needs them.

Left out:

* other sets, the other banks and the ring SRAMs' own cycles, so a queued
  write finds its bank free only in a cycle without a lookup,
* a sweep read's bubble request when its bank is behind schedule; instead the
  sweep read may go ahead of a queued write that has not yet waited two
  cycles, in any cycle,
* the output stage, the output buffer and back-pressure,
* table reads from configuration, and raw table writes of words with
  errors,
* the re-addition of a removed instance, and a removal combined with a ring
  write, errors or a flush in one run,
* more than one configuration descriptor in flight, and a second flush,
* a tick while a read is between ECC and DECIDE, and more than one tick while
  the write list holds entries; a tick is at least 102 cycles from the next,
* the ring walk's own timing; it rewrites every slot naming the removed
  instance in one step at any time after the removal,
* core reset and the time base.

Properties
----------

Both models check these properties, under the names the verifier prints:

=============================================  ===============================
Property                                       Checked as
=============================================  ===============================
binding never changes while the entry lives    "binding changed while the
                                               entry lives", "flow lost its
                                               binding while its entry lives"
no binding to a removed instance               "bound to an unhealthy
                                               instance"
a flow never has two entries                   "a flow never has two entries"
                                               (two ways, pipeline), "a flow
                                               never has two pending
                                               entries" (messages)
no write overwrites a newer one                the table above, and "learn
                                               overwrites an entry learned
                                               after its read", "rebind
                                               overwrites an entry learned
                                               after its read"
old refreshes always find an entry             "refresh of an old entry finds
                                               no free entry" (pipeline)
the pipeline drains                            "a queued write never issues"
                                               (pipeline, drain profile),
                                               drain mode (messages), and
                                               rumur's deadlock check
=============================================  ===============================

The binding property uses a ghost record per flow: the instance of its last
decision, kept while the table as the next read would see it holds the flow.
A removal of that instance clears it. Two kinds of decision are exempt,
because the plan lets their binding differ. One is a decision on a read taken
before the flow's entry died. The other is a decision on a read taken while a
double error hid the entry. A learn or rebind made by such a decision
still sets the record.

A learn or rebind may replace queued writes, so it cannot be checked against
the word it lands on. Each reader therefore carries a ghost flag that is set
when a learn or rebind of another flow is allocated to a way after its read.
Allocating a learn or rebind to a flagged way is an error, because it would
replace a newer entry.

In the message model a drain mode stands in for liveness. Once it is entered
no new work arrives, and every rule that can still fire removes work, so a
state from which the queue cannot empty has no rule left, and rumur reports
it as a deadlock. In the pipeline model, with bubbles, the oldest queued
write must issue within six cycles of reaching its wait limit.

Decisions made while writing the models
---------------------------------------

* A write counts as allocated after a read when it is allocated in the
  reader's ECC cycle or later. An allocation in the ECC cycle is registered
  at the end of it, so the overlay cannot show it.
* DECIDE sees every entry allocated before its cycle. The entry allocated by
  the descriptor directly ahead is written at the edge that starts the
  DECIDE cycle, so the pending-insert compare must take it from the register
  in that cycle (the bypass).
* In one cycle the lookup's allocation comes before the sweeper's. The
  sweeper sees it both for the drop rule and for the update-queue threshold.
* The write at the macro in a cycle counts as issued. A learn decided in the
  same cycle does not replace it and gets its own entry behind it.
* "Replaces a queued write" means that every write to the way that has not
  issued is removed and the new learn or rebind goes to the back of the
  order. This includes the rebind that replaces a pending-insert entry whose
  healthy flag is clear. Rewriting the entry in place would put the rebind
  ahead of a newer eviction to the same way, which the message model showed.
* The pending-insert match takes the newest entry of the flow. After a
  rebind of an issued entry, the older entry with the cleared flag is still
  visible, and the newer one must win.
* A rebind that finds no free pending-insert entry leaves RING_ONLY and keeps
  the table entry.
* The sweeper queues at most one write for each read, lowest way first, in
  the fourth cycle after the read, as a lookup does at DECIDE. When the
  update queue is at its threshold, or a write to the way was allocated
  after the read, the action is dropped, and the next read of the set finds
  what is left. The RTL does the same, with the queue's admission counted
  on entries that wait to issue (plan, Hazard rules). ``SWEEP_WAITS`` set to true lets the
  sweeper hold its actions while the queue is at its threshold instead.
* MATCH ranks ways by emptiness, then by age, with ties to the lower way.
* A double error loses the entry, unless a refresh or scrub worked out from
  an earlier read brings it back. When the entry is lost, a later packet of
  the flow is learned again from the ring, and we accept the change of
  binding that follows, as for any lost entry.
* in_ready is a register, but its next value already includes a FLUSH on
  in_data, so it falls at the edge that takes the FLUSH and no descriptor
  follows it into the pipeline. ``SLIP_BEHIND_FLUSH`` set to true lets one
  more descriptor in, as a plain ready register would.

Findings
--------

Each of the five findings has a switch in the models, named ``FIX_...``.
Set to false, the switch gives the rule as first planned, and
``run_models.sh faults`` shows the counterexample. The RTL implements the
rules below. Where it chose a cheaper rule than the one first proposed, the
models follow the RTL, and the section says why the RTL's rule is enough.

Rebind over a newer learn
~~~~~~~~~~~~~~~~~~~~~~~~~

A flow's descriptor hits its way while its instance is unhealthy and
rebinds that way. Between its read and its DECIDE, a new flow has taken the
same way as its least recently seen victim. The rebind replaces the new
flow's queued learn, and the new flow's pending entry is lost. Rule: the
victim exclusion also applies to a rebind. A rebind takes its way only
if no pending-insert entry of another flow holds that way. Otherwise the
descriptor leaves RING_ONLY with the ring's instance, and the table entry,
which is being replaced anyway, is not rewritten.
(``FIX_REBIND_EXCLUSION``, both models.)

Lookup directly behind a removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

MATCH reads the health of the ring's instance in the cycle in which a
removal of that instance is at DECIDE. The descriptor directly behind the
removal sees it healthy and leaves LEARNED on the removed instance, with a
pending-insert entry whose healthy flag is set. This breaks the ordering
that the interface promises. Rule: the health read at MATCH is bypassed with
a removal decided in the same cycle. (``FIX_RING_HEALTH_BYPASS``.)

Two entries after a double error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A refresh or scrub worked out before a double error is allocated after a
later packet of the flow has read the way as empty. That packet learns the
flow into another way, and the refresh or scrub then restores the old
entry, so the set holds the flow twice. Only a bit upset in the macro does
this. An error injected by a write is itself a write to the way, which
drops the older refresh.

Rule: the pending-insert match at DECIDE also covers a refresh or scrub of
the same set and signature that is the newest write for its way, and binds
like a table hit on that way. The packet leaves HIT with the instance of
that write and makes no refresh, because its way has been written since
its read. (``FIX_MATCH_RESTORING_WRITES``.)

Only a write made in the reader's ECC or MATCH cycle needs the match, since
the overlay shows any older one. The RTL therefore compares the descriptors
in ECC and MATCH with the refresh made at DECIDE and the scrub queued by the
sweeper in the same cycle, and carries the newest such write of the flow to
DECIDE, folded into the registered hit. Any other write to its way in those
cycles clears it. This takes three new 36-bit compares, plus one that the
pending-insert bypass already makes, instead of a compare with every
update-queue entry. The model looks for the write in the same way: a
refresh or scrub of the flow that is the newest write of its way, with the
way written since the read.

Without errors the rule changes no decision. The packet has read the same
entry in that way, and its refresh would be dropped anyway.

A second part was first proposed: a scrub is dropped when a pending-insert
entry of the same flow exists. The RTL leaves it out. Its sweeper queues a
write in the fourth cycle after its read or not at all, as a lookup does at
DECIDE, so a scrub from a read before the error is allocated before the
DECIDE of every packet that read the set after the error. Such a packet
sees the scrub through the overlay or matches it as above, and does not
learn the flow again. The second part is needed only with a sweeper that
holds its actions, as the model's sweeper first did. With ``SWEEP_WAITS``
set to true and no second part, the errors profile fails.

Flush with reads in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model first let two readers survive a FLUSH. One was a descriptor
accepted at the edge after the flush, the other a sweep read issued up to
the flush's DECIDE cycle. Both read the old words. A refresh from the first,
or an eviction or scrub from the second, was then allocated into the emptied
queue and landed after the clear, and a scrub brought back a flushed entry.
The rule first proposed: at its DECIDE a flush counts as a write to every
way for the descriptors in flight, so their refreshes are dropped, and it
discards the sweeper's read and held results, including a read issued in
the flush's DECIDE cycle.

The RTL already met the rule's purpose and was not changed:

* in_ready falls at the edge that takes a FLUSH (see Decisions made while
  writing the models), so no descriptor is in flight behind it and there is
  no refresh to drop. We removed the model's marking of such descriptors,
  which never had one to act on.
* The clear starts at the edge after the flush's DECIDE and halts the
  sweeper. In the first clear cycle every stage of the sweeper is emptied,
  a read issued in the DECIDE cycle included, and its write is blocked. A
  write that the sweeper queues in the DECIDE cycle is emptied with the
  update queue.

Descriptors ahead of the flush allocate their writes before its DECIDE.
The flush empties those still queued, and the clear overwrites those that
have issued. (``FIX_FLUSH_DROPS_READS`` in the pipeline model, where it now
covers the sweeper only, and ``FIX_FLUSH_DROPS_SWEEP`` in the message
model.)

Lookup right behind a raw write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TABLE_WRITE_RAW is allocated at its DECIDE, which is the ECC or MATCH
cycle of the two descriptors accepted right behind it. Their overlay cannot
show the queued word. A packet of the written flow among them misses,
learns the flow into another way, and the set holds it twice. The match at
DECIDE covered refreshes and scrubs only. Rule: a raw write of a flow is
matched in the same way, and the packet leaves HIT with the written
instance and makes no refresh. (``FIX_MATCH_RAW_WRITES``, pipeline model,
raw profile.)

The RTL corrects the raw word with the way 0 decoder in the write's own ECC
cycle and carries it to DECIDE, so a single error is matched corrected, and
a word with a double error or no instance holds no flow. The model writes
clean words and empty words only.

In the raw profile software writes a flow only where the table does not
hold it and while no lookup of that flow is ahead of the write, and the
write sets the flow's binding to the written instance. The two descriptors
behind the write keep the rest of their read. A hit on the entry that the
write replaces is exempt from the binding check, as is every decision on a
read taken before the entry died. A learn or rebind of another flow may take
the written way and replace the raw word. The Interface of the load
balancer slice allows both (Concurrent requests), and the model does not
flag them.

Release time
~~~~~~~~~~~~

With the release time at 3 or 1 cycles every profile passes, at 2 the
traffic profile passes, and at 0 the model fails. One cycle is enough,
because a read issued before the write captures the word through the overlay
at ECC. Every entry that DECIDE must still see was allocated in or after the
reader's ECC cycle, so it cannot have issued and been freed yet. We keep
three cycles as planned. The two spare cycles cover a retiming stage or a
later overlay.

Bench cases
-----------

The cases below turn each counterexample into top-level stimulus. A
descriptor accepted at edge e is at ISSUE in cycle e + 2, samples its bank
at edge e + 3, is at ECC in cycle e + 4 and at DECIDE in cycle e + 6, and
leaves at edge e + 8 with out_ready high. A queued write issues in the first
cycle after its DECIDE in which no descriptor of its bank is at ISSUE. A
bench therefore holds a write back by sending descriptors of the same bank
and releases it with a cycle of in_valid low or a descriptor of another bank.

"One set" means flow keys whose hash under the default key gives the same
bank and row and different signatures. The bench finds them by searching
keys with its own hash function. Instances X and Y are healthy unless
stated. Bit errors are injected by writing the macro model's memory array
directly.

hazard_two_new_flows
~~~~~~~~~~~~~~~~~~~~

From the victim exclusion. Set S is empty, and A and B are new flows
whose ring slots name X. in_valid is low at every edge not listed.

* edge 0: A. Its DECIDE is in cycle 6 and its learn issues in cycle 7.
* edge 2: B. Its ECC is in cycle 6, so its overlay cannot show A's learn,
  and at DECIDE in cycle 8 it must skip A's way.

Expected: A and B leave LEARNED on X, and after the drain TABLE_READ of S
shows them in different ways. Run it again with B at edge 1 and at edge 3.

hazard_same_set_next_cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the bypass at DECIDE. S is empty.

* edge 0: A (new).
* edge 1: B (new). At DECIDE in cycle 7 it must see the entry that A
  allocated in cycle 6.

Expected: A and B in different ways. In a second run B is replaced by a
second packet of A, which must leave PENDING with A's instance, and S then
holds A once.

hazard_release_window
~~~~~~~~~~~~~~~~~~~~~

From the release time. S is empty, and in_valid is low at every edge
not listed.

* edge 0: A (new). DECIDE in cycle 6.
* edge 3: B (new). ECC in cycle 7 shows A's learn through the overlay.
  DECIDE in cycle 9, learn issued in cycle 10, in the SRAM at edge 11.
* edge 5: B again. It holds the bank in cycle 7, so A's learn issues in
  cycle 8, after this packet samples the bank at edge 8. Its DECIDE is in
  cycle 11, one cycle after B's learn has issued.

Expected: A and B leave LEARNED in different ways, and B's second packet
leaves PENDING with B's instance. With no release time, B's second packet
takes A's way and B ends up in two ways.

hazard_refresh_after_replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the drop rule. Set tick_select to 4. Learn A into S, and after one tick
learn three more flows, so that S is full and A is the least recently seen.
After one more tick:

* edge 0: C (new). Its DECIDE in cycle 6 takes A's way.
* edge 1: A. Its ECC in cycle 5 still shows A's entry, so it leaves HIT
  and works out a refresh, which must be dropped.

Expected: C LEARNED and A HIT. After the drain TABLE_READ shows C in A's old
way and no word holding A, and A's next packet leaves LEARNED.

hazard_learn_at_line_rate
~~~~~~~~~~~~~~~~~~~~~~~~~

From the bubble rule. A is new in S, in bank b.

* edge 0: A. Its learn is made in cycle 6.
* edges 1 to 40: flows of bank b that hit, one every edge.

The learn finds no free cycle in bank b. Expected: in_ready goes low for one
cycle once the learn has waited 16 cycles, and the learn's write appears on
bank b's macro within 5 cycles of that, no later than cycle 28. A's later
packets leave PENDING and then HIT with A's instance.

hazard_rebind_meets_learn
~~~~~~~~~~~~~~~~~~~~~~~~~

From the finding "Rebind over a newer learn". Learn A on X, and after one
tick learn B, D and E into S on Y, so that S is full and A is the least
recently seen. Send HEALTH_REMOVE X and wait until STATUS_READ shows that
the walk has ended. A's ring slot now names Y while its entry still names X.

* edge 0: C (new, ring slot naming Y). Its DECIDE in cycle 6 takes A's way.
* edge 1: A. Its ECC in cycle 5 shows its own entry on X, now unhealthy.
* edges 2 to 12: B, D and E in turn, so that C's learn waits for its bank.

Expected: C LEARNED on Y and A RING_ONLY on Y. C's next packet leaves PENDING
or HIT on Y, and TABLE_READ shows C in A's old way. Under the rule as first
planned, A leaves REBOUND, C's learn is lost and C's next packet leaves
LEARNED again.

hazard_removal_then_new_flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the finding "Lookup directly behind a removal".

* edge 0: HEALTH_REMOVE X.
* edge 1: A, a new flow whose ring slot names X. Its MATCH is in cycle 6,
  the removal's DECIDE cycle.

Expected: A leaves NO_HEALTHY with out_instance 0x7FF, and no entry for A is
written.

hazard_double_error_between_packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the finding "Two entries after a double error". Learn B into S, which
is otherwise empty, and wait one tick.

* edge 0: B. It samples its bank at edge 3, leaves HIT and makes a refresh
  in cycle 6.
* cycle 3, between edges 3 and 4: flip two bits of B's word in the macro
  model.
* edge 1: B. It samples at edge 4 and sees its way empty. Its ECC in cycle
  5 comes before the refresh.

Expected: both packets leave HIT with B's instance, and after the drain
TABLE_READ shows B in one way only. Run ``upset`` does this for each way of
one set in each bank, with B in ways 1 to 3 written raw so that way 0 is
empty. Before the fix the second packet left LEARNED, and with B in ways 1
to 3 the set then held B twice.

hazard_flush_then_hit
~~~~~~~~~~~~~~~~~~~~~

From the finding "Flush with reads in flight". Learn A into S and wait one
tick.

* edge 0: FLUSH, with in_valid held high and A on in_data from edge 1.
* edge 1: A, taken if in_ready is high. It would read S before the clear
  and leave HIT with a refresh due.

Expected: A is not taken at edge 1, after the clear TABLE_READ of S shows
four empty ways, and A's next packet leaves LEARNED. Run ``flushrace`` does
this in each bank and counts the descriptors taken behind a FLUSH (figure
slipped_behind_flush, 0).

hazard_flush_during_sweep
~~~~~~~~~~~~~~~~~~~~~~~~~

From the same finding. Learn a flow into way 0 of every row of bank b and
inject a single-bit error into each of those words. Then leave bank b
without lookups.

* edge 0: FLUSH. Between the injection and the flush's DECIDE in cycle 6,
  the sweeper reads rows of bank b with single errors.

Expected: after the clear, way 0 of every row of bank b is empty. Repeat with
the FLUSH at several delays after the injection. Run ``flushrace`` does this
with errors flipped in the macros without a write.

hazard_scrub_meets_learn
~~~~~~~~~~~~~~~~~~~~~~~~

From the drop rule in the message model (DR-5). Fill every row of bank b
with four flows so that way 0 is the least recently seen, and inject a
single-bit error into way 0 of each row.

* edges 0, 2, 4 and so on up to 510: one new flow for each row of bank b,
  in row order, with in_valid low at the odd edges so that the sweeper gets
  cycles in bank b.

Each new flow takes way 0 of its row, some of them while the sweeper holds a
scrub for that word. Expected: after the drain, way 0 of every row holds its
new flow, and each new flow's next packet leaves HIT.

hazard_lookup_behind_raw_write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the finding "Lookup right behind a raw write". S is empty, X is a new
flow of S and Y a healthy instance that X's ring slot does not name.

* edge 0: TABLE_WRITE_RAW of X on Y into way 1 of S. Its DECIDE is in
  cycle 6.
* edge 2: X. Its ECC is in cycle 6.

Expected: X leaves HIT on Y, and after the drain TABLE_READ shows X in way 1
only. Repeat with X at edges 1, 3 and 4, and with a single-bit error in the
raw word. Before the fix X left LEARNED at edges 1 and 2, and S then held X
twice.

Broken variants
---------------

``run_models.sh faults`` runs each of these and must see it fail:

===============================  ===============================  =========================================  =========
Run                              Switch                           Reported                                   States
===============================  ===============================  =========================================  =========
fault_messages_release           FAULT_RELEASE_AT_ISSUE           flow lost its binding while its entry      1,085
                                                                  lives
fault_messages_exclusion         FAULT_NO_EXCLUSION               learn overwrites an entry learned after    339
                                                                  its read
fault_messages_drop              FAULT_NO_DROP                    eviction of a double error lands on a      10,633
                                                                  rewritten word
fault_messages_pending_match     FAULT_NO_PENDING_MATCH           binding changed while the entry lives      2,412
fault_pipeline_release           RELEASE = 0, traffic             a flow never has two entries               2,037
fault_pipeline_exclusion         FAULT_NO_EXCLUSION, traffic      learn overwrites an entry learned after    1,542
                                                                  its read
fault_pipeline_drop              FAULT_NO_DROP, traffic           refresh lands on a different entry         102,842
fault_pipeline_bypass            FAULT_NO_BYPASS, traffic         learn overwrites an entry learned after    6,205
                                                                  its read
fault_pipeline_bubble            FAULT_NO_BUBBLE, drain           a queued write never issues                65,060
fault_pipeline_slip              SLIP_BEHIND_FLUSH = true, flush  refresh lands on a different entry         112,317
fault_pipeline_sweep_waits       SWEEP_WAITS = true, errors       a flow never has two entries               934,504
===============================  ===============================  =========================================  =========

The last two take away what the RTL relies on in place of a rule first
proposed: a FLUSH that stops admission at its own edge, and a sweeper that
never holds its actions.

The same command also checks that each finding's rule as first planned
fails:

===============================  ===============================  =========================================  =========
Run                              Switch set to false              Reported                                   States
===============================  ===============================  =========================================  =========
plan_messages_rebind             FIX_REBIND_EXCLUSION             rebind overwrites an entry learned after   266,058
                                                                  its read
plan_messages_flush              FIX_FLUSH_DROPS_SWEEP            eviction of a double error lands on a      15,383
                                                                  rewritten word
plan_pipeline_rebind             FIX_REBIND_EXCLUSION, health     rebind overwrites an entry learned after   678,926
                                 with three flows                 its read
plan_pipeline_ring_health        FIX_RING_HEALTH_BYPASS, health   bound to an unhealthy instance             8,544
plan_pipeline_restore            FIX_MATCH_RESTORING_WRITES,      a flow never has two entries               1,141,113
                                 errors
plan_pipeline_flush              FIX_FLUSH_DROPS_READS, flush     eviction lands on a live entry             167,185
plan_pipeline_raw_write          FIX_MATCH_RAW_WRITES, raw        binding changed while the entry lives      6,171
===============================  ===============================  =========================================  =========

The rebind finding needs a third flow to hold the other way, so its run uses
the health profile with three flows. The checked health profile has two
flows and does not reach that case. There the rule rests on the message model
and on this run.

The verifiers run with four threads, so the number of states explored
before an error differs a little from run to run.

Results
-------

We ran ``formal/run_models.sh`` and ``formal/run_models.sh faults`` on the
build machine (15 cores, 4 threads for each verifier) with the models as
they follow the RTL: the restoring-write match with raw writes, a sweeper
that does not hold its actions, and no descriptor behind a FLUSH. The
models were those of commit 861e56f with the raw profile added (Design
review, CL-5). Both exited with status 0, and all 18 broken variants above
were caught.

=================  ==========  ==========
Run                States      Seconds
=================  ==========  ==========
messages           9,555,018   112
pipeline_traffic   701,794     23
pipeline_drain     821,243     23
pipeline_binding   1,246,856   32
pipeline_health    1,783,242   48
pipeline_errors    2,410,960   56
pipeline_flush     438,950     10
pipeline_raw       4,662,767   126
=================  ==========  ==========

The first six pipeline profiles explore the same states as before the raw
writes were added. The whole check took about 9 minutes and the faults
about 4. The pipeline model's seven verifiers took 318 s together.

We also ran every pipeline profile with the release time at one cycle, and
the traffic profile at two cycles (pass) and at zero (fail, "learn
overwrites an entry learned after its read"), with three threads:

=================  ==========  ==========  ==========
Profile            3 cycles    1 cycle     0 cycles
=================  ==========  ==========  ==========
traffic            pass        pass        fail
drain              pass        pass        not run
binding            pass        pass        not run
health             pass        pass        not run
errors             pass        pass        not run
flush              pass        pass        not run
=================  ==========  ==========  ==========

With an update queue of two entries instead of three, the errors profile
fails "refresh of an old entry finds no free entry", which is the case
given under The pipeline model.

The models check no RTL. The bench runs ``upset`` and ``flushrace``, which
together make the run ``inflight``, turn the last two findings' cases into
stimulus and pass on the RTL. We did not
check the other bench cases against the testbench, and their cycle numbers
follow the plan's timing.

Surviving mutants of the update queue
-------------------------------------

This section describes the draw on the queue of e5148f9, before the sweep
entries. On the present RTL sign-off's draw leaves mutants 0 (all: the
sweep flag of the other entry inverted when the sweeper fills a lower
entry) and 24 (all: one pair of the write candidates' age comparison
stuck), and 92 (entry 10's young flag inverted in the bubble term), 94
(entry 1's due flag inverted), 101 (entry 9's wait count running while it
does not wait, the counterpart of 97 below) and 109 (a wait count's
increment held, the counterpart of 107) in control. None of them has a
bench check or a proof yet, and the miter below still has the queue's
earlier ports.

Four mutants of ``rtl/slb_update_queue.sv`` in sign-off's control draw
survive the bench on the queue with the bubble counted on waiting entries
and young refreshes that expire. Each mutant in the netlist changes one
entry, which the patches copy. A mutant that can change the block's ports
gets a bench check. One that cannot is checked against the queue itself,
from reset, under the rules by which ``slb_table`` drives the queue. A
proof makes the mutant equivalent, and a trace is a run of the queue's
ports on which the mutant differs.

=======  ==========================================  =====  =================================
Mutant   Change                                      Entry  Outcome
=======  ==========================================  =====  =================================
92       young inverted in the wait bubble term      10     survivor, no bench case
97       entry_waiting stuck at 1 as the condition   5      proved equivalent
         of the wait count's increment
107      the wait count's increment is 0             7      survivor, no bench case
110      flush stuck at 1 in expired_dropped, so     all    killed by run ``linerate``
         no expired refresh is counted
101      wait_bubble raised at any wait count of     3      killed by run ``linerate``
         an old write (the check's bad input)
=======  ==========================================  =====  =================================

Mutant 110 is killed by the young refresh phase of run ``linerate``. At
tick_select 4 the line-rate flow's first hit after each boundary queues a
young refresh, which never finds bank 0 free, expires and is dropped, and
the next hit queues another. With at most two refreshes waiting DECIDE
drops none, so the phase requires counter 14 to rise within 300 cycles.
Before this phase no run of the sign-off set dropped an expired refresh,
which left the queue's drop branch uncovered.

``make mutant-proofs`` applies ``tests/cases/mutant_uq_97.patch`` to a copy
of the queue, renames the copy's module, and runs
``formal/mutants/uq_miter.sv`` on the pair with SBY in prove mode, one
``abc pdr`` run with a limit of 900 s. It prints the result, the engine,
the depth of a trace and the time, and writes a trace as a cycle table. It
exits non-zero when a check cannot run or ends undecided. ``make
mutant-proofs-case`` runs mutant 101, which the bench kills, and fails
unless the check finds its trace. The tools are Yosys 0.69 with its
built-in ``read_slang``, SBY 0.68 and the ABC of that Yosys.

The miter holds the queue and the mutant side by side on the same inputs.
Registers without reset start at any value, independently in the two
copies. From the second cycle on it asserts that both show the same
allocate_index, entry_valid, entry_waiting, busy, open, raw_open,
wait_bubble and expired_dropped, and, for each valid entry, the same
entry_newest, entry_overdue, entry_expired, entry_set, entry_way and
entry_word, which is every output of the queue where the table reads it.
The entry registers sit behind clock gates, which the gate cell's
simulation model and ``formalff -declockgate`` turn into registers on clk
with the gate's enable, so that one step is one cycle.

The inputs are free except for these rules, each kept by the table:

====  ==============================================  ========================================
Rule  Assumption                                      Where the table keeps it
====  ==============================================  ========================================
R1    rst high in the first cycle, free later         Interface, Resets
R2    test_enable low                                 Interface, Scan shift
R3    issue only to candidates, candidates only to    ``slb_table.sv``, bank write candidates
      waiting entries except in the cycle after a
      reset or a FLUSH
R4    every candidate protected                       ``slb_table.sv``, entry_chosen
R5    replace only with supersede                     ``slb_decide.sv``
R6    supersede without replace is an allocation      ``slb_decide.sv``, ``slb_table.sv``
      with allocate_newest high and the write's set
      and way
R7    allocate_newest low only with a supersede of    ``slb_table.sv``
      the allocated set and way
R8    an allocation while the queue is not open is    ``slb_decide.sv`` and ``slb_sweeper.sv``
      DECIDE's refresh of an old entry                (the sweeper and raw writes wait for an
                                                      open queue, a young refresh is dropped)
R9    allocate_young only with DECIDE's refresh       ``slb_table.sv``
====  ==============================================  ========================================

There is no rule that allocation waits while the queue is busy or full,
since DECIDE queues an old refresh whatever the occupancy. In every state
some input meets all the rules, so no proof is vacuous.

=======  ==================  =======  =================  =====
Mutant   Result              Engine   Depth              Time
=======  ==================  =======  =================  =====
97       proved equivalent   pdr      unbounded          130 s
101      trace (case)        pdr      5                  5 s
=======  ==================  =======  =================  =====

Depth is the cycle of the failing assertion, reset being cycle 0. Mutant
97 lets entry 5's wait count run while the entry does not wait. Every use
of the count is qualified by entry_waiting, and an entry starts waiting
only through an allocation, which clears the count, so the mutant is
equivalent and leaves the survivor list.

Mutants 92 and 107 can change the ports. Mutant 107 holds entry 7's wait
count, so an old write there never asks for its bubble and a young
refresh there never expires. Mutant 92 makes an old write in entry 10 ask
for no bubble and a young refresh there ask for one. Both need a write
that still waits 16 cycles in a high entry on a bank read in every cycle.
The twelve runs take entries 7 and 10 only in the old refresh burst of
run ``linerate``, where the queue is busy and the bubbles of the
occupancy reach bank 0 before the entry's own wait ends. A high entry is
now easier to reach, because issued entries keep their place for three
cycles without counting as waiting. A lookup of another bank frees bank
0 in its ISSUE cycle, however, so the older bank 0 writes that must keep
entry 7 waiting have to be learns in the pending-insert table, which take
those cycles first. A directed sequence of this kind has not been found
yet, and mutants 92 and 107 stay listed survivors.

Scan output mutant
------------------

Sign-off mutant 20 holds the test_mode pin of chain 2's scan output gate
(``g_scan_out[2].u_scan_gate.u_and``, pin B) at 0. In the RTL the chain
ends are tied low and are stitched to the last flop of each chain only in
layout, so the gate's output is low whatever test_mode does, and the mutant
changes nothing at the RTL's ports. The sign-off's own analysis cuts out
library cells, which leaves the gate's output free, so the mutant survives
there at all three levels.

``make mutant-proofs`` runs ``formal/mutants/run_scan_mutants.sh 20``. The
script applies ``tests/cases/mutant_slb_20.patch`` to a copy of
``rtl/slb.sv``, renames the copy's module slb_mut and compares the two
blocks in ``formal/mutants/scan_miter.sv`` with SBY in prove mode (one
``abc pdr`` run, 900 s limit). All inputs are free in every cycle, test_mode
and scan_en included, both clocks run freely, and the 16 scan outputs are
compared from the first cycle. The other outputs are not compared: the
patch changes one pin of the chain 2 gate, whose output is scan_out[2] and
is read by nothing else in the block, so the rest of the two blocks is the
same logic on the same inputs. The SRAM macros are empty boxes, since no
scan output depends on them. ``make mutant-proofs-case`` runs the same
check on ``tests/cases/mutant_slb_chain_end.patch``, which ties chain 2's
chain end high, and fails unless the check finds a trace.

=================  ==================  =======  =====
Mutant             Result              Engine   Time
=================  ==================  =======  =====
20                 proved equivalent   pdr      5 s
chain end high     trace (case)        pdr      6 s
=================  ==================  =======  =====

The gate itself is tested on the routed netlist, where the chain ends are
connected. ``own-scan-shift`` shifts a pattern through every chain with
test_mode high, so each of the 16 gates must pass its chain's last flop,
and the release fault ``scan_gate_test_mode_low`` (the same pin held low on
chain 3) makes it fail. ``own-reset-xcheck-final`` holds test_mode low and
requires scan_out low in every cycle watched (Own checks, Scan shift, and
Reset and unknown outputs).

Block-level searches
--------------------

``make mutant-search`` runs ``formal/mutants/run_block_search.sh``, which
checks one copy of the block (``formal/mutants/slb_search.sv``) with SBY in
bmc mode, ``abc bmc3``, for the queue states that mutants of an earlier
draw needed (entry 7's bubble, a lookup while entry 9 waits), with entry
3's bubble as its case. The searches were written for the queue before the
bubble counted waiting entries only and have not been run on the present
one.

Port timing change
------------------

Commit 0db0016 reworks the clock gating of the input stage
(``rtl/slb_ingress.sv``) and the output buffer (``rtl/slb_egress.sv``) so
that in_valid, in_data and out_ready reach only register D pins and never a
clock-gate enable. Each module must keep its behaviour at its ports cycle
for cycle. The testbench accepts ranges for some timings, so we prove this
formally, each module against its version in the folded RTL (85cb43e).

==============  ===================  ======================================  ======================================
Module          Logic                Before                                  After
==============  ===================  ======================================  ======================================
slb_ingress     input register       gate on take                            gate on ready_q, D holds unless
                                                                             in_valid
slb_ingress     admission            occupancy_next and flush_hold_next      credit test per move on occupancy_q,
                                     tested                                  selected by take and credit_return
slb_egress      queue entries        gate on queue_push at the write         gate on s7_valid at the write pointer
                                     pointer
slb_egress      head register        gate on head_load                       gate on head_open, D holds unless
                                                                             head_load
slb_egress      data word            256 bits                                DATA_BITS, 256 by default
==============  ===================  ======================================  ======================================

Every gate also opens with rst, before and after.

Running the proofs
~~~~~~~~~~~~~~~~~~

``make port-proofs`` runs ``formal/ports/run_port_proofs.sh``. For each
module the script takes the previous version from git (commit 85cb43e, or
PORT_PREVIOUS), renames its module with the suffix ``_prev`` and places it
beside the current RTL in ``formal/ports/ingress_miter.sv`` or
``egress_miter.sv``. Both copies are read with the current package, clock
gate wrapper and gate cell model, and the script stops if any of these
differs from 85cb43e. Each miter is one SBY run in prove mode with
``abc pdr``, a limit of 900 s and one thread, the two modules side by side.
The script prints a line a module and exits non-zero unless both are
proved. A trace, a run that ends undecided (printed with the last frame
pdr reached) and a run that cannot start all fail it. The runs are left in
``build/ports``.

Both copies take the same inputs, which are free in every cycle, and every
output port is compared in every cycle from the one after the reset cycle:

==============  ==============================================================
Module          Compared ports
==============  ==============================================================
slb_ingress     in_ready, s0_valid, s0_config, s0_table_read, s0_ring_read,
                s0_data, event_bubble
slb_egress      out_valid, out_data, out_instance, out_status, credit_return
==============  ==============================================================

Reset and clock gates
~~~~~~~~~~~~~~~~~~~~~

rst is high in the first cycle and free after it, so a reset at any later
time is covered too. Registers without reset (s0_data, the queue entries and
the head register) start at any value, independently in the two copies.
Every one of them is loaded in the reset cycle, because every gate opens
with rst.

The clock gates are modelled as in the mutant proofs, with the gate cell's
simulation model (latch and AND) under ``formalff -declockgate`` and
``formalff -clk2ff -assume``, so that one step is one clock cycle and each
gated register is enabled by its gate's enable in that cycle. To check
this model we ran the miters once more in SBY's multiclock mode, which keeps
the latch and lets clk toggle freely, outside the target. The input stage
is proved there too (pdr, 14 s). The output buffer was not decided there:
pdr ended undecided after 3,000 s with 8 data bits and after 1,800 s with
one, and a BMC run with yices found no difference in 25 steps, which are 12
clock cycles after reset. Every case below gives a trace in that mode as
well, the longest at step 23.

test_enable is scan_en and is held low. With it free, both modules give a
trace (ingress at step 2, egress at step 3). In scan shift every gate is
open, and the new input and head registers hold through their D mux when
in_valid or head_load is low, while the old ones load at every edge. This
does not reach the silicon, because scan insertion puts the scan
multiplexer in front of D, so with scan_en high every chain register takes
its scan input in both versions. Capture runs with scan_en low (Interface,
Scan shift).

Narrowing
~~~~~~~~~

The input stage is checked at full width, 256 bits of in_data and s0_data
in both copies, because bits 108 and 3:0 are decoded.

The output buffer is checked with 8 data bits. The new module gets
DATA_BITS = 8. The previous version has no such parameter, so the script
substitutes in its copy the two port ranges ``[255:0]`` (s7_out_data and
out_data) with ``[7:0]`` and the 256 of ``WORD_BITS = 256 + 11 + 3`` with 8.
It stops unless it finds exactly these three places and no 255 or 256 is
left. out_instance and out_status keep their 11 and 3 bits, and the queue
keeps its 8 entries (OUTPUT_CREDITS = 9, as slb sets it), so a word is 22
bits and the control logic is untouched. In both versions the data bits only
pass through the queue entries, the head register and the port multiplexer,
and no control signal reads them. Every bit of out_data is therefore the
same function of the control and of its own bit of s7_out_data, and a
difference at 256 bits shows at 8 bits with that bit's input moved to one of
the eight.

Assumptions
~~~~~~~~~~~

There are none beyond reset and test_enable. In particular credit_return,
the bubble requests and the busy inputs of the input stage, and s6_valid,
s7_valid and out_ready of the output buffer, are free. The proofs thus also
cover runs that the block never makes, such as credits returned with none
held, which wrap the occupancy count, and words into a full output buffer,
which wrap its queue count at 16.

The output buffer's new entry write needs no assumption either. A word that
is not pushed reaches the head or the port, which the buffer allows only
while its queue is empty (the head is valid whenever the queue holds a
word). With the queue count at zero the write pointer equals the read
pointer, no pop moves either one, and the next push writes the same entry
again before it is read. The proof confirms that the extra write is never
seen at the ports.

Results
~~~~~~~

==============  ==========  ==================  =======  =========
Module          Data bits   Result              Engine   Time
==============  ==========  ==================  =======  =========
slb_ingress     256         proved equivalent   pdr      2 s
slb_egress      8           proved equivalent   pdr      170 s
==============  ==========  ==================  =======  =========

The output buffer took 235 s in a second run with the machine loaded,
within the limit of 900 s. Outside the target we also tried other widths
of the output buffer with the same miter:

==========  ==================================  =========
Data bits   Result                              Time
==========  ==================================  =========
1           proved equivalent                   76 s
8           proved equivalent                   153 s
32          proved equivalent                   516 s
256         undecided, pdr at frame 16          3,600 s
==========  ==================================  =========

The full width is therefore covered by the narrowing argument above, not by
a run of its own.

Bad inputs
~~~~~~~~~~

``make port-proofs-case`` applies each patch ``tests/cases/port_NAME.patch``
to a copy of the new module and runs the same check against the previous
version. It fails unless every case gives a trace. Steps count from the
reset cycle, which is step 0, and each trace is as short as a BMC run of the
same miter finds it.

=========================  ==========================================  =====  ===================
Case                       Change to the new module                    Step   Ports that differ
=========================  ==========================================  =====  ===================
ingress_flush_late         admission leaves out the FLUSH taken at     3      event_bubble
                           the edge
ingress_credit_late        admission tests occupancy_q without the     2      event_bubble
                           credit move of the cycle
ingress_hold_dropped       input register loads at every open edge     3      s0_data, s0_config
egress_head_hold_dropped   head register loads at every open edge      3      out_data
egress_entry_write_full    entry at the write pointer also written     12     out_status
                           in cycles without a word while the queue
                           is not empty
=========================  ==========================================  =====  ===================

In the FLUSH case a ring bubble request is pending at the FLUSH's edge, so
the mutant counts a bubble that the closed admission does not. The credit
case's shortest trace returns a credit while none is held. With credit
returns allowed only while a credit is held (a BMC run, not part of the
target), in_ready differs at step 11. It is still high in the cycle after
the ninth descriptor has taken the last credit. In the last case eight
words wait behind the head with out_ready low, and a cycle without a word
writes the entry at the write pointer, which is then also the read
pointer. The next pop shows that entry at the ports.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The output buffer at 256 data bits, and either module with another
  OUTPUT_CREDITS than 9.
* The output buffer with the gate cell's latch kept (multiclock mode)
  beyond 12 cycles.
* Scan shift, where the versions differ at the RTL as described above.
* The block around the two modules, and the netlists. Both modules are
  compared at their own ports, and the rest of the block is unchanged by
  the commit.
