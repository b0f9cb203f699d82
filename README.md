# Vsetin-SLB

Vsetin-SLB is the flow-affinity service load balancer slice of a
service-chaining gateway: one flat hardened block, `slb`, in ASAP7 with 20
SRAM macros of 256 x 64 bits. It takes a 256-bit descriptor every cycle,
binds its flow to a service instance through a 4,096-entry sticky-flow
table and a consistent-hashing ring per chain, and hands the descriptor on
with that instance ID. It comes in two speed grades with the same outline
and pins, 1.0 GHz (level slb) and 1.2 GHz (level slb_1200), built from one
RTL and one flow. The specification is the Vsetin-SLB plan and the Interface
of the load balancer slice, both in `doc/`.

<img src="doc/spares_layout.png" alt="Spare-cell islands over the placed block" width="480">

## Status

Main builds base 2.0: one RTL for both grades, with the instance drain
written into `rtl/`, input ports that reach only register D pins, spare-cell
islands, and both grades laid out from one set of stages. Base 2.0 is not
released yet. Both levels have a whole sign-off with SIGNOFF PASS on commit
0f4fcd8 (``signoff run signoff/NAME.toml --record``); the release runs
(``--release``) and the clean-clone `make signoff` are still to be run, and
two own checks are open (below and in `tb/pending`). Run record: Base
2.0: one RTL for both grades (`runs/base20.rst`).

| Target | Specification | 1.0 GHz (slb) | 1.2 GHz (slb_1200) | Source |
|---|---|---|---|---|
| clk_core | 1.0 GHz or 1.2 GHz, 30 ps setup and 8 ps hold uncertainty | setup +81.8 ps, hold +10.4 ps | setup +52.0 ps, hold +9.8 ps | sign-off slack, record runs on 0f4fcd8 |
| Port budgets | input 450 ps, output 400 ps, from the mean clock arrival | met; port registers 10.9 ps from the mean | met; port registers 10.7 ps from the mean | sign-off clocks |
| Drop-in | outline, pins, pin order, macros, straps, M7 reservation of release 1.1 | LEF equal to release 1.1's | LEF equal to release 1.1's | `make views-lef-same-base`, `views-lef-same-g1200`; sign-off rebuilt |
| Port rule | no input port reaches a clock gate enable | 65 gates, none | 65 gates, none | repair stage; `make port-proofs` |
| Spare cells | 1% to 2% of the cell area, within about 20 um | 48 islands, 91.7 um2, 13.1 um | same islands | plan, Spare cells; `make layout-check` |
| Starting utilization | within one point of 52%, spares counted | 52.53% (52.31% without) | 52.39% (52.17% without) | floorplan stage |
| Draws reaching routing with setup met at global route | at least 8 of 10 | 10 of 10 | 10 of 10 | `make stage-margin-draws`, `-g1200` |
| Static IR drop | at most 2% per rail | 0.64% (4.5 mV) | 0.76% (5.3 mV), SRAMs at 1.8 mW | sign-off ir |
| Power | (workload) | 110.7 mW, 1.8 mA per VDD strap | 133.6 mW, 2.2 mA per VDD strap | sign-off power |
| SLVT share | at most 28% of cells | 7.0% | 12.0% | Vt share check |
| Per-layer RC | within 10% of extraction, M2 to M7 | within 2.0% | within 6.6% | `own-rc-correlation` |
| Clock figures | (plan) register skew 30 ps, mean insertion 300 ps at SS | skew 24.3 ps, insertion 266.6 ps | skew 23.7 ps, insertion 283.6 ps | `own-clock-check` |
| Throughput, latency | 1,000 and 900 per 1,000 cycles, at most 10 cycles | 1,000, 1,000, 8 | 1,000, 1,000, 8 | sign-off goals |
| Verification | mutants 85% and 70% in control, coverage 90% | 29 of 30, 17 of 20; lines 99.7%, branches 99.7% | 29 of 30, 17 of 20 | sign-off mutants, coverage |

Done for base 2.0:

* The fold: `rtl/` of 85cb43e equals release 1.2's RTL byte for byte and
  `make fold-equiv` proves it, register for register.
