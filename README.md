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
--record`` on commit 86189bd, whose layout is built by the flow of commit
6a0af05 (SIGNOFF PASS, 30 checks passed; figures in `runs/signoff.csv`,
worst paths in the run record Worst paths of the sign-off run), and from
the project's own checks (`make own-checks`) on the same layout. Timing is
at SS 0.63 V 100 C with 5% OCV for setup and at FF for hold; the SRAM has a
typical-only timing view, so paths through it are estimates with 10%
derate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core | 1.0 GHz, 30 ps setup and 8 ps hold uncertainty | setup +106.4 ps (SS), hold +14.8 ps (FF), both modes | sign-off slack |
| clk_ts | 156.25 MHz, asynchronous | met; crossings through synchronisers pass | sign-off slack, crossings |
| Scan shift | 100 MHz | setup +816.4 ps, hold +14.8 ps; all 16 chains shift; scan_en timed in shift mode | sign-off slack; `own-scan-shift` |
| Port budgets | input 450 ps, output 400 ps, from the mean clock arrival | met; port registers 11.1 ps from the mean | sign-off sdc, clocks |
| Outline | 1.4:1, die area 41,270 to 41,300 um2 | 240.408 x 171.720 um die, 41,283 um2, 1.400:1 | sign-off goals |
| SLVT share | at most 28% of cells | 5.6% (3,832 of 67,990) | Vt share check |
| Static IR drop | at most 2% per rail | 0.64% (4.5 mV) with 1.5 mW per SRAM added, fed on the M9 straps | sign-off ir |
| Latency | at most 10 cycles | 8 cycles | bench_latency_cycles |
| Established flows | 1,000 per 1,000 cycles | 1,000 | bench_established_per_kcycle |
| 10% first packets | at least 900 per 1,000 cycles | 1,000 | bench_new10_per_kcycle |
| Per-layer RC for estimation | within 10% of extraction, M2 to M7 | every layer within 10%; M6 capacitance 1.093, the rest within 3% | `own-rc-correlation` |
| Stage setup margins | 200 worst extracted endpoints no worse than each stage's prediction less its calibrated margin (65, 35, 30 ps) | placement 7, clock tree 6, global route 8 endpoints short (worst misses 79.2, 43.2, 43.2 ps) | `own-stage-margins` (**open**) |
| Clock gates | (plan) placed and sized before the placement repair | none moved or resized between placement and the routed block | `make layout-gate-moves` |
| Size | about 48,000 cells at synthesis | 55,316 with NUM_INSTANCES = 512 (lowest accepted); 67,990 placed | sign-off size |
| Hold buffers | (none) | 3,017, 4.4% of the cells | `scripts/hold_buffers.tcl` |
| Clock tree | (sign-off limits) | skew 23.7 ps, insertion 211.0 ps, pin slew 31.7 ps at TT; insertion 289.5 ps at SS | sign-off clocks; `own-clock-check` |
| Power | (workload) | 109.5 mW, of which SRAMs 86.9 mW | sign-off power |
| Verification | mutants 85% and 70% in control, coverage 90% | mutants 96.7% and 85%, lines 99.7%, branches 99.7% | sign-off mutants, coverage |


## Status

Release 1.0, made on commit 8906cfc (layout inputs as at 6a0af05); see
Release of the load balancer slice in `doc/`. The block is not signed off.
The whole sign-off of commit 86189bd passes (SIGNOFF PASS, 30 checks), and
five of the six own checks pass on the same layout, but the stage setup
margins are missed after four attempts and stay in `signoff/pending`. The
release run ``signoff run signoff/slb.toml --release`` on commit 8906cfc
passed every check but the faults, where the stage-margin fault cannot be
shown while its check fails (13 of 14 faults caught; SIGNOFF FAIL). The
RTL was frozen at commit db85bed; since then it changed only for review
findings: MC-3, the scan output gates and CL-5.

Closed:

* Full-size RTL of every unit with all 20 SRAMs; reference model and
  self-checking testbench of twelve runs, all passing from zeros and from
  all ones, with probes right behind raw table writes, directed fills of
  the write tables' high entries and read counts of every SRAM.
* A lookup one or two cycles behind a raw table write no longer learns the
  flow a second time (design review, CL-5); the model checks of the table's
  hazard rules (`make model`) cover raw writes: eight checks pass and all
  18 broken variants are caught.
* Layout from synthesis to GDS with scan (chains ordered by clock leaf after
  the tree, scan_out held low outside test mode), clock gates placed and
  sized by a trial tree before the placement repair and kept through the
  tree, clock trees built for skew alone, power grid, routing and the M7
  reservation; the whole sign-off passes in both modes at every corner,
  DRC and LVS included. scan_en is timed in shift mode, in the flow and at
  sign-off.
* Per-layer RC taken from extraction of our own block, within 10% on the
  final layout; the four-state reset check on the RTL, the synthesized and
  the routed netlists; scan shift; clock figures. Each own check refuses its
  bad input (`make own-checks-cases`), and each has a planted fault in the
  sign-off configuration.
* Hand-off views (`make views`): GDS, LEF abstract with the reserved M7
  tracks, Liberty at SS and FF, netlist, SPEF and integration SDC by mode,
  with their checks (`make views-check`); see Integration of the load
  balancer slice and Release of the load balancer slice in `doc/`.

Open (see `signoff/pending`):

* Stage setup margins: calibrated at 65, 35 and 30 ps on a layout of the
  same flow before the CL-5 change, they are missed on the final layout by
  7, 6 and 8 of the 200 worst endpoints (worst misses 79.2, 43.2 and
  43.2 ps). Layouts of one flow spread by more than the margins. Nets into
  the SRAM write data pins gather a few picoseconds each where the routed
  wires take more vias and coupling than the global routes, and a hold
  buffer at a shared driver took 88 ps from the age registers' path after
  placement (Vsetin-SLB plan, Stage margins; run record Closure of the own
  checks, Fourth attempt).
* Mutants 107 and 109 of the update queue (wait count and newest flag,
  entries 7 and 9) survive: no input was found that leaves those entries
  waiting outside the busy bubbles, and no proof shows that none does.
  Mutant 96 was proved equivalent only outside the project, and test_mode
  stuck low at a scan output gate (20) has no effect without chains; it is
  covered by a release fault at gate level.

`make signoff` in a clean clone of commit 8906cfc rebuilt every stage and
the views in 28 minutes and gave SIGNOFF PASS with the recorded figures
(record and rebuilt views included) and the committed views; its own checks
gave the same 5 passed and 1 failed (run record Whole build and sign-off
from a clean checkout, Release 1.0).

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
