Base 2.0: sweep entries for evictions
=====================================

On e5148f9 many established flows of one bank shut the sweeper out of the
update queue. After each tick every hit of those flows queued a young
refresh to their bank, which the lookups read in every cycle, so the
refresh could not issue, waited 16 cycles and was dropped. Three such
refreshes kept three shared entries waiting, so the queue was closed, and
DECIDE took the write port in the cycle after each drop for the next stale
hit. The sweeper's evictions and scrubs of every bank were refused and
their rows read again and again. A bank that no lookup reads never falls
behind in a way that asks for a bubble, so nothing broke the pattern, and
idle entries there wrapped unseen while the flows stayed young.

Test
----

``sweepshare`` (``make bench-defects``): timeout 767 at tick_select 4, 64
idle entries in bank 1 and 64 in bank 2, then 192 flows of bank 1 offered
in turn at one a cycle until every idle entry's age has passed 1,024 by 40
ticks, then 6,000 quiet cycles and a TABLE_READ of every way of the 128
sets. Built with ``run_bench.sh``, run at both periods.

==========  ====================================  ===================================
Period      e5148f9                               Mended
==========  ====================================  ===================================
1.0 ns      FAIL: 5 entries never evicted, one    PASS: none left, latest eviction 47
            still stored 355 ticks after going    to 69 ticks after going idle
            idle, counter 13 rose by 123
0.833 ns    FAIL: 5 never evicted, 345 ticks      PASS: none left (0 to 25 ticks)
==========  ====================================  ===================================

The failing lines on e5148f9 at 1.0 ns::

    ERROR cycle 121288: 5 of 128 idle entries never evicted, their ages wrapped: 0 in bank 1 (read by lookups in every cycle), 5 in bank 2 (read by no lookup)
    ERROR cycle 121288: counter 13 rose by 123, expected at least 128 for the idle entries

The mended runs at 0.833 ns and the e5148f9 runs are from the test's own
build, run by hand with ``+period_ns=0.833``; ``make bench-defects`` runs
it at 1.0 ns.

Mend
----

A first mend (8a960f1) gave each bank's sweep an update-queue entry of its
own with a full word, beside the 12 shared entries, used when the shared
ones are closed to the sweeper, with a bank's next sweep read granted only
while that entry is free. It passed every run; level slb_1200 passed a whole
sign-off on its layout (setup +41.8 ps, hold +12.1 ps) and level slb failed
only the record of its figures, which had moved. But it took the synthesized area from
20,898.7 to 21,252.9 um2, and the starting utilization with spares to
53.54% (1.0 GHz) and 53.42% (1.2 GHz), outside one point of 52% in the
fixed outline. Most of the area was the four words in the overlay and the
write candidates.

The landed mend (6db8eed) keeps the four sweep entries for evictions alone.
An eviction's word is always the empty entry, so a sweep entry holds its
row and way, its bank is fixed, and it is never a young refresh. A sweep
entry's write is due after 3 cycles of waiting, so in a bank that lookups
read in every cycle it has issued before the hole of the bank's next sweep
read and the bank keeps its 16-cycle cadence. Scrubs, which are rare, go
only to the shared entries; a refused scrub sets a flag of its bank that
makes IN insert a bubble in every cycle until the bank's next judged read,
which empties DECIDE and frees every bank, so the shared entries open.

====================================  ==========  ==========  ==========
Figure                                e5148f9     8a960f1     6db8eed
====================================  ==========  ==========  ==========
synthesized area, 1.0 GHz (um2)       20,898.7    21,252.9    20,993.4
synthesized cells, 1.0 GHz            57,432      60,217      57,972
registers, 1.0 GHz                    10,565      11,019      10,750
utilization with spares, 1.0 GHz      52.67%      53.54%      52.90%
utilization with spares, 1.2 GHz      52.75%      53.42%      52.77%
====================================  ==========  ==========  ==========

The twelve runs of the sign-off list give the same figures on 6db8eed as
on e5148f9 except refreshes dropped in aging (31,955 against 31,989, from
``run_bench.sh``).

Layout and sign-off
-------------------

Both grades were laid out anew from 6db8eed with the flow of e5148f9 (no
ECO, so there are no ECO scripts to keep). Both routed netlists are
EQUIVALENT to the RTL, and both LEFs equal release 1.1's apart from comment
lines.

==========  =======================  ============  ===========  ==========  =========
Level       Commit                   Setup (ps)    Hold (ps)    Power (mW)  IR drop
==========  =======================  ============  ===========  ==========  =========
slb         15050a5                  +95.6         +12.9        114.2       0.64%
slb_1200    7bf8d34                  +59.0         +15.9        135.3       0.76%
==========  =======================  ============  ===========  ==========  =========

Both are SIGNOFF PASS with 30 checks (``--record``; 7bf8d34 changes
documents alone after 15050a5). Mutants 28 of 30 and 16 of 20 in control at
both levels; survivors 20, 23, 92, 94, 101 and 109. Coverage of slb: lines
99.7%, branches 99.8%. Own checks: 7 of 7 at each grade, SLVT share 8.0%
(1.0 GHz) and 11.5% (1.2 GHz). CI dry run on a clean clone of 7bf8d34
with an empty HOME: 16 passed, 0 failed, 1,035 s.

Not done or open
----------------

* The update queue's mutant proofs (``make mutant-proofs``) were written
  for the queue's earlier ports and the earlier draw, and were not brought
  to the present queue or run.
* No test holds a scrub refused by the shared entries under load; the
  scrub bubble is exercised only where the ``errors`` run happens to meet
  a closed queue, which was not counted.
* The sweep bound's allowance for refused scrubs (about 100 in 31 ticks)
  is estimated from the bubble run and the re-read loop, not measured.
* sweepshare leaves only 5 to 7 of its 128 idle entries to the loaded
  phase, because the sweep evicts most of them while the 192 flows are
  learned.
