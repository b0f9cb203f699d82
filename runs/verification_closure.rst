Release 1.4: verification closure
=================================

Release 1.4 closes gaps in the verification of releases 1.1 to 1.3 and
changes no gate and no shape. The RTL, the flow's settings and the three
layouts are those of release 1.3, and the GDS of the three releases rebuild
with the SHA-256 released (d41d960c…, 5bfc7633…, f6de0521…). The bench,
its specification, the project's mutant proofs and the grade's equivalence
jobs changed.

Sweeper mutant
--------------

The mutant inverts the value that a finished read writes into its bank's
in_flight bit. In the mutated netlist it sits on bank 2, whose in_flight
then flips every cycle while nothing happens, so the bank asks for a read
every other cycle while one is still in flight. The row pointer is taken at
the grant and moves on when each read is judged, so overlapping reads see
the same row and each moves the pointer on: rows are read twice and the
rows after them are left for a later pass. Before this release the aging
run caught it at 1.0 ns only through an eviction counted twice::

    BENCH FAIL 25 entries evicted as idle, expected 24

At 0.833 ns the counts came out right and the mutant survived. The
specification now gives the sweep's guarantee per pass (Interface, Time
and aging, Sweep), and the aging run ends by checking it: an idle entry in
every one of the 1,024 sets, made idle at once by a timeout of 1, must all
be evicted within 2,048 cycles, counted once in counter 13, and gone from
the table when it is read back. The bound counts clk_core cycles only, so
it holds at both periods.

==========================================  ========================  ========================
Case                                        1.0 ns                    0.833 ns
==========================================  ========================  ========================
RTL                                         1,617 cycles, pass        1,617 cycles, pass
mutant (+signoff_mutant)                    3,363 cycles, fail        3,363 cycles, fail
bank 1's row pointer skips row 77 (copy)    1,023 of 1,024, fail      not run
==========================================  ========================  ========================

The skipped row failed with ``bank 1 row 77 way 1 still holds its idle
entry 10364 cycles after it went idle, bound 2048``. The figure
bench_evict_all_cycles (1,617) is new in the record.

Scan output mutant and the update queue
---------------------------------------

``make mutant-proofs`` now also proves mutant 20 equivalent at the 16 scan
outputs of the block (abc pdr, 4 s), and its case, a chain end tied high,
gives a trace in 5 s. Its run on commit 909d627::

    mutant 96: proved equivalent, abc pdr (unbounded), 84 s
    mutant 107: trace at depth 45 (cycles after the reset cycle), abc pdr, differs in c_wait_bubble, 76 s
    mutant 109: trace at depth 12 (cycles after the reset cycle), abc pdr, differs in c_newest, 18 s
    mutant 20: proved equivalent at the scan outputs, abc pdr (unbounded), 4 s

The traces of 107 and 109 are at the queue's ports. ``make mutant-search``
looks for them at the block's level with the table's SRAM data free (abc
bmc3, 900 s a target): entry 7's 16 waits with nothing else asking for a
bubble at cycle 33 (768 s), no read of entry 9's set while it waits up to
cycle 25 (limit reached), and the case, entry 3's bubble, at cycle 25 in
16 s. The target fails while a search ends without a trace, as it does for
entry 9. About 15,800 sequences from the ports, in a copy of the bench
that was not kept, brought entry 7 to at most 12 waits. 107 and 109 stay
listed survivors (design review V-3).

ECO 1's cases
-------------

Drain cases 14 to 16 and the bubble check of case 11 are in the ECO's
bench patch. Each was seen to fail on a planted fault in a copy of the
patched RTL:

=============================  ==========================================================
Fault                          First failing line
=============================  ==========================================================
write_busy_at_walk_end         drain case 14, write at the walk end: RING_WRITE accepted
                               at 97887 answered BUSY, but the STATUS_READ accepted right
                               behind it shows no walk
status_not_extended            drain case 14, STATUS_READ at the walk end: (as above, at
                               11855); cases 8 and 12 fail too
ring_write_names_walked        drain case 15, D written back after its drain: chain 10
                               slot 28 names 355, expected 314 (run alone)
walk_reads_double_error        drain case 16, double errors after the walk: counter 11 is
                               35 after 20020 cycles, expected 67
walk_wait_kept_on_grant        drain case 11: 7 bubbles in a row up to cycle 32461,
                               expected five per waiting ring read
walk_wait_eight                drain case 11: walk seen to end after 5510 cycles with 23
                               polls, expected 6045 to 6828
=============================  ==========================================================

