Interface of the load balancer slice
====================================

The slice takes one 256-bit descriptor per clk_core cycle from the parser,
binds its flow to a service instance and passes it on to the chain
forwarding stage with that instance ID. This note gives everything that is
seen at the ports and in the programmable state, fully enough to verify
from. Numbers that verification needs are given here once.

Both speed grades of base 2.0 have this interface. They differ only in the
clk_core period (1.0 ns, and 0.833 ns in the 1.2 GHz grade); every figure in
cycles holds for both.

Ports
-----

================  =====  =====  ======  ==============================================
Port              Dir    Width  Edge    Use
================  =====  =====  ======  ==============================================
in_valid          in     1      west    descriptor offered by the parser
in_ready          out    1      west    slice accepts at this edge
in_data           in     256    west    descriptor
out_valid         out    1      east    descriptor or response offered
out_ready         in     1      east    forwarding stage accepts
out_data          out    256    east    descriptor as received, or a response
out_instance      out    11     east    bound instance, 0x7FF where none
out_status        out    3      east    how the binding was found
clk_core          in     1      south   core clock, 1.0 or 1.2 GHz
rst_core_n        in     1      south   core reset, active low, asynchronous
clk_ts            in     1      south   chip time base, 156.25 MHz
rst_ts_n          in     1      south   time base reset, active low, asynchronous
scan_en           in     1      south   scan shift enable
test_mode         in     1      south   test mode, bypasses the reset synchronisers
scan_in           in     16     south   scan chain inputs (bit 15 on clk_ts)
scan_out          out    16     south   scan chain outputs (bit 15 on clk_ts)
================  =====  =====  ======  ==============================================

All signal ports are sampled or driven on the rising edge of clk_core,
except the clocks, the resets and scan bit 15. In functional operation
scan_en and test_mode are 0. The synthesis parameter NUM_INSTANCES sets the
number of service instances (512 in this build, the lowest accepted value;
the run records give the reason).

Handshake
~~~~~~~~~

A transfer takes place at a rising edge of clk_core where valid and ready
are both high. in_ready and out_valid come from registers, each through one
gate with the registered core reset, so they change only at clock edges.
in_ready does not depend on in_valid, and out_valid does not depend on
out_ready in the same cycle. in_valid may fall, and in_data change, at an
edge that takes no transfer. Once out_valid is high, out_data,
out_instance and out_status hold until the transfer.

Descriptor
----------

===========  ====================================================
Bits         Field
===========  ====================================================
31:0         source IPv4 address
63:32        destination IPv4 address
79:64        source port
95:80        destination port
103:96       protocol
107:104      service-chain ID
108          configuration flag
255:109      opaque, passed through unchanged
===========  ====================================================

The flow key is bits 107:0, so one 5-tuple on two chains is two flows. A
data descriptor (bit 108 clear) leaves with out_data equal to in_data.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the edge of the input transfer to the edge of the
output transfer. It is 8 cycles when out_ready is high and no bubble
intervenes, and never more than 10 without contention at the output.
Descriptors leave in the order they arrived, responses included.

in_ready is low (a bubble) in these cases only:

* the output buffer has no free credit,
* a background SRAM access has waited 16 cycles, a write in a sweep entry 3
  cycles, or a sweep read 8 cycles in a bank behind schedule, or the shared
  update-queue entries refused a scrub (see Bubbles),
* six or more pending-insert entries are in use,
* four or more of the 12 shared update-queue entries hold writes that have
  not issued,
* the SRAM clear after a core reset or a FLUSH is running, and behind a
  FLUSH until its clear ends (after a FLUSH the next transfer can be taken
  at the 265th edge after the one that took it, unless another cause holds
  in_ready low),
* the core is in reset.

With established flows, out_ready high, the sweep on schedule and no ring
walk running, the slice accepts one descriptor every cycle. With 10% first
packets at full offered load it accepts at least 900 in 1,000 cycles.

