# Vsetin-SLB

Vsetin-SLB is the flow-affinity service load balancer slice of a
service-chaining gateway: one flat hardened block, `slb`, in ASAP7 with 20
SRAM macros of 256 x 64 bits. It takes a 256-bit descriptor every cycle,
binds its flow to a service instance through a 4,096-entry sticky-flow
table and a consistent-hashing ring per chain, and hands the descriptor on
with that instance ID. It comes in two speed grades with the same outline
and pins: 1.0 GHz (release 1.2) and 1.2 GHz (release 1.3). The
specification is the Vsetin-SLB plan and the Interface of the load
balancer slice, both in `doc/`.

<img src="doc/g1200_layout.png" alt="Layout of slb at 1.2 GHz after detailed placement" width="480">

## Targets and results

Release 1.3 is the 1.2 GHz grade: release 1.2's RTL laid out again for a
0.833 ns clk_core and signed off as level slb_1200. Its figures come from
the whole sign-off run ``signoff run signoff/slb_1200.toml --record`` on
commit 24ea31c (layout of that commit's flow, placement seed 1) and the
release run (``--release``) on commit bc60f59, and from the own checks
on the grade's block (`make own-checks-g1200`); run record Speed grade
1.2 GHz. Release 1.2's figures come from the record run of slb_eco1 on
commit 35b3c64 and the release run on commit d106c7a (run record ECO 1:
instance drain on the routed block). The bench, coverage and mutant
figures come from the release runs of release 1.4 on commit 7039d27 (run
record Release 1.4: verification closure). All figures are in
`runs/signoff.csv`. Timing is at SS 0.63 V 100 C with 5% OCV for setup and
at FF for hold; the SRAM has a typical-only timing view, so paths through
it are estimates with 10% derate.

| Target | Specification | 1.2 GHz grade (release 1.3) | 1.0 GHz (release 1.2) | Source |
|---|---|---|---|---|
| clk_core | 1.2 GHz or 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +45.4 ps, hold +12.0 ps | setup +116.8 ps, hold +13.0 ps | sign-off slack, both modes |
| clk_ts | 156.25 MHz, asynchronous | met | met | sign-off slack, crossings |
| Scan shift | 100 MHz | met; 16 chains shift | met; 16 chains shift | sign-off slack; `own-scan-shift` |
| Port budgets | input 450 ps, output 400 ps, from the mean clock arrival | met; port registers 11.2 ps from the mean | met; 11.4 ps | sign-off sdc, clocks |
| Outline | 1.4:1, die area 41,270 to 41,300 um2 | 41,283 um2, release 1.1's | 41,283 um2 | sign-off goals |
| Drop-in | outline, pins, pin order, macros, straps, M7 reservation of release 1.1 | LEF equal to release 1.1's | LEF equal to release 1.1's | `make views-lef-same-g1200`; sign-off rebuilt |
| Starting utilization | (grade) within one point of 52% | 51.9% | 52% | floorplan stage |
| SLVT share | at most 28% of cells | 11.6% | 6.6% | Vt share check |
| Static IR drop | at most 2% per rail | 0.76% (5.3 mV), SRAMs at 1.8 mW | 0.64% (4.5 mV), SRAMs at 1.5 mW | sign-off ir |
| Latency | at most 10 cycles | 8 cycles | 8 cycles | bench_latency_cycles |
| Established flows | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench_established_per_kcycle |
| 10% first packets | at least 900 per 1,000 cycles | 1,000 | 1,000 | bench_new10_per_kcycle |
| Throughput during a drain walk | (specification, derived) 885 in the worst 1,000 cycles, never below 880 | 885 | 885 | bench_drain_walk_per_kcycle |
| Idle entries evicted, traffic stopped | (specification) within 2,048 cycles, counted once | 1,617 | 1,617 | bench_evict_all_cycles |
| Per-layer RC for estimation | within 10% of extraction, M2 to M7 | within 2.4% | within 3.1% | `own-rc-correlation` |
| Stage setup margins | 200 worst extracted endpoints within each stage's margin | margins 160, 125, 105 ps; worst misses 88.4, 66.7, 66.7 ps | margins 110, 70, 100 ps; worst misses 59.3, 61.4, 61.3 ps | `own-stage-margins` |
| Clock figures | (plan) register skew 30 ps, mean insertion 300 ps at SS | skew 23.8 ps, insertion 277.4 ps | skew 23.0 ps, insertion 277.9 ps | `own-clock-check` |
| Size | about 48,000 cells at synthesis | 54,785; 69,301 placed | 56,093; 69,621 placed | sign-off size |
| Power | (workload) | 131.8 mW, 2.1 mA per VDD strap | 109.4 mW, 1.8 mA per VDD strap | sign-off power |
| Verification | mutants 85% and 70% in control, coverage 90% | mutants 96.7% and 85%, lines 99.7%, branches 99.7% | mutants 96.7% and 90%, lines 99.7%, branches 99.7% | sign-off mutants, coverage (release 1.4 runs) |

Release 1.2's ECO targets (10 cells added, none removed or moved, clock
tree and M8 to M9 unchanged) are met as recorded in its run record.

