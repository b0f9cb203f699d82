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
instance drain on the routed block). All figures are in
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
| Throughput during a drain walk | (specification) about 885 per 1,000 cycles | 885 | 885 | bench_drain_walk_per_kcycle |
| Per-layer RC for estimation | within 10% of extraction, M2 to M7 | within 2.4% | within 3.1% | `own-rc-correlation` |
| Stage setup margins | 200 worst extracted endpoints within each stage's margin | margins 160, 125, 105 ps; worst misses 88.4, 66.7, 66.7 ps | margins 110, 70, 100 ps; worst misses 59.3, 61.4, 61.3 ps | `own-stage-margins` |
| Clock figures | (plan) register skew 30 ps, mean insertion 300 ps at SS | skew 23.8 ps, insertion 277.4 ps | skew 23.0 ps, insertion 277.9 ps | `own-clock-check` |
| Size | about 48,000 cells at synthesis | 54,785; 69,301 placed | 56,093; 69,621 placed | sign-off size |
| Power | (workload) | 131.8 mW, 2.1 mA per VDD strap | 109.4 mW, 1.8 mA per VDD strap | sign-off power |
| Verification | mutants 85% and 70% in control, coverage 90% | mutants 93.3% and 85%, lines 99.7%, branches 99.7% | mutants 96.7% and 90%, lines 99.7%, branches 99.7% | sign-off mutants, coverage |

Release 1.2's ECO targets (10 cells added, none removed or moved, clock
tree and M8 to M9 unchanged) are met as recorded in its run record.

## Status

Release 1.3, made on commit bc60f59 (layout and views as at 24ea31c);
see Release of the load balancer slice in `doc/`. The 1.2 GHz grade is
signed off: the release run ``signoff run signoff/slb_1200.toml
--release`` gave SIGNOFF PASS, 31 checks, faults 7 of 7, record
41 of 41, nothing is pending (there is no `tb/pending`), and the seven own checks
of the grade pass on its block. Levels slb (release 1.1) and slb_eco1
(release 1.2) still pass, and both rebuild byte for byte (GDS SHA-256
d41d960c… and 5bfc7633…). The RTL and the bench are those of release 1.2.

Closed:

* Starting table: release 1.2's routed block timed at 0.833 ns, 327
  failing endpoints in eleven families with their causes (run record
  Release 1.2's routed block timed at 1.2 GHz).
* The grade in the plan (Speed grade 1.2 GHz): budgets by family and
  prefix, the change that closed each family, SLVT budget, hold, power and
  IR drop, stage margins; design review rows S-1 to S-11.
* Level slb_1200 (`signoff/slb_1200.toml`) on the locked limits, with its
  own design file, constraints whose period stands in one file, SRAMs at
  1.8 mW, views in `views/g1200` and seven planted faults.
* The grade's layout in `build/g1200` from its own synthesis, with
  release 1.1's floorplan, pins and grid, and its settings with their
  reasons in `flow/grade1200_settings.tcl`.
* Stage margins from ten draws, every one routed with no gcell edge over
  capacity after the repair; the cause of release 1.1's one-track
  overflows (CL-16) found and removed in the grade's flow.
* `make signoff` builds and signs off all three levels; CI adds the
  grade's lock, synthesis and early sign-off.

Open, none of them a sign-off item:

* Mutants 107 and 109 of the update queue survive, as in release 1.1
  (design review CL-18), and mutant 20 (test_mode stuck low at a scan output
  gate) is covered by a release fault at gate level. Level slb_1200's own
  draw of mutants also leaves mutant 0 (the sweeper's in_flight clear
  inverted) and mutant 96 alive; the bench is locked for the grade, so no
  case was added for mutant 0.
* The drain cases check the walk's throughput figure, not that its bubbles
  come five in a row. A leftover line of the bench still counts bubbles
  against the old 16-in-17 text and checks nothing; the bench is locked, so
  it stays until the bench is next changed. Not tested: a write taken in the
  cycle in which STATUS_READ still shows an ended walk, a ring write naming
  a drained instance again, and a drain walk over ring double errors.
* Release 1.1's flow keeps its settings, so three of its fourteen placement
  seeds still stop at global route with one or two gcell edges a track over
  M5's adjusted capacity (CL-16); its released layout has none.
* The grade's port paths set its worst slack, and five of its ten draws
  missed setup at global route (one by 4.0 ps after routing), so another
  placement of the grade is not sure to close.

A build from a clean clone of commit 1a77f73 (`make signoff`, 62 minutes)
built releases 1.1, 1.2 and 1.3 and gave SIGNOFF PASS for the three levels
with their recorded figures, all own checks passing, views equal to the
committed ones and the three GDS streams byte for byte (runs, Whole build
and sign-off from a clean checkout, Release 1.3). The CI dry run on commit
90d17c7 with an empty HOME passed 17 steps in 975 s.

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
| `make mutant-proofs` | the formal checks of the update queue's surviving mutants (outside CI) |
| `make layout-draw SEED=N` | a calibration draw of the whole layout with placement seed N |
| `make eco-src`, `make eco-bench` | the patched copy under `build/eco1/src`, and its bench |
| `make eco-synth`, `make eco-layout`, `make eco-final` | synthesis of the patched RTL; the ECO stage on release 1.1's routed block; its GDS |
| `make eco-equiv` | equivalence of the ECO netlist to the patched RTL |
| `make own-checks-eco`, `make views-eco` | own checks and hand-off views of the ECO block |
| `make g1200-synth`, `make g1200-place`, `make g1200-final` | the 1.2 GHz grade: synthesis to 0.833 ns; layout through detailed placement; to GDS, in `build/g1200` |
| `make g1200-draw SEED=N`, `make stage-margin-draws-g1200` | a calibration draw of the grade; the table of its draws |
| `make own-checks-g1200`, `make views-g1200`, `make views-check-g1200` | own checks, hand-off views and their checks for the grade |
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
SymbiYosys with Yosys and its ABC for `make mutant-proofs`; and OpenSTA with
tcllib's json package for the grade's starting table (commands in its run
record).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file |
| `eco/` | ECO 1: RTL patch, bench and model patch, design file of the patched copy |
| `sim/` | our own simulation models of the SRAM macro and of library cells |
| `model/`, `tb/` | reference model and self-checking testbench; an open item would stand in `tb/pending` |
| `formal/` | Murphi models of the table's hazard rules and the update queue's mutant checks |
| `constraints/` | SDC by clock and interface, for the modes func and shift |
| `flow/` | technology set-up and the layout stages; `flow/eco1/` the ECO stage and gate patch; `flow/grade1200_*.tcl` the grade's settings and clock latencies |
| `grade1200/` | design file of the 1.2 GHz grade |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations of levels slb, slb_eco1 and slb_1200, and their locked limits |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC by mode; `views/eco1/` those of release 1.2, `views/g1200/` those of release 1.3 |
| `doc/` | plan, interface, design review, technology set-up, own checks, integration and release notes |
| `runs/` | run table and records |
| `scripts/` | project checks and CI steps |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks must refuse, and the faults that sign-off plants |