A ring walk (after HEALTH_REMOVE or HEALTH_DRAIN) lowers that. The walk
reads ring words into a buffer of two words and takes one slot a cycle from
it, so it reads a word every four cycles while the lookups leave its SRAM
free. Words 16k to 16k+15 of every chain are stored in ring SRAM k.

With one flow at line rate whose lookups read one ring SRAM every cycle, a
walk read of that SRAM waits until the lookups have kept it from the SRAM
for 16 cycles in a row. IN then inserts a bubble in every cycle until the
first hole reaches the SRAM: five in a row, the time that the first hole
takes to reach ISSUE. The second hole grants the next word of the same
SRAM, for which the buffer has room, and the last three holes pass unused.
No run of bubbles is longer than five.

The ring also keeps a budget of runs: four may start back to back, and one
more every 52 cycles after that. A walk access without budget keeps
waiting. In any 1,004 cycles at most 4 + 20 = 24 runs start, so a window of
1,000 cycles, with a run cut at its start counted whole, holds at most 24
runs. In a window of 1,000 cycles with n runs of bubbles the slice accepts

    R = 1000 - 5 n

descriptors, so R is never below 880, whatever the ring holds. Without the
budget, a chain rewritten in the flow's SRAM could put its runs next to the
next chain's and give 25 runs in a window.

Each chain costs the walk 48 words of the other three SRAMs at 4 cycles
each, 192 cycles, and 16 words of the flow's SRAM in 8 runs of bubbles, the
first ones 26 cycles apart and then one every 52 cycles as the budget
allows. In the long run a chain therefore costs about C = 416 cycles, 8 x 52
for its runs. A walk that searches all 16 chains and rewrites one (one
programmed chain, with the other 15 holding no healthy slot) takes about
16 C and the rewrite, about 6,800 cycles. Averaged over a chain n = 8 x
1000 / C = 19.2, so R is about 904. While such a walk runs, the slice
accepts at least 880 descriptors in its worst 1,000 cycles and about 904 on
average.

Lookups spread over the four ring SRAMs leave the walk free cycles and see
few or no bubbles. A configuration descriptor other than RING_READ reads no
ring SRAM, so one that reaches ISSUE while a walk read waits grants it
early. That shortens or saves that run and shortens the walk by at most 21
cycles.

Whatever the input, a walk ends within 234,000 cycles. It reads each ring
word at most twice, once in the search and once in the rewrite, with at most
two more words when a search ends, 2,080 reads in all, and writes each word
at most once. A read is granted within 73 cycles (16 of waiting, up to 52
for the budget of runs, four for the first hole to reach ISSUE and one hole
for the write buffer ahead of it) and its four slots take four more, and a
write is granted within 72 cycles, so 2,080 x 77 + 1,024 x 72 = 233,888
cycles bound the walk. Configuration descriptors do not hold the walk,
since health reads, removals and drains read their health bit in the ring
lookup's stage.

Output status
-------------

====  ===========  ===============================================================
Code  Name         Meaning
====  ===========  ===============================================================
0     HIT          table hit on a healthy instance
1     LEARNED      miss, bound by the ring and queued for learning
2     PENDING      bound by a pending-insert entry of the same flow
3     REBOUND      hit (or pending match) on an unhealthy instance, rebound by the
                   ring and queued
4     RING_ONLY    bound by the ring but not learned: no free pending-insert entry
                   or no free way
5     NO_HEALTHY   no healthy instance could be named; out_instance is 0x7FF
6     CONFIG       response to a configuration descriptor; out_instance is 0x7FF
====  ===========  ===============================================================

Binding
-------

A flow is identified by its set index and 36-bit signature, both taken from
the keyed hash of the flow key. The binding of a data descriptor is decided
in this order:

