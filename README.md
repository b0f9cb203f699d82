# Vsetin-SLB

Vsetin-SLB is the flow-affinity service load balancer slice of a
service-chaining gateway: one flat hardened block, `slb`, in ASAP7 at
1.0 GHz with 20 SRAM macros of 256 x 64 bits. It takes a 256-bit
descriptor every cycle, binds its flow to a service instance through a
4,096-entry sticky-flow table and a consistent-hashing ring per chain, and
hands the descriptor on with that instance ID. The specification is the
Vsetin-SLB plan and the Interface of the load balancer slice, both in
`doc/`.

![Layout of slb after detailed placement](doc/layout.png)

## Targets and results

This is release 1.2: release 1.1 with ECO 1 (instance drain), made on the
routed block of release 1.1 and signed off as level slb_eco1. Figures come
from the whole sign-off run ``signoff run signoff/slb_eco1.toml --record`` on
commit 35b3c64 and the release run (``--release``) on commit d106c7a,
both on the ECO block built by the flow of commit 35b3c64 from release 1.1's
layout (flow of commit 23fdbe0, placement seed 1; SIGNOFF PASS, figures in
`runs/signoff.csv`, run record ECO 1: instance drain on the routed block),
and from the project's own checks on the ECO block (`make own-checks-eco`).
Timing is at SS 0.63 V 100 C with 5% OCV for setup and at FF for hold; the
SRAM has a typical-only timing view, so paths through it are estimates with
10% derate.

