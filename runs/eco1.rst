ECO 1: instance drain on the routed block
=========================================

ECO 1 adds HEALTH_DRAIN (operation 0xF) to release 1.1 without rebuilding the
block. The RTL of release 1.1 stays as it is; the ECO's RTL and bench changes
are the patches in ``eco/``, applied by make to a copy under build/eco1/src.
The logic change is made on the routed database of release 1.1 (commit
e88166a's layout, rebuilt by make) by a script of named edits, and the block
is signed off as level slb_eco1. Figures below come from the flow of commit
35b3c64 (ECO stage, gate patch and views as committed) and the runs named
with them.

Gate patch
----------

``flow/eco1/gate_patch.tcl`` finds each net from register pins and the cells
between them, checks their masters and count, and adds or rewires gates. No
cone was copied from a synthesis of the patched RTL: the changed registers
all hang on the walk's 512-to-1 health select, which a cone copy would have
duplicated (design review E-1). The targets (10 cells added, none removed,
at most 10 repair buffers and 10 resizes, no cell moved) were committed in
7756050, before the first ECO route.

==========================  =====================  ==============================================
Cell                        Master                 Function
==========================  =====================  ==============================================
eco1_drain_op               NOR4xp75 RVT           operation bits 3:0 all set (0xF), unqualified
eco1_drain_request          AND2x2 RVT             0xF with s6_cfg_valid
eco1_health_change          OR2x2 RVT              add or remove or drain, into ERROR and BUSY
eco1_walk_request           AO21x1 RVT             removal, or drain of an instance in range,
                                                   into the walk start
eco1_table_remove_n         OR2x4 LVT              removal-only copy for the pending-insert flags
eco1_table_remove           NOR2xp67 RVT           the same, other polarity (E-6)
eco1_walk_other             AND2x4 LVT             walk health read is 0 for the walked instance
                                                   (first pass, carry, empty-chain test)
eco1_from_ring              OR2x2 RVT              0xF takes its result from the ring unit
eco1_error_mask             OR2x2 RVT              0xF is no longer an unknown code
eco1_status_walk            AND2x2 RVT             STATUS_READ shows the walk one cycle longer (E-3)
==========================  =====================  ==============================================

The patch moved twelve pins and removed no cell. From the stage log::

    gate patch: 10 cells added, 0 removed, 12 pins moved
    gate patch: moved _085673_/A from _040240_ to eco1_walk_request_out
    gate patch: moved _071480_/A2 from _008393_ to eco1_walk_other_out
    gate patch: moved rebuffer3313/A from _054454_ to eco1_table_remove_n_out

The walk rule needs no second health select: the walk's read returns 0 for
an index of 512 or more, and the AND2 gives the range test p0_removed along
with p0_instance[10]. While a configuration holds the health port, the
range test does not look at p0_instance, so HEALTH_READ and the removal's
own test are unchanged.

ECO stage
---------

``flow/eco1/eco_stage.tcl`` reads release 1.1's final.odb, starts an
incremental global route, applies the patch, takes out the fill and places
each new cell at the middle of the cells it connects. Every cell of the
release is LOCKED while the legaliser runs, and PLACED again after it. The
wires of the 18 nets whose pins changed are destroyed, the incremental
global route gives them guides, and the detailed router routes them. Fill
and supply connection follow, and the stage refuses any moved or resized
release cell. The whole stage takes about 15 s; the equivalence of the ECO
netlist to the patched RTL (``make eco-equiv``) takes about 10 s.

========================================  ==========================
Figure                                    ECO stage, commit 35b3c64
========================================  ==========================
cells added, removed                      10, 0
release cells moved, resized              0, 0
repair buffers and resizes                none needed
nets routed again by the stage            18
nets rerouted (sign-off frozen figure)    27
router violations                         0
largest ECO cell move in legalisation     0.5 um
========================================  ==========================

The router also rewired two nets whose pins did not change (GRT-1278: the
incremental session took their detailed wires off and kept their global
routes) and reconnected eight from parts of their old wires, so sign-off
counts 27 nets rerouted against the 18 that the patch touched.

No register was added, so the clock tree kept every buffer and every sink;
[frozen] clock_tree passes.

First route and the one change after it
---------------------------------------

The first route (gate patch with x2 RVT gates throughout) passed sign-off's
logic, layout, decks and timing groups, but the stage-margin check failed
at four endpoints, u_table.u_pending.entry_healthy[4] to [7]: extracted
151.6 ps against a clock tree prediction of 223.3 ps, 0.4 to 1.7 ps past the
70 ps margin. Their worst path now starts at p0_removed, passes the new
AND2, the walk's health select and the new OR2, and ends at the pending
flags. The AND2 drives the 23 um that p0_instance[10] drove before (60.2
ps), and the OR2 sits in front of a 24 um buffer run (62.8 ps). Both became
x4 LVT gates; the same path then took 169.0 ps of slack and every stage was
back within its margin. The counts and the targets did not change.

Timing
------

Setup at SS and hold at FF, both modes, from the whole sign-off runs
(release 1.1: record run on commit b3e60b8; ECO: record run ``signoff run signoff/slb_eco1.toml --record`` on commit 35b3c64 with the ECO stage of that commit, SIGNOFF PASS, 31 checks):

=====================================  ==================  ==================
Figure                                 release 1.1         release 1.2 (ECO)
=====================================  ==================  ==================
setup slack, SS                        +118.4 ps           +116.8 ps
hold slack, FF                         +13.0 ps            +13.0 ps
worst setup path through an ECO cell   (none)              +168.7 ps at SS
worst hold path through an ECO cell    (none)              +33.7 ps at FF
=====================================  ==================  ==================

The worst paths through the new cells, from the ECO stage's extracted
timing (the layout tool's own figures; sign-off's are within a few ps)::

    slow max  168.7  u_table.u_pending.entry_healthy[4]  through eco1_table_remove_n
    slow max  188.8  u_config.s7_own_error               through eco1_error_mask
    fast min   33.7  u_config.s7_from_ring               through eco1_from_ring
    fast min   48.0  u_config.s7_own_error               through eco1_error_mask

Frozen check
------------

[frozen] holds release 1.1's final.def as the start and keeps placement,
clock_tree, ports, pins, pin_order and outline, and the layers M8, V8 and M9.
From the record run::

    PASS  frozen       9 of 9 items passed
            placement 0 changes, clock_tree 0 changes, ports 0 changes,
            pins 0 changes, pin_order 0 changes, outline 0 changes,
            layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
    cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

The goals on those figures pass. The M7 reservation's obstructions are part
of the block and were not touched; the ECO's LEF abstract, which shows the
free reserved tracks, equals release 1.1's.

Own checks on the ECO block
---------------------------

``make own-checks-eco``: 6 passed, 0 failed. The stage margins hold the
ECO's extracted slack against release 1.1's stage records; the ECO created
no endpoint, so every one of the 200 worst has a prediction::

    endpoints created after the stages, without a stage prediction: 0
    stage          margin  worst miss  95th pct   ps, prediction less extracted slack
    placement         110        59.3      46.9
    clock tree         70        61.4      45.9
    global route      100        61.3      46.0
    stage margins: pass, every stage within its margin at the 200 worst endpoints

Per-layer RC, estimated over extracted, within 10% on every layer (largest
3.1% on M5); clock figures as release 1.1 (register skew 23.0 ps and mean
insertion 277.9 ps at SS); scan shift through all 16 chains; the reset check
on the patched RTL, its synthesis and the ECO netlist.

Where the cells sit
-------------------

.. image:: ../doc/eco1_layout.png

The ten cells sit in the east of the band, beside the ring unit's p0 and
walk registers and the configuration decode, within 20 um of one another.

Verification of the drain
-------------------------

The bench patch adds cases 1 to 13 (design review, ECO 1). Each case that
tests the drain fails on release 1.1's RTL (the drain is answered ERROR
there, and most cases then also show their own fault) and passes on the
patched RTL. Sign-off's function checks of slb_eco1 (bench, coverage,
mutants) pass with lines 99.7%, branches 99.7%, mutants 29 of 30 and 18 of
20 in control logic; survivors 20, 107 and 109 are release 1.1's, and every
mutant drawn in the ring and configuration units is caught. The line-rate
drain case measured 885 descriptors per 1,000 cycles during a 6,510-cycle
walk (E-7).