1. A pending-insert entry of the same set and signature. If its instance is
   healthy the status is PENDING. If the instance was removed after the entry
   was made, the descriptor is treated as in step 2 with an unhealthy
   instance.
2. A table entry of the same set and signature. On a healthy instance the
   status is HIT. On an unhealthy one the descriptor is rebound by the ring:
   REBOUND with a rebind of that way, or NO_HEALTHY.
3. The ring slot of its chain. If that instance is healthy the descriptor is
   LEARNED into a free way, or RING_ONLY where none can be taken. If it is
   unhealthy the status is NO_HEALTHY.

LEARNED, REBOUND, RING_ONLY and NO_HEALTHY come only from the ring. A flow
keeps its instance while its table entry or pending-insert entry lives,
unless that instance becomes unhealthy. An entry ends when it is evicted as
idle, replaced as the least recently seen way of a full set by a new flow,
or cleared by a FLUSH or a core reset.

Hash
~~~~

The hash is a Toeplitz hash with a 161-bit key K. For output bit i
(0 to 53), h[i] is the XOR over j = 0..107 of key[j] AND K[i+j], where key is
the 108-bit flow key. The outputs are:

=======  ============================
Bits     Use
=======  ============================
1:0      bank
9:2      row
45:10    signature (36 bits)
53:46    ring slot
=======  ============================

The set index is {bank, row}. At reset K is the default key
0x0DAB4ADB44AB61D8482CE4A7A87471F61A1945797, the first 161 bits of the
usual 320-bit RSS test key (6D5A56DA 255B0EC2 ...), whose first bit is
K[160]. A key with a short period would make the hash bits repeat. The key is written with
KEY_WRITE while traffic is stopped, and a FLUSH must follow.

Table
~~~~~

The table has 4,096 entries: four banks (index bits 9:8) of 256 sets, four
ways a set. An entry is:

=======  ======================================
Bits     Field
=======  ======================================
35:0     signature
46:36    instance (0x7FF marks an empty entry)
56:47    last-seen time
63:57    check bits, (64,57) SEC-DED
=======  ======================================

An empty entry is stored as signature 0, instance 0x7FF and last-seen 0,
with its check bits.

Both SEC-DED codes are extended Hamming codes. The data bits are numbered
from 0 and placed, in order, at the Hamming positions that are not powers
of two (3, 5, 6, 7, 9, ...). Check bit k (k = 0, 1, ...) is the XOR of the
data bits whose position has bit k set. The last check bit is the XOR of
all other bits of the word, data and check bits together. For a table entry
the data bits are 56:0, check bits 0 to 5 are stored in bits 62:57 and the
overall parity in bit 63. For a ring slot the data bits are 10:0, check
bits 0 to 3 are stored in bits 14:11 and the overall parity in bit 15. A
word with a non-zero syndrome and odd overall parity has a single error,
which is corrected (an error in a check bit included). A non-zero syndrome
with even overall parity is a double error.

Ring
~~~~

Each of the 16 chains has 256 slots. A slot is 16 bits: instance in 10:0
and five check bits of a (16,11) SEC-DED code in 15:11. An unprogrammed
slot names 0x7FF. Four slots share a 64-bit ring word, slot k of a word in
bits 16k+15:16k. Ring word w (0 to 63) of chain c holds slots 4w to 4w+3.

Instances
~~~~~~~~~

Each instance has a health bit. At reset every instance below
NUM_INSTANCES is healthy. Instance IDs at or above NUM_INSTANCES, and
0x7FF, are always unhealthy.

Configuration
-------------

A descriptor with bit 108 set is a configuration request. It passes
through the pipeline like a data descriptor, takes effect in order with the
traffic around it, and its response leaves in its place in the output
stream with out_status CONFIG and out_instance 0x7FF. The response is the
request with the result code in bits 7:4 and, for a read, the read data in
bits 95:32. All other bits are returned unchanged.

=======  ==========================================
Bits     Request field
=======  ==========================================
3:0      operation
31:16    address
95:32    write data
=======  ==========================================