## Status

Release 1.4, made on commit 7039d27, closes the verification of
releases 1.1 to 1.3 and changes no gate and no shape; see Release of the
load balancer slice in `doc/`. The three levels are signed off at the
release bars on commit 7039d27: ``signoff run signoff/NAME.toml --release``
gave SIGNOFF PASS for slb (31 checks, faults 14 of 14, record 38 of 38),
slb_eco1 (32 checks, faults 6 of 6, frozen 9 of 9, record 42 of
42) and slb_1200 (31 checks, faults 7 of 7, record 42 of 42). Nothing is pending (there is no
`tb/pending`). A clean clone of 7039d27 rebuilt the three GDS with the
released SHA-256 (d41d960c…, 5bfc7633…, f6de0521…) and views equal to the
committed ones, and its own checks pass at every level (run record Release
1.4: verification closure). The RTL is release 1.2's; the bench and the
specification changed.

Closed in release 1.4:

* The sweep's guarantee per pass is in the specification and checked at
  the ports in the aging run, so the sweeper's in_flight mutant is caught
  at 1.0 and 0.833 ns by what it breaks (design review V-1).
* Mutant 20 is proved equivalent at the block's scan outputs; the gate is
  tested on the routed netlist by the scan shift check (V-2). Mutant 96 is
  proved equivalent by `make mutant-proofs` (V-4).
* ECO 1's untested cases have bench cases: a write in the cycle in which
  STATUS_READ still shows an ended walk, ring writes naming a drained
  instance and a second drain, and a drain walk over double errors. The
  walk's bubbles are checked as runs of five, and the 16-in-17 line is
  gone (V-5 to V-8).
* The drain walk's 885 descriptors per 1,000 cycles is derived in the
  specification (worst window 885, mean 902, floor 880) and measured at
  885; the specification's bubble rule was corrected on the way (V-8, V-9).
* The grade's synthesized and routed netlists are proved equal to the
  patched RTL by `make g1200-equiv`, which `make signoff` runs (V-10).

Open, none of them a sign-off item:

* Mutants 107 and 109 of the update queue survive at every level. A
  bounded search at the block's level finds a schedule for 107 at the
  table that no sequence from the ports has reached, and none for 109 up
  to cycle 25 (V-3).
* Sign-off counts mutant 96 as proved in some runs and as survived in
  others, so a level's control score moves by one between runs.
* Sign-off's rtl check rests about 385 of 33,224 compare points on random
  cycles at each level; the project's own equivalence covers them at the
  outputs and SRAM pins only.
* The sweep's bound is stated and checked with traffic stopped only.
* Base 2.0's shared stages route both grades with M5 at no global route
  adjustment (CL-16). Of level slb's placement seeds 2 to 15, seeds 11 and
  13 no longer stop at global route on M5, and seed 7 now stops on one M2
  edge a track over capacity. Level slb's stage margins were calibrated
  with M5 at 0.20 and have not been drawn again.
* The grade's port paths set its worst slack, and five of its ten draws
  missed setup at global route (one by 4.0 ps after routing), so another
  placement of the grade is not sure to close.

A clean clone of commit 7039d27 rebuilt releases 1.1, 1.2 and 1.3 and
their views, proved the equivalences and passed every own check in 20.5
minutes, and `make signoff` in that clone then gave SIGNOFF PASS for the
three levels with their records and rebuilt views (43.7 minutes). The CI dry run on commit 7039d27 with an empty HOME
passed 17 steps in 1,032 s.

### Rebuilding releases 1.1 and 1.2 alone

