# Vsetin-SLB

Vsetin-SLB is the flow-affinity service load balancer slice of a
service-chaining gateway: one flat hardened block, `slb`, in ASAP7 at
1.0 GHz with 20 SRAM macros of 256 x 64 bits. It takes a 256-bit
descriptor every cycle, binds its flow to a service instance through a
4,096-entry sticky-flow table and a consistent-hashing ring per chain, and
hands the descriptor on with that instance ID. The specification is the
Vsetin-SLB plan and the Interface of the load balancer slice, both in
`doc/`.

![Layout of slb](doc/layout.png)

## Targets and results

Figures come from the whole sign-off run ``signoff run signoff/slb.toml
--record`` on commit 709de96 (SIGNOFF PASS, 30 checks passed; figures in
`runs/signoff.csv`, worst paths in the run record Worst paths of the
sign-off run), and from the project's own checks (`make own-checks`) on the
same layout. The same run on commit 58ca951, after a bench change, gave the
same layout, figures and worst paths. Timing is at
SS 0.63 V 100 C with 5% OCV for setup and at FF for hold; the SRAM has a
typical-only timing view, so paths through it are estimates with 10% derate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +91.8 ps (SS), hold +8.1 ps (FF), both modes | sign-off slack |
| clk_ts | 156.25 MHz, asynchronous | met; crossings through synchronisers pass | sign-off slack, crossings |
| Scan shift | 100 MHz | setup +805.1 ps, hold +8.1 ps; all 16 chains shift | sign-off slack; `own-scan-shift` |
| Port budgets | input 450 ps, output 400 ps, from the mean clock arrival | met; port registers 9.5 ps from the mean | sign-off sdc, clocks |
| Outline | 1.4:1, die area 41,270 to 41,300 um2 | 240.408 x 171.720 um die, 41,283 um2, 1.400:1 | sign-off goals |
| SLVT share | at most 28% of cells | 6.0% (3,838 of 64,284) | Vt share check |
| Static IR drop | at most 2% per rail | 0.64% (4.5 mV) with 1.5 mW per SRAM added, fed on the M9 straps | sign-off ir |
| Latency | at most 10 cycles | 8 cycles | bench_latency_cycles |
| Established flows | 1,000 per 1,000 cycles | 1,000 | bench_established_per_kcycle |
| 10% first packets | at least 900 per 1,000 cycles | 1,000 | bench_new10_per_kcycle |
| Per-layer RC for estimation | within 10% of extraction, M2 to M7 | every layer within 3% | `own-rc-correlation` |
| Stage setup margins | 200 worst extracted endpoints no worse than each stage's prediction less its margin | placement 11, clock tree 1, global route 9 endpoints short (worst misses 95.8, 41.6, 39.2 ps) | `own-stage-margins` (**open**) |
| Size | about 48,000 cells at synthesis | 55,659 with NUM_INSTANCES = 512 (lowest accepted); 64,284 placed | sign-off size |
| Hold buffers | (none) | 2,854, 4% of the cells (6,062 at db85bed) | `scripts/hold_buffers.tcl` |
| Clock tree | (sign-off limits) | skew 25.8 ps, insertion 260.2 ps, pin slew 30.5 ps at TT | sign-off clocks |
| Power | (workload) | 108.5 mW, of which SRAMs 86.8 mW | sign-off power |
| Verification | mutants 85% and 70% in control, coverage 90% | mutants 93.3% and 80%, lines 99.7%, branches 99.7% | sign-off mutants, coverage |


## Status

Commits 709de96 and 58ca951 give SIGNOFF PASS in the whole sign-off, and
five of the six own checks pass on the same layout. The block is not signed off: the stage
setup margins are missed after three attempts and stay in `signoff/pending`.
The RTL was frozen at commit db85bed; since then it changed only for the
model-checking finding MC-3 and for the scan output gates, both from review
findings.

Closed:

* Full-size RTL of every unit with all 20 SRAMs; reference model and
  self-checking testbench of twelve runs, all passing, with bit upsets in
  the SRAM model for the run `inflight`.
* The model checks of the table's hazard rules (`make model`): seven checks
  pass and all 17 broken variants are caught. MC-3 is fixed in the RTL;
  MC-4 needed no RTL change.
* Layout from synthesis to GDS with scan (chains ordered by clock leaf after
  the tree, scan_out held low outside test mode), clock trees, power grid,
  routing and the M7 reservation; the whole sign-off passes in both modes at
  every corner, DRC and LVS included.
* Per-layer RC taken from extraction of our own block, within 3% on the
  final layout; the four-state reset check on the RTL, the synthesized and
  the routed netlists; scan shift; clock figures. Each own check refuses its
  bad input (`make own-checks-cases`), and each has a planted fault in the
  sign-off configuration.
* Hand-off views (`make views`): GDS, LEF abstract with the reserved M7
  tracks, Liberty at SS and FF, netlist, SPEF and integration SDC by mode,
  with their checks (`make views-check`); see Integration of the load
  balancer slice and Release of the load balancer slice in `doc/`.

Open (see `signoff/pending`):

* Stage setup margins: at placement 11 of the 200 worst endpoints miss by
  up to 95.8 ps against a 60 ps margin (clock-gate enables), at the clock
  tree 1 (41.6 ps against 40) and at global route 9 (39.2 ps against 25, hash
  signature registers). Long nets whose routed detours no trial route
  foresees, clock gates that the tree builder moves and resizes after
  placement, and gated clock branches that differ from the calibrated
  latencies limit it (Vsetin-SLB plan, Stage margins; run record Closure
  of the own checks).
* Release 1.0 is not made: `signoff run --release` needs nothing open. On
  commit 8934cf8 it passed every check but the faults, where the
  stage-margin fault cannot be shown while its check fails (12 of 13 faults
  caught).
* A lookup two cycles behind a raw table write to its set learns the flow a
  second time (design review, CL-5), found by a bench probe and not fixed.
* Four mutants in the wait logic of the pending-insert table (entry 6) and
  the update queue (entries 3, 7 and 9) survive. Run `linerate` fails on
  them when they are made in every entry, but its writes take entry 0, and
  no run makes a write wait in those entries (run record Closure of the own
  checks, Mutants).

`make signoff` in a clean clone of commit a533024 rebuilt every stage and
the views in 30 minutes and gave SIGNOFF PASS with the recorded figures (31
checks, record and rebuilt views included); its own checks gave the same 5
passed and 1 failed (run record Whole build and sign-off from a clean
checkout).

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it. It runs sign-off's lock, design, bench and mutant checks, synthesis,
the layout through global placement with its checks, the equivalence of
the placed netlist to the RTL, and the early sign-off on the placed DEF,
and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make layout` | layout through detailed placement in `build/layout/` |
| `make layout-final` | clock tree, routing, final DEF, netlist, SPEF and GDS |
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the model checks of the table's hazard rules (outside CI) |
| `make signoff` | everything from a clean checkout, then the own checks and the whole sign-off |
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
shift check; KLayout for the GDS; and rumur (Debian package) for
`make model`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | our own simulation models of the SRAM macro and of library cells |
| `model/`, `tb/` | reference model and self-checking testbench |
| `formal/` | Murphi models of the table's hazard rules |
| `constraints/` | SDC by clock and interface, for the modes func and shift |
| `flow/` | technology set-up and the layout stages |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC by mode |
| `doc/` | plan, interface, design review, technology set-up, own checks, integration and release notes |
| `runs/` | run table and records |
| `scripts/` | project checks and CI steps |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks must refuse, and the faults that sign-off plants |