=====  ===============  ==============================================================
Code   Operation        Address and data
=====  ===============  ==============================================================
0x0    NOP              none; OK
0x1    HEALTH_ADD       address 10:0 instance; sets its bit
0x2    HEALTH_REMOVE    address 10:0 instance; clears its bit and starts the ring walk
                        (see Ring walk)
0x3    HEALTH_READ      address 10:0 instance; data bit 0 is the health bit
0x4    RING_WRITE       address 9:6 chain, 5:0 word; data holds four instances in bits
                        10:0, 26:16, 42:32, 58:48; check bits are added
0x5    RING_WRITE_RAW   as RING_WRITE, but the 64 data bits are stored as given
0x6    RING_READ        as RING_WRITE; data is the stored word, uncorrected
0x7    TABLE_WRITE_RAW  address 9:8 bank, 7:0 row, 11:10 way; the 64 data bits are
                        stored as given, through the update queue
0x8    TABLE_READ       as TABLE_WRITE_RAW; data is the word stored in the SRAM,
                        uncorrected and without queued writes
0x9    KEY_WRITE        address 1:0 word n; key bits 64n+63:64n (word 2: bits 160:128
                        from data 32:0; data bits 63:33 are ignored)
0xA    PARAM_WRITE      address 1:0 parameter (see Parameters); data is the value
0xB    PARAM_READ       address 1:0 parameter; data is its value
0xC    COUNTER_READ     address 4:0 counter (see Counters); data is its value
0xD    FLUSH            empties the table, the pending-insert table and the update queue
0xE    STATUS_READ      data bit 0 walk running, bit 1 clear running, bits 26:16 the
                        instance of the running walk (see Ring walk for when a walk
                        shows)
0xF    HEALTH_DRAIN     address 10:0 instance; keeps its bit set and starts the ring
                        walk (see Ring walk); flows bound to it keep it
=====  ===============  ==============================================================

Result codes: 0 OK, 1 BUSY (not done, try again), 2 ERROR (not done,
invalid). Every operation code is in use. KEY_WRITE to word 3, PARAM_WRITE
to address 2 or 3, PARAM_READ of address 3 and COUNTER_READ of counters 17
to 31 are answered ERROR. Address bits above those listed are
ignored. Range checks of written values use all 64 data bits. A read fills
bits 95:32 in every response, with 0 where the result is ERROR, and
STATUS_READ gives 0 in bits 26:16 while it shows no walk. HEALTH_ADD,
HEALTH_REMOVE and HEALTH_DRAIN of an instance at or above NUM_INSTANCES are
ERROR. HEALTH_ADD, HEALTH_REMOVE, HEALTH_DRAIN, RING_WRITE and
RING_WRITE_RAW are BUSY while a walk runs, and RING_WRITE and
RING_WRITE_RAW are also BUSY while an earlier ring write still waits for
its SRAM. TABLE_WRITE_RAW is BUSY when four or more shared update-queue entries are
in use or three or more hold writes that have not issued. A removal or a
drain of an instance that is already unhealthy is OK and starts no walk. PARAM_WRITE of a value out of range is ERROR and
changes nothing. ERROR and BUSY are checked in that order.

Ring walk
~~~~~~~~~

An accepted HEALTH_REMOVE of a healthy instance, and an accepted
HEALTH_DRAIN of a healthy instance, start a ring walk of that instance, the
walked instance W. A removal clears W's health bit in the same cycle; a
drain leaves it set. The walk visits the 16 chains in turn, and in each:

1. The first pass reads the chain from slot 0 up and stops at the first
   slot that counts as healthy for the walk. If it finds none, the chain is
   left as it is and the walk goes on to the next chain.
