Base 2.0: sweeper writes first
==============================

On 790e63f a bank that lookups read in every cycle lost the holes that its
sweep asked for. A bank's write candidate register took the bank's oldest
waiting write and kept it until it issued. When a sweep read's eviction
went to the bank's sweep entry, older writes of the bank were still
waiting: young refreshes, which ask for no bubble, and the previous read's
eviction in a shared entry, which asks only after 16 cycles. The hole of
the sweep entry's bubble went to one of them, the sweep entry waited for a
later hole, and the bank's next sweep read, granted only while the sweep
entry is free, lost its own hole the same way. The bank read a row every
24 cycles on average instead of 16, so a full bank's pass outran the 256
ticks of the bound and idle entries wrapped unseen at timeout 767.

Test
----

``fullsweep`` (``make bench-defects``): timeout 767 at tick_select 4, 992
flows fill every way of bank 1 but one way in each of 32 rows, and from
just before the first goes idle 32 flows learned into the free ways are
offered in turn at one a cycle, with counter 13 read after every 1,000
descriptors, until every idle entry's age has passed 1,024 by 40 ticks.
After 6,000 quiet cycles every set of the bank is read and audited. The run
also checks the cadence: over the counter reads that lie wholly inside the
evictions, the bank must evict one entry every 17 cycles or faster (16
stated in the Interface, Bubbles, and one for the reads' edges).
``singlesweep`` runs the same with one hot flow, whose one young refresh at
a time leaves the shared entries open, so the evictions take shared
entries.

================  ==================================  ==========================  ============================
Run               790e63f                             6cf09f9                     5a4a214
================  ==================================  ==========================  ============================
fullsweep 1 ns    FAIL: 8 entries never evicted,      PASS: none left, evicted    PASS: as 6cf09f9
                  one stored 355 ticks after going    152 to 207 ticks after
                  idle, counter 13 rose by 984,       going idle, 16.1 cycles
                  24.4 cycles an eviction at worst    at worst (16.0 mean)
                  (23.8 mean)
fullsweep 0.833   PASS on idle entries (202 to 249    PASS: none left, 134 to     not run
                  ticks); cadence not run             180 ticks, 16.1 cycles
singlesweep 1 ns  not run                             FAIL: none left (160 to     PASS: none left (151 to
                                                      216 ticks), 18.1 cycles     206 ticks), 16.1 cycles at
                                                      at worst (16.5 mean)        worst (16.0 mean)
================  ==================================  ==========================  ============================

The failing lines on 790e63f at 1.0 ns::

    ERROR cycle 130095: 8 of 992 idle entries never evicted, their ages wrapped, in bank 1 (full, read by lookups in every cycle)
    ERROR cycle 130095: an idle entry was still stored 355 ticks after going idle, later than 256
    ERROR cycle 130095: bank 1 evicted one idle entry every 24.4 cycles from cycle 102858 to 104030, expected at most 17

At 0.833 ns a tick is 123 cycles, so the slow pass still fits in 256 ticks
on 790e63f. The idle-entry checks were run there with the test before its
cadence check was added. The 790e63f runs are from a build of the test
against that commit's RTL outside the tree.

Mend
----

Three mends were tried.

1. A bank with a sweeper write that had asked for its bubble picked among
   those writes alone, and displaced a candidate that was not one. It
   passed the twelve sign-off runs, but the mask sits in front of the
   candidates' age comparison and the synthesized area rose to 21,049.0
   um2, over the 21,034 um2 that keeps the starting utilization with
   spares within one point of 52%.
2. Every eviction went to the sweep entry, which became the oldest write of
   its bank when it asked for its bubble. A bank's next read then waits
   for its sweep entry in every case, and the aging run's 1,024 idle
   entries took 2,564 cycles against its bound of 2,048. Dropped.
3. Landed (6cf09f9, then 5a4a214): the sweeper's writes go ahead of every
   other queued write of their bank, in the order they were made. When the
   sweeper fills an entry, the age order makes it younger than the
   sweeper's earlier writes and older than every other entry, and in the
   next cycle the bank's candidate gives up its place, so the pick takes
   the new write. A shared entry keeps a flag of the sweeper's writes with
   its contents. The sweeper never writes a way that holds a queued write,
   so no two writes to one way change order.

On 6cf09f9 the candidate gave up its place even when the sweeper had
written it, so a newer eviction took the place and the hole of an older
one that had asked for its bubble. The older one, now overdue, took the
next sweep read's hole, and that read came 24 cycles after the last.
singlesweep, written after a search for a test of the new order, found
it: 18.1 cycles an eviction at worst. In 5a4a214 only a candidate that
the sweeper did not write gives up its place. A trace of bank 1 on
6cf09f9, cycles after a sweep read granted at 0::

    4   eviction E1 queued in shared entry 0, the bank's candidate by 12
    20  E1 asks for its bubble; eviction E2 of the next read (granted at 16)
        queued in shared entry 2
    22  the candidate gives up its place to E2
    24  E2 takes E1's hole
    28  the next read asks for its bubble; E1, overdue, is the candidate
    32  E1 takes the read's hole
    40  the read is granted, 24 cycles after the last

Synthesis of the same logic moves by tens of um2 with its formulation. The
landed mend first synthesized to 21,049.9 um2 with the flag in a register
of its own loaded from the queue's write port owner. Kept with the entry's
gated contents and set from DECIDE's allocation, it gives 21,015.8 um2.
The mend of the candidate's place, with the flag taken from the entries,
gave 21,027.7 um2 at 1.0 GHz but 21,074.5 um2 at 1.2 GHz, a starting
utilization with spares of 53.10% there, outside the one point. With the
flag held in each bank's candidate register beside the entry (5a4a214) it
gives 21,020.5 and 20,970.8 um2.

====================================  ==========  ==========  ==========  ==========
Figure                                790e63f     mend 1      6cf09f9     5a4a214
====================================  ==========  ==========  ==========  ==========
synthesized area, 1.0 GHz (um2)       20,993.4    21,049.0    21,015.8    21,020.5
synthesized cells, 1.0 GHz            57,972      58,758      58,168      58,411
registers, 1.0 GHz                    10,750      10,762      10,766      10,770
synthesized area, 1.2 GHz (um2)                               20,955.7    20,970.8
utilization with spares, 1.0 GHz      52.90%                  52.96%      52.97%
utilization with spares, 1.2 GHz      52.77%                  52.81%      52.84%
====================================  ==========  ==========  ==========  ==========

The twelve runs of the sign-off list give 790e63f's figures on 5a4a214
except refreshes dropped in aging (slb: 32,022 from ``run_bench.sh``; sign-off
figures in the table below) and the sweep run's bank 3 pass (81 ticks
against 80). The runs outside the list pass: walkpoll, agewrap, tickrate,
walkruns, sweepshare (47 to 69 ticks, as before), fullsweep and
singlesweep.

