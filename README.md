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
--record`` on commit b3e60b8 and the release run (``--release``) on commit
e88166a, both on the layout built by the flow of commit 23fdbe0 (placement
seed 1; SIGNOFF PASS, figures in `runs/signoff.csv`, worst paths in the run
record Worst paths of the sign-off run), and from the project's own checks
(`make own-checks`) on the same layout. Timing is at SS 0.63 V 100 C with 5%
OCV for setup and at FF for hold; the SRAM has a typical-only timing view,
so paths through it are estimates with 10% derate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +118.4 ps (SS), hold +13.0 ps (FF), both modes | sign-off slack |
| clk_ts | 156.25 MHz, asynchronous | met; crossings through synchronisers pass | sign-off slack, crossings |
| Scan shift | 100 MHz | met at SS and FF; all 16 chains shift; scan_en timed in shift mode | sign-off slack; `own-scan-shift` |
| Port budgets | input 450 ps, output 400 ps, from the mean clock arrival | met; port registers 10.7 ps from the mean at SS | sign-off sdc, clocks |
| Outline | 1.4:1, die area 41,270 to 41,300 um2 | 240.408 x 171.720 um die, 41,283 um2, 1.400:1 | sign-off goals |
| SLVT share | at most 28% of cells | 6.6% (4,603 of 69,611) | Vt share check |
| Static IR drop | at most 2% per rail | 0.64% (4.5 mV) with 1.5 mW per SRAM added, fed on the M9 straps | sign-off ir |
| Latency | at most 10 cycles | 8 cycles | bench_latency_cycles |
| Established flows | 1,000 per 1,000 cycles | 1,000 | bench_established_per_kcycle |
| 10% first packets | at least 900 per 1,000 cycles | 1,000 | bench_new10_per_kcycle |
| Per-layer RC for estimation | within 10% of extraction, M2 to M7 | every layer within 10%, all within 3.1% | `own-rc-correlation` |
| Stage setup margins | 200 worst extracted endpoints no worse than each stage's prediction less its margin (110, 70, 100 ps from eleven placement draws) | met; worst misses 59.3, 61.4 and 61.3 ps | `own-stage-margins` |
| Clock gates | (plan) placed and sized before the placement repair | none moved or resized between placement and the routed block | `make layout-gate-moves` |
| Clock figures | (plan) register skew 30 ps, mean insertion 300 ps at SS | skew 23.0 ps, insertion 277.9 ps at SS; 204.4 ps at TT | `own-clock-check`; sign-off clocks |
| Size | about 48,000 cells at synthesis | 55,816 with NUM_INSTANCES = 512 (lowest accepted); 69,611 placed | sign-off size |
| Hold buffers | (none) | 3,441, 4.9% of the cells | `scripts/hold_buffers.tcl` |
| Power | (workload) | 109.4 mW, of which SRAMs 86.9 mW | sign-off power |
| Verification | mutants 85% and 70% in control, coverage 90% | mutants 96.7% and 85%, lines 99.7%, branches 99.7% | sign-off mutants, coverage |


## Status

Release 1.1, made on commit e88166a (layout inputs as at 23fdbe0); see
Release of the load balancer slice in `doc/`. The block is signed off: the
release run ``signoff run signoff/slb.toml --release`` on commit e88166a
gave SIGNOFF PASS (31 checks, all 14 planted faults caught, record 37 of
37), the pending list is empty, and all six own checks pass on the same
layout. The RTL is that of release 1.0; it changed after the RTL freeze
(commit db85bed) only for review findings: MC-3, the scan output gates and
CL-5.

Closed:

* Full-size RTL of every unit with all 20 SRAMs; reference model and
  self-checking testbench of twelve runs, all passing from zeros and from
  all ones, with probes right behind raw table writes, directed fills of
  the write tables' high entries and read counts of every SRAM.
* The model checks of the table's hazard rules (`make model`): eight checks
  pass and all 18 broken variants are caught. A formal check of the update
  queue (`make mutant-proofs`) proves mutant 96 equivalent.
* Layout from synthesis to GDS with scan, clock gates placed and sized by a
  trial tree, a clock tree built on the clock nets' own wire figures and
  trimmed by buffer flavour after routing, hold repair that keeps setup on
  paths sharing a buffered net, power grid, routing and the M7 reservation;
  the whole sign-off passes in both modes at every corner, DRC and LVS
  included.
* Stage setup margins calibrated over eleven placement draws and met on the
  final layout, whose seed no draw used (Vsetin-SLB plan, Stage margins).
* Per-layer RC taken from extraction of our own block, within 10% on the
  final layout; the four-state reset check on the RTL, the synthesized and
  the routed netlists; scan shift; clock figures. Each own check refuses its
  bad input (`make own-checks-cases`), and each has a planted fault in the
  sign-off configuration.
* Hand-off views (`make views`): GDS (written with zero time stamps, so a
  rebuild gives the same bytes), LEF abstract with the reserved M7 tracks,
  Liberty at SS and FF, netlist, SPEF and integration SDC by mode, with
  their checks (`make views-check`); see Integration of the load balancer
  slice and Release of the load balancer slice in `doc/`.

Open, none of them a sign-off item:

* Mutants 107 and 109 of the update queue survive. The formal check finds
  traces at the queue's ports, and no bench case reaches them from the
  block's ports (design review CL-18). Mutant 20 (test_mode stuck low at a
  scan output gate) has no effect without chains and is covered by a
  release fault at gate level.
* Three of fourteen placement seeds stop at global route with one or two
  gcell edges a track over capacity after the repair (CL-16). The released
  layout has none.

A build from a clean clone of commit e88166a (`make signoff`, 18 minutes)
gave SIGNOFF PASS with the recorded figures, all six own checks passing,
and views equal to the committed ones, the GDS byte for byte (SHA-256
d41d960c…; runs, Whole build and sign-off from a clean checkout, Release
1.1).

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
| `make mutant-proofs` | the formal checks of the update queue's surviving mutants (outside CI) |
| `make layout-draw SEED=N` | a calibration draw of the whole layout with placement seed N |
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
shift check; KLayout for the GDS; rumur (Debian package) for `make model`; and
SymbiYosys with Yosys and its ABC for `make mutant-proofs`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | our own simulation models of the SRAM macro and of library cells |
| `model/`, `tb/` | reference model and self-checking testbench |
| `formal/` | Murphi models of the table's hazard rules and the update queue's mutant checks |
| `constraints/` | SDC by clock and interface, for the modes func and shift |
| `flow/` | technology set-up and the layout stages |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC by mode |
| `doc/` | plan, interface, design review, technology set-up, own checks, integration and release notes |
| `runs/` | run table and records |
| `scripts/` | project checks and CI steps |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks must refuse, and the faults that sign-off plants |