2. Otherwise the carry is loaded with that slot's instance, and the walk
   reads the chain from slot 255 down to slot 0. A slot that counts as
   healthy for the walk loads the carry with its instance. Each slot naming
   W is rewritten with the carry, that is the nearest slot above it that
   counts as healthy, wrapping round from slot 255 to the first pass's
   slot.

A slot counts as healthy for the walk when its instance is healthy and is
not W. The rule holds in the first pass, in the carry and in the test for a
chain with none. For a removal the second condition changes nothing, since W is
already unhealthy. A slot with a double error names 0x7FF, which is never
healthy. The walk corrects no error. A word that it rewrites keeps its other
slots as stored, double errors included, and the scrubber finds and counts
them after the walk.

Consequences for a drain:

* A chain in which no slot other than W's counts as healthy is left as it
  is, as a removal leaves a chain with no healthy slot. W stays healthy, so
  it still takes that chain's new flows.
* In such a chain a later removal walk of another instance X can write W
  into X's slots, because W is then the only healthy instance there. In
  every other chain no slot names W after its drain walk, so no later
  removal can copy W there.
* Flows bound to W keep it: a table hit or a pending-insert match on W
  leaves HIT or PENDING as before, until its entry ends (idle eviction,
  replacement as the least recently seen way, FLUSH, core reset).
* During the walk, a lookup whose ring slot still names W is bound to W
  (LEARNED), because W is healthy.
* A later RING_WRITE may name W again. HEALTH_REMOVE of W ends the drain:
  it clears W's bit, walks the ring again and rebinds W's flows (see
  Binding).

STATUS_READ shows a walk (data bit 0 set, W in bits 26:16) from the
cycle after the accepted removal or drain reaches DECIDE until one cycle
after the walk ends, the walk ending in the cycle after its last ring write
is granted. Every descriptor accepted after a STATUS_READ that shows no
walk therefore reads the final ring: after a drain it is never bound to W
by the ring, except in the chains above and through later ring writes.
A removal, a drain or a ring write accepted in the cycle in which
STATUS_READ still shows the ended walk is taken (it is not BUSY). Counter 16
counts the walks of both kinds as they end. A core reset ends a walk: the
ring is cleared to unprogrammed slots and every instance is healthy again.

Parameters
~~~~~~~~~~

=======  ===============  =====  =======  ========================================
Address  Name             Bits   Reset    Range
=======  ===============  =====  =======  ========================================
0        timeout          10     600      1 to 767 ticks
1        tick_select      5      17       4 to 23
2        num_instances    11     512      read only
=======  ===============  =====  =======  ========================================

Counters
~~~~~~~~

Counters are 32 bits, wrap, and clear only at a core reset. Output
counters count descriptors as they enter the output register.

=======  ==============================================================
Address  Counts
=======  ==============================================================
0        data descriptors out
1        HIT
2        LEARNED
3        PENDING
4        REBOUND
5        RING_ONLY
6        NO_HEALTHY
7        configuration responses
8        table single errors found by the sweeper
9        table double errors found by the sweeper
10       ring single errors found by the scrubber
11       ring double errors found by the scrubber
12       last uncorrectable ring slot: bit 15 valid, bits 11:8 chain,
         7:0 slot
13       entries evicted as idle
14       young refreshes dropped, at DECIDE or after 16 cycles in the update
         queue (a drop can be counted a few cycles late)
15       bubbles inserted by background requests
16       ring walks completed, removal and drain walks alike
=======  ==============================================================

Counters 10 and 11 count slots. With several double-error slots in one
word, counter 12 ends on the highest.

Time and aging
--------------

clk_ts drives a 24-bit Gray-coded count, which the core synchronises in
two stages and converts to binary. The 10-bit core time advances by one
each time bit tick_select of that count changes, so one tick is
2^tick_select clk_ts cycles (at least 16 cycles, 102.4 ns; in service
several milliseconds). A write of tick_select can advance the core time by
one tick.