The walk's rate is derived in the specification (885 in the worst 1,000
cycles, 902 on average, never below 880) and measured at 885 in 6,510
cycles, with 127 runs of five bubbles and one shorter run behind a
STATUS_READ poll. The derivation found the specification's old rule of
five bubbles per walk access wrong: the second read of a pair takes a
later hole of the same run.

Equivalence of the grade
------------------------

``make g1200-equiv`` runs the equivalence checker on the grade's
synthesized and routed netlists against the patched RTL, guided by the
stages of the grade's synthesis. Both are proved equal in a clean clone of
commit 83d3e34, with 1,983 compare points each (288 outputs, 1,500 SRAM
input pins and 195 other points) and 10,549 registers on each side, which
are not paired one to one:

==================  ===========  ==========  ========================================
Netlist             Result       Time        Held
==================  ===========  ==========  ========================================
synthesized         equivalent   13.9 s      none
routed              equivalent   14.4 s      scan_en, test_mode at 0; physical cells
==================  ===========  ==========  ========================================

Sign-off's rtl check of slb_1200 leaves 385 of its 33,224 compare points to
20,000 random cycles in the record run (u_table.s5_data, 228 bits; the
sweeper's judge and put registers, 118; u_hash.s2_signature, s2_row,
s2_slot and s2_bank, 38; u_timebase.selected_bit). The project's proof
compares every output and SRAM input pin in every state that the block can
reach, so a difference in those registers that ever shows at a port or an
SRAM pin would have been found. It does not show each register's next
state equal to the RTL's one to one, as sign-off's check would. ``make
g1200-equiv-case`` runs the routed netlist's job on a copy with one AND2
made an OR2, which is refused with a difference at
``u_table.g_bank[1].g_way[0].u_sram.u_macro.wd_in[63]``.

Sign-off and rebuild
--------------------

The three levels were signed off at the release bars on commit 7039d27, one
after the other, on the working build that make had rebuilt from the
committed files::

    SIGNOFF PASS slb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS slb_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS slb_1200: 31 passed; not applicable: frozen, antenna, levels

==========  ==========  ======  ==========  ==================  ==================  ========
Level       Faults      Record  Setup, SS   Mutants, all        Mutants, control    Time
==========  ==========  ======  ==========  ==================  ==================  ========
slb         14 of 14    38/38   +118.4 ps   29 of 30            17 of 20            1,131 s
slb_eco1    6 of 6      42/42   +116.8 ps   29 of 30            18 of 20            1,116 s
slb_1200    7 of 7      42/42   +45.4 ps    29 of 30            17 of 20            1,107 s
==========  ==========  ======  ==========  ==================  ==================  ========

Survivors are 20, 107 and 109 at every level, and 96 in the runs of slb
and slb_1200 (design review V-4). The rtl check leaves 388, 387 and 385
compare points to random cycles at the three levels; the project's own
jobs (``equiv-synth``, ``eco-equiv``, ``g1200-equiv``) compare every output
and SRAM pin of those netlists.

A clean clone of 7039d27 built the three releases, their equivalence jobs
and views, and ran the own checks of the three levels in 20.5 minutes
(``make layout-final views eco-final eco-equiv views-eco g1200-final
g1200-equiv``, ``make views-g1200``, then the own checks). The GDS came out
as d41d960c…, 5bfc7633… and f6de0521…, the text views equal the committed
ones byte for byte, the three manifests (GDS, netlist, SPEF included) equal
those of the working build, and the own checks passed 6, 6 and 7 of 7.
``make signoff`` then ran in the same clone (43.7 minutes, every build
already made), with the own checks and the three whole sign-offs::

    SIGNOFF PASS slb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS slb_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS slb_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff: own checks 0, slb 0, slb_eco1 0, slb_1200 0 (0 passes)

Records 38, 42 and 42 of them passed, the rebuilt views 5 of 5 at each
level, and mutants 29 of 30 at each level with 17, 18 and 18 of 20 in
control.

Not run
-------

* The skipped-row fault was run at 1.0 ns only.
* The sweep's bound with traffic running is not stated, and a bank held by
  lookups is checked only by the sweep run's pass times.
* The +2 runs of bubbles for a flow whose slot is in ring SRAM 0 are
  derived but not reached with the bench's seed.
* The specification's walk length of at most about 13,000 cycles is not
  derived; the derivation counts the walk's reads, and its writes add
  waits.
* If a single-error slot names the walked instance, the model keeps the
  old corrected value after the walk rewrites the word. No case reaches it.