`make layout-final views` builds release 1.1 from `rtl/` and the flow to
GDS and its views (the GDS has SHA-256 d41d960c… in every build), `make
own-checks` runs its own checks, and ``signoff run signoff/slb.toml`` signs
it off. `make eco-final eco-equiv views-eco` then builds release 1.2 on
that routed block (GDS SHA-256 5bfc7633…), `make own-checks-eco` runs its
own checks, and ``signoff run signoff/slb_eco1.toml`` signs it off. The
grade is `make g1200-final views-g1200`, `make own-checks-g1200` and
``signoff run signoff/slb_1200.toml``.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it. It runs sign-off's lock, design, bench and mutant checks, synthesis,
the layout through global placement with its checks, the equivalence of
the placed netlist to the RTL, and the early sign-off on the placed DEF.
For ECO 1 it applies the patches to a copy, runs slb_eco1's lock, design,
bench and mutant checks, synthesizes the patched RTL and runs the early
sign-off on that netlist. For the 1.2 GHz grade it synthesizes the patched RTL
to 0.833 ns, runs slb_1200's lock and size checks on that netlist, lays it
out through detailed placement and runs the early sign-off on the placed
DEF. It ends
with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make layout` | layout through detailed placement in `build/layout/` |
| `make layout-final` | clock tree, routing, final DEF, netlist, SPEF and GDS |
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the model checks of the table's hazard rules (outside CI) |
| `make mutant-proofs` | the formal proofs and traces of the surviving mutants 96, 107, 109 and 20 (outside CI) |
| `make mutant-search` | the bounded searches at block level for the states that mutants 107 and 109 need (outside CI; fails while a search ends without a trace) |
| `make layout-draw SEED=N` | a calibration draw of the whole layout with placement seed N |
| `make eco-src`, `make eco-bench` | the patched copy under `build/eco1/src`, and its bench |
| `make eco-synth`, `make eco-layout`, `make eco-final` | synthesis of the patched RTL; the ECO stage on release 1.1's routed block; its GDS |
| `make eco-equiv` | equivalence of the ECO netlist to the patched RTL |
| `make own-checks-eco`, `make views-eco` | own checks and hand-off views of the ECO block |
| `make g1200-synth`, `make g1200-place`, `make g1200-final` | the 1.2 GHz grade: synthesis to 0.833 ns; layout through detailed placement; to GDS, in `build/g1200` |
| `make g1200-draw SEED=N`, `make stage-margin-draws-g1200` | a calibration draw of the grade; the table of its draws |
| `make own-checks-g1200`, `make views-g1200`, `make views-check-g1200` | own checks, hand-off views and their checks for the grade |
| `make g1200-equiv`, `make g1200-equiv-case` | equivalence of the grade's synthesized and routed netlists to the patched RTL; the case that it must refuse |
| `make signoff` | releases 1.1, 1.2 and 1.3 from a clean checkout, then the own checks and the whole sign-off of the three levels |
| `make own-checks` | the project's own checks on the built layout |
| `make views` | the hand-off views from the built layout; `make views-check` checks them |
| `make ci` | the CI steps |

`build/` may be a link to a cache folder; everything in it is rebuilt from
the committed files.

## Tools

The project needs the machine's `signoff` command, which is the sign-off,
and these installed tools: synthesis, place and route, simulation and
equivalence tools named in the Tools notes in `tools/`, which also say
which tool runs which step; OpenROAD for the route picture, the own
timing checks and the views' checks; the klayout Python module for the
layout picture; Verilator for the testbench; Icarus Verilog for the scan
shift check; KLayout for the GDS; rumur (Debian package) for `make model`;
SymbiYosys with Yosys and its ABC for `make mutant-proofs` and `make mutant-search`; and OpenSTA with
tcllib's json package for the grade's starting table (commands in its run
record).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file |
| `eco/` | ECO 1: RTL patch, bench and model patch, design file of the patched copy |
| `sim/` | our own simulation models of the SRAM macro and of library cells |
| `model/`, `tb/` | reference model and self-checking testbench; an open item would stand in `tb/pending` |
| `formal/` | Murphi models of the table's hazard rules, and the formal checks and searches of surviving mutants |
| `constraints/` | SDC by clock and interface, for the modes func and shift |
| `flow/` | technology set-up and the layout stages of both grades; `flow/layout_settings.tcl` their shared settings, `flow/settings_slb.tcl` and `flow/settings_slb_1200.tcl` each grade's own, `flow/pre_cts_latency.tcl` and `flow/grade1200_latency.tcl` their clock latencies |
| `grade1200/` | design file of the 1.2 GHz grade |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations of levels slb, slb_eco1 and slb_1200, and their locked limits |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC by mode; `views/eco1/` those of release 1.2, `views/g1200/` those of release 1.3 |
| `doc/` | plan, interface, design review, technology set-up, own checks, integration and release notes |
| `runs/` | run table and records |
| `scripts/` | project checks and CI steps |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks must refuse, and the faults that sign-off plants |