The age of an entry is the core time less its last-seen time, modulo 1,024.
An entry whose age exceeds the timeout is idle. A hit whose last-seen
differs from the core time queues a refresh, a write of the same entry with
the current time. A refresh of an entry whose age is at most half the
timeout (a young refresh) is dropped and counted when three or more
shared update-queue entries hold writes that have not issued or no shared
entry is free.
It is also dropped once it has waited 16 cycles as the oldest queued write
of its bank. An older refresh is never dropped.

The sweeper reads every set of every bank in turn, in cycles that lookups
and writes leave free, and queues an eviction (an empty entry) for each way
that is idle or holds a double error, and a scrub (the corrected word) for
each way with a single error. An eviction takes a shared update-queue
entry when DECIDE leaves one open, and otherwise the entry that each bank
keeps for its sweep's evictions. A scrub takes a shared entry, and one that
is refused makes IN insert a bubble in every cycle until its row's next
read. So no stream of descriptors holds a row. Whatever the traffic, a row
is read again,
as many times as its ways need, within 256 ticks of its last read, so every
idle entry is evicted before its age reaches 1,024 while the timeout is at
most 767.

Sweep
~~~~~

Each bank has its own pass, which reads rows 0 to 255 of the bank in
order. A bank's next read is issued only after the previous one has been
judged and while the bank's sweep entry is free. Each read of a row queues at most one write, for the lowest way that
needs one, and the row is read again, before the pass moves on, while one of
its ways still needs a write. Every row is therefore
read in every pass, and an entry that is idle when its row is read is
evicted in that pass, unless a write to its way intervenes (see Concurrent
requests). Counter 13 rises once for each entry evicted as idle.

With traffic stopped, a bank reads one row every 5 cycles (one cycle for the
grant and four to judge the row and queue its write). An eviction takes one
more bank cycle for its write, and the four banks share one read stage,
which costs a bank up to two cycles a row. A pass that evicts a way in every
row therefore takes at most 256 rows at 8 cycles. A row with k ways to
write is read k times, so with traffic stopped every idle entry is evicted
within 2,048 k cycles of going idle, k being the most such ways in one row,
and counted once in counter 13. This bound holds at any clock period, since
it counts clk_core cycles and no tick is involved.

Concurrent requests
-------------------

Requests that meet on one set, way, ring word or instance resolve as below.

* Two new flows in one set, in consecutive cycles or further apart: each
  takes a different way. The second sees the first's pending-insert entry
  from the cycle after the first's DECIDE, and the victim choice skips every
  way that a pending-insert entry holds.
* Later packets of a flow still being learned match its pending-insert
  entry and leave PENDING with the same instance, also in the cycle right
  after its first packet. A pending-insert entry stays visible for three
  cycles after its write reaches the SRAM, so no read misses it.
* A rebind needs its way free of other flows' pending-insert entries, as a
  learn does. Where another flow's learn holds the way, the descriptor
  leaves RING_ONLY and nothing is queued.
* A learn or rebind to a way replaces any write still queued for that way.
  A refresh, eviction or scrub worked out from a read is dropped when any
  write to the same way was made after that read. Writes to one way reach
  the SRAM in the order they were made.
* A refresh and an eviction of the same entry from reads less than four
  cycles apart: the one from the earlier read wins and the other is dropped.
* A scrub and a learn into the same way: the learn wins, the scrub is dropped.
* A removal and traffic: descriptors behind the removal in the stream see
  the instance unhealthy. Descriptors ahead of it may leave HIT or PENDING
  on it.
* A ring walk and configuration: ring writes and health changes are BUSY
  while the walk runs. Lookups during a removal walk whose ring slot still
  names the removed instance leave NO_HEALTHY; during a drain walk they leave
  LEARNED on the drained instance. Flows with a table hit on a healthy
  instance leave HIT.
* A drain and traffic: flows with a table entry or pending-insert entry on
  the drained instance keep it, before, during and after the walk.
  Descriptors accepted after a STATUS_READ that shows no walk are bound by
  the final ring (see Ring walk).
