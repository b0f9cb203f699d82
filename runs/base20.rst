Base 2.0: one RTL for both grades
=================================

Base 2.0 is the full-layer base that a later metal-only ECO starts from.
It folds ECO 1 into ``rtl/``, takes the input ports off every clock gate
enable, carries spare-cell islands, and lays out both grades from one set
of stages with a settings file each. Every figure below names its run.

Starting point
--------------

Release 1.2 (1.0 GHz) closed setup at +116.8 ps SS on its record run.
Release 1.3 (1.2 GHz) closed at +45.4 ps, and its four worst groups started
at ports: in_valid into the ready register (+45.4) and the input clock gate
(+48.5), in_data[108] into the flush countdown (+49.2), out_ready into the
egress entry gates (+49.7). A clock gate leads its registers by 100 to
200 ps, so a port that reaches a gate enable loses that lead, and five of
the grade's ten draws missed setup at global route by 10 to 35 ps.

What changed and why
--------------------

* Fold. ``rtl/`` of 85cb43e equals release 1.2's patched RTL byte for
  byte. ``make fold-equiv`` proved its netlist against a reference of
  release 1.2's RTL (replace mode) and the two netlists with every one of
  the 10,484 registers paired by name (strict mode), both EQUIVALENT. The
  same target on release 1.4's own ``rtl/``, which lacks the drain, ended
  NOT-EQUIVALENT. The bench and model are the locked ones (release 1.4's
  with the ECO's bench patch); the bench passed 16 of 16 at 85cb43e.
* Port rule (0db0016). The input register's gate opens on the registered
  ready and in_valid selects a hold mux; the admission test is made per
  credit move on the registered occupancy; the egress entries take every
  word at the write pointer, with gates on registered state; the head
  register holds through a mux that out_ready selects. Synthesis at 1.0 ns:
  +724 cells, +93 um2, no register. ``make port-proofs`` proved both
  modules equal to 85cb43e's at their ports (input stage at full width in
  2 s, output buffer at 8 data bits in 170 s; 256 bits was undecided after
  3,600 s at pdr frame 16). The layout's repair stage now stops on any
  clock gate enabled from a descriptor input; on 85cb43e's netlist it
  stopped at ``u_egress.g_entry[0].u_gate.u_icg`` (out_ready), on 2.0's it
  reports 65 gates and none.
* Spare islands: 48 islands of 14 cells on a 12 x 4 grid, 91.7 um2, spare
  flops on clk_core and out of the chains by name (plan, Spare cells).
* One flow. Each grade reads its settings file. M5 runs without a global
  route adjustment in both grades (CL-16). No clock gate is named for a
  faster flavour, since no port reaches a gate enable.
* Pins. The first 2.0 layouts let the pin placer place level slb's pins,
  and the LEF check found 550 of 570 pins moved from release 1.1's. Both
  grades now take every signal pin from release 1.1's abstract, and both
  LEFs equal release 1.1's apart from comment lines.
* Port wires. The first record run of level slb failed electrical
  (``port_buffers``: rst_ts_n meets logic with no buffer); level slb now
  keeps the port wires from repair, as the grade did.

Clock latency files
-------------------

Release 1.4 left the grade's latency file unmeasured against its final
layout. Measured now by ``make clock-latency-check``'s comparison in a
clean clone of 7039d27: release 1.3's file is off by up to 52.4 ps at its
own final layout (47 of 65 gates over 10 ps, SRAM pins 11.6 ps), release
1.1's by 44.8 ps (28 gates, SRAM pins 12.8 ps).

For 2.0 the files of both grades were written from 2.0's routed layouts
and both grades laid out again, twice (7985e47, c215e84). The gates moved
by up to 49.1 ps from one layout to the next, and the largest difference
swapped sign on the same gate (u_payload.g_stage[2]: -41.8, then +45.8
ps). The tree builder and the trim place and size each gate anew, so the
file cannot follow a layout that it changes. On the final layouts the
largest differences are 40.2 ps (1.0 GHz, 14 of 65 gates over 10 ps) and
40.9 ps (1.2 GHz, 15 gates); the item stays open in ``tb/pending``.

Draws
-----

Ten draws of each grade (seeds 2 to 11) with the flow of 4c955a5, the
final seed 1 fixed before: every draw met setup at global route (1.0 GHz
43.9 to 96.2 ps, 1.2 GHz 27.4 to 43.3 ps) and routed with no router
violation. On an earlier round with the pin placer's pins (flow of
c215e84) seed 7 of level slb stopped at global route with one M2 gcell
edge a track over capacity; the other 19 draws routed. Margins: 165, 90
and 75 ps at 1.0 GHz, 130, 100 and 75 ps at 1.2 GHz (plan, Stage margins).

Before and after
----------------

Sign-off figures come from the record runs on 0f4fcd8 (2.0) and of
releases 1.2 (35b3c64) and 1.3 (24ea31c); own-check figures from the own
checks on the final layouts (seed 1).

==============================  ===========  ===========  ===========  ===========
Figure                          1.2, 1.0 GHz 2.0, 1.0 GHz 1.3, 1.2 GHz 2.0, 1.2 GHz
==============================  ===========  ===========  ===========  ===========
setup, SS (ps)                  +116.8       +81.8        +45.4        +52.0
hold, FF (ps)                   +13.0        +10.4        +12.0        +9.8
synthesized cells               56,093       56,817       54,785       55,871
starting utilization            52%          52.53%       51.9%        52.39%
  without spares                             52.31%                    52.17%
SLVT share                      6.6%         7.0%         11.6%        12.0%
hold buffers                    3,441        3,503        4,051        4,277
skew / insertion at SS (ps)     23.0 / 277.9 24.3 / 266.6 23.8 / 277.4 23.7 / 283.6
power, workload (mW)            109.4        110.7        131.8        133.6
static IR drop, worst rail      0.64%        0.64%        0.76%        0.76%
draws met setup at global route 11 of 14     10 of 10     5 of 10      10 of 10
==============================  ===========  ===========  ===========  ===========

At 1.0 GHz the worst setup path now runs from in_valid to the input
register's D pin through the hold mux (+81.8 ps, to s0_data[167]), the
port path that the rule allows; release 1.2's was +116.8 ps inside the
block. At 1.2 GHz the worst path is the same kind (+52.0 ps, in_valid to s0_data[205]), 6.6 ps better than release 1.3's port paths into the ready register and the clock gates, and the output ports close at +84.2 ps (head_valid_q to out_data[157]).

What failed or went unchecked
-----------------------------

* The latency files, as above.
* The views' timing check: SS hold and minimum clock-to-output arcs are
  up to 15.1 ps (1.0 GHz) and 17.3 ps (1.2 GHz) more pessimistic in the
  models than in flat timing, against the check's 12 ps bound. Not read.
* The placement stage's 95th-percentile miss grew to 14 to 149 ps on the
  draws; the margins carry it, and the cause was not read.
* The draws of level slb were built before it kept its port wires from
  repair; its final layout keeps them and passes its stage margins.
* The output buffer's proof at 256 data bits was undecided after 3,600 s.
  With test_enable free both port proofs give traces, since the new
  registers hold through their D mux in scan shift where the old ones
  loaded; scan flops take SI there, and the own scan shift check passes on
  both routed netlists, but no formal check covers it.
* The release runs, the faults planted only at a release, and `make
  signoff` in a clean clone were not run for 2.0.