Failed or not checked
---------------------

* The first route's stage-margin failure, above.
* The line-rate case first failed against the 16-in-17 figure of the plan;
  the specification was corrected to the five bubbles per waiting ring access
  that release 1.1 already has (E-7). The case checks the figure, not that
  the bubbles come five in a row; the bench prints the run lengths only.
* Not tested: a write taken in the one cycle in which STATUS_READ still shows
  an ended walk, a RING_WRITE that names a drained instance again, and a
  drain walk over ring double errors.
* A leftover note line in the bench counts bubbles against the old 16-in-17
  text; it checks nothing.
* The equivalence checker needs the patched synthesis' stages as hints.
  Without them it gave no answer in 12 to 20 minutes (exit 2) in three
  attempts, in modes replace (with and without the reset named) and strict.

Whole sign-off
--------------

``signoff run signoff/slb_eco1.toml --record`` on commit 35b3c64 (13 min):
SIGNOFF PASS, 31 checks passed, antenna, levels and record not applicable
(the kit has no antenna rules, the block has no hardened levels, and the run
wrote the record). Power with the workload 109.4 mW, of which the SRAMs
86.9 mW; static IR drop 0.64% (4.5 mV); DRC and LVS pass; 56,093
synthesized cells of the patched RTL and 69,621 placed.

``signoff run signoff/slb_eco1.toml --release`` on commit d106c7a (15 min):
SIGNOFF PASS, 32 checks, with the six planted faults caught (the gate patch
without its walk rule by equiv, and the five bad inputs of the own checks on
the ECO block), the record at 41 of 41 figures and the lock at 2 of 2. A
``make signoff`` in a clean clone of commit cf597ef rebuilt and signed off
both levels with the same figures (runs, Whole build and sign-off from a
clean checkout, Release 1.2).