Layout and sign-off
-------------------

Both grades were laid out anew from 5a4a214 with the flow of 790e63f (no
ECO, so there are no ECO scripts to keep), after a first layout of
6cf09f9. Global routing ended without overflow and detailed routing
without violations at both grades. Both routed netlists are EQUIVALENT to
the RTL, and both LEFs equal release 1.1's apart from comment lines.

==========  ========  ============  ===========  ==========  =========  ===============
Level       Commit    Setup (ps)    Hold (ps)    Power (mW)  IR drop    aging refreshes
                                                                        dropped (790e63f)
==========  ========  ============  ===========  ==========  =========  ===============
slb         bddd657   +113.0        +9.2         113.3       0.64%      31,962 (31,882)
slb_1200    bddd657   +50.7         +12.2        135.3       0.76%      38,704 (38,751)
==========  ========  ============  ===========  ==========  =========  ===============

Both are SIGNOFF PASS with 30 checks (``--record``) on bddd657, which adds
the views, a plan sentence, the open items' figures and the layout
pictures to 5a4a214's
RTL and bench. Mutants at slb: 27 of 30, and 16 of 20 in control (one
proved equivalent); survivors 0, 20, 24, 92, 94, 101 and 109. At slb_1200:
27 of 30 and 16 of 20, the same survivors. Coverage: lines 99.7%, branches 99.8%. Own checks: 7 of 7 at each
grade, SLVT share 6.8% (1.0 GHz) and 11.5% (1.2 GHz). The layouts of
6cf09f9 had SIGNOFF PASS at both levels on f2f82a7 (setup +66.5 and +64.8
ps, hold +8.0 and +14.0 ps), before singlesweep found the candidate's
fault.

Not done or open
----------------

* Mutant 0 of the new draw inverts the sweep flag of the other entry when
  the sweeper fills a lower entry, which puts the new write behind
  non-sweeper writes in higher entries. It survives the sign-off list, and
  singlesweep also passes with it on 5a4a214 (the inversion applied to the
  RTL by hand); on 6cf09f9 singlesweep left 327 idle entries with it. The
  candidate's place now goes to the new sweeper write whatever the order,
  which hides the inversion unless a non-sweeper write waits outside the
  candidate register. Mutant 24 (one pair of the candidates' age
  comparison stuck) survives too. Neither has a test or a proof yet.
* A sweeper write that has not asked for its bubble can now take a hole
  that an overdue learn or old refresh asked for, which then asks again 16
  cycles later. The plan bounds this by the reads already granted, from
  reasoning. No run measures it beyond linerate's learn on a hammered bank
  (written within 48 cycles, as before).
* No test holds a scrub under load, in a shared entry or refused.
* The clock latency files were not written again: gates differ by up to
  41.2 ps (1.0 GHz, 25 of 65 over) and 30.1 ps (1.2 GHz, 27 over) against
  10 ps, and the four sweep entries' gates are not in the files.
* The views' timing check finds SS hold arcs up to 20.5 ps (1.0 GHz, 18
  figures) and 16.1 ps (1.2 GHz, 10 figures) pessimistic against its 12 ps
  bound.
* fullsweep's cadence limit of 17 cycles leaves 0.9 cycles above the
  measured 16.1, and its counter reads 1,100 cycles apart hide a single
  late row.