* A ring write and traffic: descriptors that reach ISSUE after the write has
  reached the SRAM see the new slot; earlier ones see the old one. The
  order of those in between is free.
* A raw table write and traffic: it is queued like a refresh and takes
  effect when it reaches the SRAM. Lookups accepted after it bind from the
  raw word as from a table entry (see Binding), corrected where it has a
  single error and empty where it has a double error. A lookup accepted
  one or two cycles after the write has read its set before the write and
  differs as follows:

  - a hit on the raw word makes no refresh,
  - the entry that the write replaces can still give a hit,
  - a learn or rebind that it makes can take the written way, and then
    replaces the raw word.
* A key change: only with traffic stopped, followed by a FLUSH.

Bubbles
~~~~~~~

A background access (queued write, sweep read, ring walk access, ring
configuration write) waits for a cycle that the lookup leaves its SRAM
free. A queued write that has waited 16 cycles makes IN insert one bubble,
except a young refresh, which never asks for one and is dropped instead (see
Time and aging). The sweeper's evictions and scrubs go ahead of every
other queued write of their bank, in the order they were made, so young
refreshes and older writes never take their holes. An eviction in a bank's
sweep entry asks for its bubble after 3 cycles and takes the first hole of
its bank. A scrub that the shared
entries refused asks for a bubble in every cycle until the sweeper reads its
row again and judges it anew; DECIDE then empties and the shared entries
open within a few cycles.

A ring walk access or ring configuration write that the lookups have kept
from its SRAM for 16 cycles in a row makes IN insert a bubble in every cycle
until a hole reaches that SRAM, at most five in a row, within the ring's
budget of runs (see Throughput and latency). A walk with all 16 chains
programmed takes about 4,200 cycles at full load and about 7,900 with one
flow reading one ring SRAM every cycle, and never more than 234,000. That
flow then gets one run of five bubbles for every two walk reads of its
SRAM, since the second read takes a later hole of the same run.

A sweep read asks for a bubble only when its bank is behind schedule, which
it is from 64 ticks after the start of the bank's previous pass, and then
after every 8 cycles of waiting until it is granted. A bank that the
lookups read in every cycle then reads one row every 16 cycles, and the
eviction or scrub that a read queues there has issued and left the sweep
entry free before the next read's hole. Ring scrub
accesses never ask for a bubble.

Resets
------

rst_core_n alone
    The core reset is synchronised to clk_core for both assertion and
    release (two stages and one register). in_ready and out_valid fall at
    the edge at which the synchronised reset takes effect, so no transfer is
    taken while the core is in reset. Descriptors accepted earlier and not
    yet delivered are lost. After release the core clears all 20 SRAMs in
    256 cycles (empty entries, unprogrammed slots), with in_ready low. The
    pending-insert table, update queue, output buffer, parameters, key,
    health bits and counters return to their reset values. The time base
    keeps counting, and the core time restarts from 0.

rst_ts_n alone
    The count stops within two clk_ts cycles of rst_ts_n falling and holds
    while rst_ts_n is low, so the core time holds and nothing ages. After
    release the count restarts from zero. The core counts no tick from the
    reset until the count has stood at zero for one clk_ts cycle, so the
    restart gives no extra tick. No port is affected.

Scan shift
~~~~~~~~~~

With test_mode and scan_en high, both clocks run at 10 ns and the 16 scan
chains shift, chain k from scan_in[k] to scan_out[k]. Chain 15 holds the
clk_ts registers only. The reset synchronisers are bypassed.

scan_out is held low while test_mode is low, from reset on and whatever the
chain registers hold. While test_mode is high, scan_out[k] shows the end of
chain k, with or without scan_en. Each bit passes a library AND cell whose
other input is test_mode, and the last register of the chain is connected
to it in layout.