* The port rule, proved at the changed modules' ports by `make
  port-proofs` (the output buffer at 8 data bits) and held by the repair
  stage on both grades.
* Spare islands, one flow with a settings file per grade, M5 without a
  route adjustment, both grades on release 1.1's pins, the planted faults
  moved to 2.0 (faults 3 of 3 at slb outside a release), and stage margins
  from ten draws of each grade.

Open:

* The clock latency files cannot be held within 10 ps of the final
  layouts: written again twice, the gates still differ by up to 40.2 ps
  (1.0 GHz) and 40.9 ps (1.2 GHz). Release 1.3's own file was 52.4 ps off
  its final layout, which release 1.4 left unmeasured.
* The views' timing check finds SS hold and minimum clock-to-output arcs up
  to 15.1 ps (1.0 GHz) and 17.3 ps (1.2 GHz) pessimistic, against its
  12 ps bound; the views err on the safe side and the cause was not read.
* The placement stage's misses at the 95th percentile grew to 14 to 149 ps
  on the draws (release 1.1: 10 to 42 ps); the margin carries them.
* The output buffer's proof at full 256-bit width was undecided after
  3,600 s; the narrowed proof and the lanes' independence stand in.
* Mutants 107 and 109 survive as before; no new survivor at slb.
* Release runs of both levels, the views' rebuild check in a clean clone
  and `make signoff` from a clean clone.

### Rebuilding releases 1.1 to 1.4

Releases 1.1 to 1.4 are built from release 1.4's commit 1cabbd3. In a
clone of that commit with no lock beside it, `make signoff` rebuilds the
three released GDS with SHA-256 d41d960c… (1.1), 5bfc7633… (1.2) and
f6de0521… (1.3) and signs off levels slb, slb_eco1 and slb_1200, the lock
check being not applicable (Release of the load balancer slice).

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls
it. It runs sign-off's lock, design, bench and mutant checks, synthesis,
the layout through global placement with its checks, the equivalence of
the placed netlist to the RTL, the proof of the folded RTL against release
1.2's, and the early sign-off on the placed DEF. For the 1.2 GHz grade it
synthesizes to 0.833 ns, runs slb_1200's lock and size checks, lays the
grade out through detailed placement and runs the early sign-off on the
placed DEF. It ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make layout` | layout through detailed placement in `build/layout/` |
| `make layout-final` | clock tree, routing, final DEF, netlist, SPEF and GDS |
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the model checks of the table's hazard rules (outside CI) |
| `make mutant-proofs` | the formal proofs and traces of the surviving mutants 96, 107, 109 and 20 (outside CI) |
| `make mutant-search` | the bounded searches at block level for the states that mutants 107 and 109 need (outside CI; fails while a search ends without a trace) |
| `make layout-draw SEED=N`, `make stage-margin-draws` | a calibration draw of level slb with placement seed N; the table of its draws |
| `make fold-equiv` | the folded RTL of 85cb43e against release 1.2's RTL, by reference and with every register paired |
| `make port-proofs`, `make port-proofs-case` | the changed input stage and output buffer against release 1.2's at their ports; the mutants that must give traces (outside CI) |
| `make clock-latency-check`, `make g1200-clock-latency-check` | each grade's clock latency file against its final layout |
| `make g1200-synth`, `make g1200-place`, `make g1200-final` | the 1.2 GHz grade: synthesis to 0.833 ns; layout through detailed placement; to GDS, in `build/g1200` |
| `make g1200-draw SEED=N`, `make stage-margin-draws-g1200` | a calibration draw of the grade; the table of its draws |
| `make own-checks-g1200`, `make views-g1200`, `make views-check-g1200` | own checks, hand-off views and their checks for the grade |
| `make equiv`, `make g1200-equiv`, `make g1200-equiv-case` | equivalence of each grade's synthesized and routed netlists to the RTL; the case that it must refuse |
| `make signoff` | both grades from a clean checkout to GDS, their views and equivalences, then the own checks and the whole sign-off of both levels |
| `make own-checks` | the project's own checks on the built layout of level slb |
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
SymbiYosys with Yosys and its ABC for `make mutant-proofs`, `make mutant-search` and `make port-proofs`; and OpenSTA with
tcllib's json package for the grade's starting table (commands in its run
record).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of base 2.0, one module per file |
| `sim/` | our own simulation models of the SRAM macro and of library cells |
| `model/`, `tb/` | reference model and self-checking testbench; open items stand in `tb/pending` |
| `formal/` | Murphi models of the table's hazard rules, the formal checks and searches of surviving mutants, and the port proofs |
| `constraints/` | SDC by clock and interface, for the modes func and shift |
| `flow/` | technology set-up and the layout stages of both grades; `flow/layout_settings.tcl` their shared settings, `flow/settings_slb.tcl` and `flow/settings_slb_1200.tcl` each grade's own, `flow/pre_cts_latency.tcl` and `flow/grade1200_latency.tcl` their clock latencies |
| `grade1200/` | design file of the 1.2 GHz grade |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations of levels slb and slb_1200, and their locked limits |
| `views/` | committed hand-off views of base 2.0: LEF, Liberty at SS and FF, SDC by mode; `views/g1200/` those of the 1.2 GHz grade |
| `doc/` | plan, interface, design review, technology set-up, own checks, integration and release notes |
| `runs/` | run table and records |
| `scripts/` | project checks and CI steps |
| `tests/cases/`, `tests/faults/`, `tests/fixtures/` | inputs that the project's checks must refuse, the faults that sign-off plants, and release 1.1's abstract, whose pins both grades keep |
