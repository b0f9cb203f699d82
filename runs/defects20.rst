Base 2.0 defects: walk, sweep, refreshes, bubble runs, time base
==================================================================

Five defects of base 2.0 (commit 3cc3b64) were seen at the block's ports
or, for the time base, in a simulation with skewed synchroniser bits. Each
now has a test that fails on 3cc3b64 and passes on the mended RTL, and both
grades were laid out again from the mended RTL with the flow of 3cc3b64.
The same round restored three checks to what the requirements ask: the
throughput runs cross tick boundaries, level slb counts its SLVT share on
its final layout, and CI runs the coverage check.

Tests
-----

The four block tests stand outside sign-off's twelve runs and run with
``make bench-defects``; the time base test runs with ``make
timebase-restart``. Figures are from the bench build of ``run_bench.sh``.

============  ==========================================  ==========================  =============
Test          Checks                                      3cc3b64                     Mended
============  ==========================================  ==========================  =============
walkpoll      a STATUS_READ, then a HEALTH_READ, in       walk still running after    pass
              every cycle during a removal walk; the       13,001 cycles, both
              walk ends within 13,000 cycles
agewrap       every idle entry evicted before its age     73 of 128 evicted, 55       pass
              wraps, at timeout 767 (128 entries) and 3    wrapped; timeout 3 late
              (40), one flow a cycle on the bank
tickrate      worst 1,000 cycles across tick boundaries:  999, 763, 809, 796, 819     pass
              one flow at tick_select 8, 256 flows at 4,
              1,024 at 10, 10% first packets at 4 and 7
walkruns      no run of bubbles over five, worst window   7 runs of six, 868          pass, 885
              of the walk at least 880
restart       at most one tick across an rst_ts_n pulse,  2 ticks (1.0 ns), 3         pass, none
              bits up to one (1.0 ns) or two (0.833 ns)    (0.833 ns)
              edges late
============  ==========================================  ==========================  =============

Sign-off's throughput figures, from runs that now cross tick boundaries at
tick_select 4 to 10 (sign-off's bench build):

===========================  ========  =======
Figure                       3cc3b64   Mended
===========================  ========  =======
established_per_kcycle       766       1000
new10_per_kcycle             790       1000
linerate_per_kcycle          989       1000
===========================  ========  =======

Causes and mends
----------------

* Walk stopped by configuration. Every configuration descriptor in DECIDE
  took the walk's health port and held its slot pipeline, so a STATUS_READ
  in every cycle stopped the walk. A configuration descriptor reads no ring
  slot, so health reads, removals and drains now read their bit through the
  match port in the ring lookup's stage, with the existing bypass for a
  health write in DECIDE (5e22c14).
* Runs of six. A walk read behind the write buffer of its SRAM kept its
  bubble request until its own grant. Its wait now restarts when a hole
  reaches the SRAM (5e22c14). walkruns then showed no run over five but
  875 in its worst window: a chain rewritten in the flow's SRAM ends its
  pass there, next to the next chain's search, and two bursts of eight runs
  meet. The ring now keeps a budget of runs, four back to back and then one
  every 52 cycles, so no 1,000 cycles hold more than 24 (4e97b8d). The
  line-rate drain walk grew from 6,510 to 6,760 cycles, and its rate
  between polls from 885 to 890.
* Idle entries wrapping. A pass counted as behind only 128 ticks after its
  own start, so a row read early in a pass could wait two such spans. The
  sweeper now counts from the previous pass's start, at 64 ticks, and a
  behind read asks for its bubble after 8 cycles (444ccc2). The derived
  bound is 225 ticks between two reads of a row at tick_select 4, so an
  idle entry is evicted before its age reaches 992. Sweep figure 162 to 80
  ticks a pass.
* Refresh bubbles. The queue's busy flag counted lingering entries and
  took young refreshes up to the bubble threshold. Now only entries that
  wait to issue count, young refreshes, sweeper and raw writes are taken
  while fewer than three wait, and a young refresh that waits 16 cycles is
  dropped (8f6bb04). Counter 14 rises more (aging run: about 32,000 drops
  against 11,000).
* Time base restart. A restarting level now crosses with the count and
  masks ticks until the count has stood at zero for a clk_ts cycle
  (266c0c7).

Layout
------

Both grades were laid out from 4e97b8d with the stages and settings of
3cc3b64 (seed 1). Register count 10,565 (10,484 before: 66 for the
sweeper and the update queue, 10 for the run budget, 5 for the time base).
The flow's own figures at the end of the clock trim:

=========  =================  ===========  ==========
Grade      Synthesis cells    Setup (ps)   Hold (ps)
=========  =================  ===========  ==========
1.0 GHz    57,432             +50.0        +11.8
1.2 GHz    58,014             +38.7        +10.7
=========  =================  ===========  ==========

Both routed netlists are EQUIVALENT to the RTL (``make equiv``, ``make
g1200-equiv``). Both LEFs equal release 1.1's apart from comment lines.
Own checks: 7 of 7 at each grade, SLVT share on the final DEF 6.1% (1.0
GHz) and 12.3% (1.2 GHz).

Sign-off
--------

The first whole run of level slb on the mended RTL failed gatesim alone:

    fail synth/test=aging: fails from seed3: ... table audit set 114: way 0
    signature 8fc9bc776 last-seen 348 gives age 23 outside -2..6

The design was right. The reference model compares a flow's smallest
possible age, which is negative just after a hit, with the unsigned
timeout, so the comparison was unsigned and every young refresh counted as
old, whose write must land. Young refreshes were seldom dropped before; now
one that waits 16 cycles is dropped, and from this random start the model
expected one that the design dropped. With the comparison signed (e8d23de)
the aging run passes from seeds 1 to 6, and all twelve runs from three
random starts and all ones.

==========  =============  ============  ===========  ==========  =========
Level       Commit         Setup (ps)    Hold (ps)    Power (mW)  IR drop
==========  =============  ============  ===========  ==========  =========
slb         430c938        +51.7         +11.0        112.6       0.64%
slb_1200    430c938        +45.4         +10.9        135.8       0.77%
==========  =============  ============  ===========  ==========  =========

Both are SIGNOFF PASS with 30 checks (``--record``). Mutants 29 of 30 and
17 of 20 in control at both levels; survivors 20, 92, 97 (proved equivalent) and
107. Coverage: lines 99.7%, branches 99.8%.

Not done or open
----------------

* The clock latency files were not written again: gates differ by up to
  30.5 ps (1.0 GHz) and 50.9 ps (1.2 GHz) from the new layouts.
* The views' timing check still finds SS hold and minimum clock-to-output
  arcs up to 15.7 ps pessimistic against its 12 ps bound.
* Mutants 92 and 107 survive (update-queue entries 10 and 7 waiting 16
  cycles); the twelve runs reach those entries only in a burst that the
  bubbles drain first.
* The sweep's bound leaves 31 ticks for evictions dropped while the update
  queue is not open; traffic timed to drop them on purpose was not tried.
* The scaled Murphi model keeps the queue's earlier single threshold, and
  ``make mutant-search`` was written for the earlier draw and not run.
