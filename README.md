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

Main builds base 2.0 with its defects mended: a ring walk that
configuration traffic could stop, idle entries of a bank read in every
cycle that wrapped unseen, refresh bubbles after every tick, bubble runs
of six during a walk, the time count's restart, and, last, many flows of
one bank that shut the sweeper out of the update queue so that idle
entries of another bank wrapped (each bank's sweep now has an update-queue
entry for its evictions), and, last, a full bank read in every cycle whose
sweep lost its holes to older writes (the sweeper's writes now go ahead of
the bank's other writes). Both grades were laid out again from the RTL of
5a4a214, and both levels have a whole sign-off on bddd657
(``signoff run signoff/NAME.toml --record``): SIGNOFF PASS at both levels,
30 checks each. Base 2.0 is not released: the release runs (``--release``)
and a clean-clone `make signoff` have not been run on it, and two own
checks are open (below and in `tb/pending`). Run records: Base 2.0: one
RTL for both grades (`runs/base20.rst`), Base 2.0 defects
(`runs/defects20.rst`), Base 2.0: sweep entries for evictions
(`runs/sweep_entries20.rst`) and Base 2.0: sweeper writes first
(`runs/sweep_order20.rst`).

| Target | Specification | 1.0 GHz (slb) | 1.2 GHz (slb_1200) | Source |
|---|---|---|---|---|
| clk_core | 1.0 GHz or 1.2 GHz, 30 ps setup and 8 ps hold uncertainty | setup +113.0 ps, hold +9.2 ps | setup +50.7 ps, hold +12.2 ps | sign-off slack, record runs on bddd657 |
| Port budgets | input 450 ps, output 400 ps, from the mean clock arrival | met; port registers 11.9 ps from the mean | met; port registers 11.4 ps from the mean | sign-off slack; `own-clock-check` |
| Drop-in | outline, pins, pin order, macros, straps, M7 reservation of release 1.1 | LEF equal to release 1.1's | LEF equal to release 1.1's | `make views-lef-same-base`, `views-lef-same-g1200`; sign-off rebuilt |
| Port rule | no input port reaches a clock gate enable | 65 gates, none | 65 gates, none | repair stage; `make port-proofs` (at 3cc3b64) |
| Spare cells | 1% to 2% of the cell area, within about 20 um | 48 islands, 91.7 um2, 13.1 um | same islands | plan, Spare cells; `make layout-check` |
| Starting utilization | within one point of 52%, spares counted | 52.97% (52.74% without) | 52.84% (52.62% without) | floorplan stage |
| Draws reaching routing with setup met at global route | at least 8 of 10 | 10 of 10 | 10 of 10 | `make stage-margin-draws`, `-g1200`, on base 2.0 before the mends (flow of 4c955a5); not drawn again |
| Static IR drop | at most 2% per rail | 0.64% (4.5 mV) | 0.76% (5.3 mV), SRAMs at 1.8 mW | sign-off ir |
| Power | (workload) | 113.3 mW | 135.3 mW | sign-off power |
| SLVT share | at most 28% of cells | 6.8% | 11.5% | `own-vt-share` on each final DEF |
| Per-layer RC | within 10% of extraction, M2 to M7 | within 3.1% | within 6.1% | `own-rc-correlation` |
| Clock figures | (plan) register skew 30 ps, mean insertion 300 ps at SS | skew 23.9 ps, insertion 280.7 ps | skew 27.5 ps, insertion 261.1 ps | `own-clock-check` |
| Throughput, latency | 1,000 and 900 per 1,000 cycles, at most 10 cycles | 1,000, 1,000, 8 | 1,000, 1,000, 8 | sign-off goals, worst 1,000 cycles across tick boundaries at tick_select 4 to 10 |
| Verification | mutants 85% and 70% in control, coverage 90% | 27 of 30, 16 of 20; lines 99.7%, branches 99.8% | 27 of 30, 16 of 20 | sign-off mutants, coverage |

Done in this round:

* The five defects, each with a test that fails on 3cc3b64 and passes
  now: `walkpoll`, `agewrap`, `tickrate`, `walkruns` (`make
  bench-defects`) and `make timebase-restart`. The walk keeps its own
  health port, a walk read's wait restarts at a hole, and a budget of bubble
  runs holds any 1,000 cycles to 24 runs (880 descriptors); the sweeper
  counts behind from the previous pass; young refreshes never ask for a
  bubble; ticks are masked across the time count's restart.
* Checks that measure what the requirements ask: the throughput runs cross
  tick boundaries at tick_select 4 to 10, level slb counts its SLVT share
  on the final DEF (own checks, `make signoff`, a planted fault at
  release), and CI runs the coverage check.
* Corrections to the Interface: the sweep bound for rows with several ways
  to write, the walk's rate and length, the refresh and eviction race,
  the FLUSH gap, tick_select writes, KEY_WRITE word 2, the empty entry, the
  ring error counters and the handshake; the own checks' stage margins now
  point to the plan's tables.

Open:

* The clock latency files were not written again for the new layouts: the
  gates differ by up to 41.2 ps (1.0 GHz, 25 of 65 over) and 30.1 ps (1.2
  GHz, 27 over) against the 10 ps bound, and the four sweep entries' gates
  are not in the files. Written
  twice before, the files did not converge either.
* The views' timing check finds SS hold arcs up to 20.5 ps (1.0 GHz, 18
  figures) and 16.1 ps (1.2 GHz, 10 figures) pessimistic, against its 12
  ps bound; the views err on the safe side and the cause was not read.