![Layout of slb after ECO 1, ECO cells marked](doc/eco1_layout.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +116.8 ps (SS), hold +13.0 ps (FF), both modes | sign-off slack |
| clk_ts | 156.25 MHz, asynchronous | met; crossings through synchronisers pass | sign-off slack, crossings |
| Scan shift | 100 MHz | met at SS and FF; all 16 chains shift | sign-off slack; `own-scan-shift` on the ECO block |
| Port budgets | input 450 ps, output 400 ps, from the mean clock arrival | met; port registers 11.4 ps from the mean at SS | sign-off sdc, clocks |
| Outline | 1.4:1, die area 41,270 to 41,300 um2 | 240.408 x 171.720 um die, 41,283 um2 | sign-off goals |
| ECO cells | 10 functional cells added, none removed (set before the first ECO route) | 10 added, 0 removed | sign-off goals, frozen |
| ECO repair | at most 10 buffers and 10 resizes | none needed: 0 resized | sign-off goals |
| ECO moves | no cell of release 1.1 moved; clock tree, ports, pins, outline, M8, V8, M9 unchanged | 0 moved; frozen 9 of 9 items, 0 changes each; 27 nets rerouted | sign-off frozen |
| Equivalence | ECO netlist equal to the patched RTL | proved | `make eco-equiv`; sign-off equiv and rtl |
| SLVT share | at most 28% of cells | 6.6% | Vt share check |
| Static IR drop | at most 2% per rail | 0.64% (4.5 mV) with 1.5 mW per SRAM added, fed on the M9 straps | sign-off ir |
| Latency | at most 10 cycles | 8 cycles | bench_latency_cycles |
| Established flows | 1,000 per 1,000 cycles | 1,000 | bench_established_per_kcycle |
| 10% first packets | at least 900 per 1,000 cycles | 1,000 | bench_new10_per_kcycle |
| Throughput during a drain walk | (specification) about 885 per 1,000 cycles, within 4%, one flow at line rate on one ring SRAM | 885 | bench_drain_walk_per_kcycle |
| Per-layer RC for estimation | within 10% of extraction, M2 to M7 | every layer within 3.1% | `own-rc-correlation` on the ECO block |
| Stage setup margins | 200 worst extracted endpoints no worse than release 1.1's stage predictions less the margin (110, 70, 100 ps) | met; worst misses 59.3, 61.4 and 61.3 ps; no endpoint without a prediction | `own-stage-margins` on the ECO block |
| Clock figures | (plan) register skew 30 ps, mean insertion 300 ps at SS | skew 23.0 ps, insertion 277.9 ps at SS | `own-clock-check` on the ECO block |
| Size | about 48,000 cells at synthesis | 56,093 for the patched RTL; 69,621 placed | sign-off size |
| Power | (workload) | 109.4 mW, of which SRAMs 86.9 mW | sign-off power |
| Verification | mutants 85% and 70% in control, coverage 90% | mutants 96.7% and 90%, lines 99.7%, branches 99.7% | sign-off mutants, coverage |

## Status

Release 1.2, made on commit d106c7a (flow, patches and views as at
35b3c64); see Release of the load balancer slice in `doc/`. The ECO block is
signed off: the release run ``signoff run signoff/slb_eco1.toml --release``
gave SIGNOFF PASS, 32 checks, faults 6 of 6, record 41 of 41, the pending list is empty, and all six own checks pass
on the ECO block. Level slb (release 1.1) still passes as it stands. The RTL
of release 1.1 in `rtl/` is unchanged; the ECO's RTL and bench changes are
the patches in `eco/`.

Closed:

* HEALTH_DRAIN (operation 0xF) in the specification (Interface of the load
  balancer slice, Ring walk), the plan and the reference model, with design
  review rows E-1 to E-7.
* RTL and bench patches in `eco/`, applied by make to a copy; bench cases 1
  to 13 for the drain, each failing on release 1.1's RTL and passing on the
  patched RTL; sign-off's bench, coverage and mutants pass on the patched
  RTL.
* Gate patch of ten named edits on release 1.1's routed netlist
  (`flow/eco1/gate_patch.tcl`), placed and routed incrementally by the ECO
  stage (`flow/eco1/eco_stage.tcl`), proved equal to the patched RTL; a
  planted fault without the walk rule is refused by sign-off's equiv.
* Sign-off of level slb_eco1 (`signoff/slb_eco1.toml`) with the frozen
  table against release 1.1 and the ECO's targets as goals; own checks and
  views of the ECO block (`views/eco1`), whose LEF equals release 1.1's.
* Release 1.1 as before: layout to GDS, hand-off views, own checks, stage
  margins from eleven placement draws.

Open, none of them a sign-off item:

* Mutants 107 and 109 of the update queue survive, as in release 1.1
  (design review CL-18), and mutant 20 (test_mode stuck low at a scan output
  gate) is covered by a release fault at gate level. Every mutant drawn in
  the ring and configuration units, which the ECO changes, is caught.
* The drain cases check the walk's throughput figure, not that its bubbles
  come five in a row; not tested: a write taken in the cycle in which
  STATUS_READ still shows an ended walk, a ring write naming a drained
  instance again, and a drain walk over ring double errors.
* Three of fourteen placement seeds stop at global route with one or two
  gcell edges a track over capacity (CL-16). The released layout has none.

A build from a clean clone of commit cf597ef (`make signoff`, 40 minutes)
built release 1.1 and ECO 1 and gave SIGNOFF PASS for both levels with the
recorded figures, all six own checks passing on each block, and views equal
to the committed ones, both GDS streams byte for byte (runs, Whole build and
sign-off from a clean checkout, Release 1.2). The CI dry run on the same
commit with an empty HOME passed 13 steps in 645 s.

### Rebuilding release 1.1 alone

`make layout-final views` builds release 1.1 from `rtl/` and the flow to
GDS and its views (the GDS has SHA-256 d41d960c… in every build), `make
own-checks` runs its own checks, and ``signoff run signoff/slb.toml`` signs
it off.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it. It runs sign-off's lock, design, bench and mutant checks, synthesis,
the layout through global placement with its checks, the equivalence of
the placed netlist to the RTL, and the early sign-off on the placed DEF.
For ECO 1 it applies the patches to a copy, runs slb_eco1's lock, design,
bench and mutant checks, synthesizes the patched RTL and runs the early
sign-off on that netlist. It ends with a line of passed and failed steps.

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
| `make signoff` | release 1.1 and ECO 1 from a clean checkout, then the own checks and the whole sign-off of both levels |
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
shift check; KLayout for the GDS; rumur (Debian package) for `make model`; and
SymbiYosys with Yosys and its ABC for `make mutant-proofs`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file |
| `eco/` | ECO 1: RTL patch, bench and model patch, design file of the patched copy |
| `sim/` | our own simulation models of the SRAM macro and of library cells |
| `model/`, `tb/` | reference model and self-checking testbench |
| `formal/` | Murphi models of the table's hazard rules and the update queue's mutant checks |
| `constraints/` | SDC by clock and interface, for the modes func and shift |
| `flow/` | technology set-up and the layout stages; `flow/eco1/` the ECO stage and gate patch |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations of levels slb and slb_eco1, locked limits and the pending list |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC by mode; `views/eco1/` those of release 1.2 |
| `doc/` | plan, interface, design review, technology set-up, own checks, integration and release notes |
| `runs/` | run table and records |
| `scripts/` | project checks and CI steps |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks must refuse, and the faults that sign-off plants |