* Mutants 0 (the sweeper's new write placed behind other writes in higher
  queue entries), 24 (one pair of the write candidates' age comparison
  stuck), 92, 94, 101 and 109 (entry 10's young flag, entry 1's due flag,
  entry 9's wait count, a wait count's increment) survive sign-off's draw
  on the present RTL, with no bench check or proof yet. Mutant 0, applied
  to the RTL by hand, also passes singlesweep. 101 is the counterpart of the earlier
  draw's 97, which `make mutant-proofs` proved equivalent; `make
  mutant-search` was written for the earlier draw and was not run again.
* A sweeper write that has not asked for its bubble can take a hole that an
  overdue learn or old refresh asked for; the plan bounds the delay by
  reasoning, and no run measures it beyond linerate's learn on a hammered
  bank.
* The sweep's bound leaves 31 ticks for holes taken by overdue writes and
  for scrubs refused by the shared update-queue entries; no test holds a
  scrub under load, and the allowance for refused scrubs is an
  estimate. The update queue's scaled model in `make model` keeps its
  earlier single threshold and has no sweep entries.
* `make mutant-proofs` was not brought to the update queue's present ports
  and the present draw of mutants; its miter does not build on the present
  RTL.
* The placement stage's misses at the 95th percentile grew to 14 to 149 ps
  on base 2.0's draws (release 1.1: 10 to 42 ps); the margin carries them.
* The output buffer's proof at full 256-bit width was undecided after
  3,600 s; the narrowed proof and the lanes' independence stand in.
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
it. It runs sign-off's lock, design, bench, mutant and coverage checks, the
bench tests outside sign-off's twelve runs and the time base's restart
test, synthesis, the layout through global placement with its checks, the
equivalence of the placed netlist to the RTL, the proof of the folded RTL
against release 1.2's, and the early sign-off on the placed DEF. For the
1.2 GHz grade it synthesizes to 0.833 ns, runs slb_1200's lock and size
checks, lays the grade out through detailed placement and runs the early
sign-off on the placed DEF. It ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make layout` | layout through detailed placement in `build/layout/` |
| `make layout-final` | clock tree, routing, final DEF, netlist, SPEF and GDS |
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-defects` | the bench tests outside sign-off's list: the walk under configuration in every cycle, idle entries of a bank read in every cycle, the worst window across tick boundaries, the walk's runs of bubbles, idle entries of a free bank while many flows hold another, idle entries filling a bank that 32 flows or one flow read in every cycle |
| `make timebase-restart` | the time base with synchroniser bits landing on different edges, across rst_ts_n pulses |
| `make model` | the model checks of the table's hazard rules (outside CI) |
| `make mutant-proofs` | the formal proofs of the earlier draw's mutant 97 and of mutant 20; the update queue's miter has the queue's earlier ports and does not build on the present RTL (outside CI) |
| `make mutant-search` | bounded searches at block level for update-queue states (entries 7 and 9 waiting); written for an earlier draw of mutants and not run on the present RTL (outside CI) |
| `make layout-draw SEED=N`, `make stage-margin-draws` | a calibration draw of level slb with placement seed N; the table of its draws |
| `make fold-equiv` | the folded RTL of 85cb43e against release 1.2's RTL, by reference and with every register paired |
| `make port-proofs`, `make port-proofs-case` | the changed input stage and output buffer against release 1.2's at their ports; the mutants that must give traces (outside CI) |
| `make clock-latency-check`, `make g1200-clock-latency-check` | each grade's clock latency file against its final layout |
| `make g1200-synth`, `make g1200-place`, `make g1200-final` | the 1.2 GHz grade: synthesis to 0.833 ns; layout through detailed placement; to GDS, in `build/g1200` |
| `make g1200-draw SEED=N`, `make stage-margin-draws-g1200` | a calibration draw of the grade; the table of its draws |
| `make own-checks-g1200`, `make views-g1200`, `make views-check-g1200` | own checks, hand-off views and their checks for the grade |
| `make equiv`, `make g1200-equiv`, `make g1200-equiv-case` | equivalence of each grade's synthesized and routed netlists to the RTL; the case that it must refuse |
| `make signoff` | both grades from a clean checkout to GDS, their views and equivalences, then the own checks and the whole sign-off of both levels |
| `make own-checks` | the project's own checks on the built layout of level slb, its SLVT share among them |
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
