Speed grade 1.2 GHz
===================

The 1.2 GHz grade is release 1.2's RTL laid out again for a clk_core period
of 0.833 ns, as a drop-in replacement for release 1.2. It is signed off as
level slb_1200 (``signoff/slb_1200.toml``). The layout is that of the flow
of commit 24ea31c, placement seed 1, built by ``make g1200-final`` in
``build/g1200``. Its settings are in ``flow/grade1200_settings.tcl``.

.. image:: ../doc/g1200_layout.png
   :width: 100%

Starting point
--------------

Release 1.2's routed block, timed unchanged at 0.833 ns, fails 327 setup
endpoints at SS, worst -61.9 ps, and none at hold (run record Release 1.2's
routed block timed at 1.2 GHz). Seven of the eleven families failed on
logic depth (ring walk, sweeper scrub, table candidates, hash, update
queue, table stage 5, configuration), the SRAM inputs on wire, the output
ports and ingress at the ports, and the egress on the clock lead of its
entry gates.

What closed the families
------------------------

The first layout synthesized the patched RTL to 0.833 ns with every other
setting as in release 1.1. It routed with +41.4 ps at SS in a timing
sign-off, 15.9% SLVT, at 51.9% starting utilization. Three faults showed
up behind it:

* the pin placer moved 544 of 570 pins, because the grade's netlist is
  new (S-7), so the LEF was not release 1.1's;
* the setup repair at placement rebuffered rst_ts_n ahead of its port
  buffer, and sign-off's port_buffers item failed (S-8);
* of twelve placement draws of that flow (seeds 2 to 13) only four got
  past global route: two stopped with one and nine gcell edges over M5's
  adjusted capacity, five missed setup there by 10 to 39 ps, and one
  stopped in the scan chain tracer on a clock inverter (S-10). Seed 1,
  laid out again with the port wires kept, stopped with one edge over.

The setup misses were read at the clock tree stage of seeds 4, 8, 12 and
13. Each ended at a clock gate enabled from a port: the egress entry and
head gates from out_ready, and the input gate from in_valid. On seed 8 the
entry gate 5 led the reference register by 194 ps, and its ICGx3 LVT took
46.8 ps of setup, which left 162 ps inside the block for a path of 201 ps::

    400.0  713.8 v input external delay
     22.1  740.5 v input7100/Y (BUFx6f_ASAP7_75t_SL)
     ...
     24.3  913.7 ^ rebuffer15290/Y (BUFx6f_ASAP7_75t_SL)
                 -38.8   slack (VIOLATED)  u_egress.g_entry[5].u_gate.u_icg/ENA

Synthesis had timed every clock pin, gates included, at one latency, so it
built these enables as if the gates had no lead. Three changes went in
together:

* synthesis reads the grade's latency file, registers at the mean arrival
  and each gate and SRAM clock pin at its measured offset, and targets
  0.833 ns at high effort; its latest path is now out_ready to an egress
  entry gate, met by 7 ps in its estimate;
* the stages before the tree read the same file
  (``flow/grade1200_latency.tcl``, from the grade's first routed block);
* the port-enabled gates are SLVT, 37 ps of setup against 45 for LVT.

On eight of those seeds the draws that stopped at global route fell from
five to two: one edge over capacity on seed 5 and a setup miss of 2.2 ps
on seed 12. Routing the same placements
again at global route showed the cause: with timing-driven layers off the
edges stayed, with M5 at no adjustment they went on three of four. Each
reported edge had room in its total (capacity 27, usage 26 or 27), so one
layer's adjusted capacity ran out. M5 now has no adjustment in the grade.
Release 1.1's pins DEF gives the grade its pins, and the port wires are
kept from repair. Nothing else changed, and no clock skew was used.

================================  =====================  ======================
Figure                            release 1.2            grade, commit 24ea31c
================================  =====================  ======================
setup slack at 0.833 ns, SS       -61.9 ps (327 ends)    +45.4 ps
hold slack, FF                    +15.0 ps               +12.0 ps
synthesized cells                 56,093                 54,785
synthesized cell area             20,752 um2             20,693 um2
starting utilization              52%                    51.9%
SLVT share, placed cells          6.6%                   11.6% (8,025 of 69,301)
hold buffers in the final DEF     3,441                  4,051
clock skew / insertion at SS      23.0 / 277.9 ps        23.8 / 277.4 ps
power with the workload           109.4 mW (1.0 GHz)     131.8 mW
static IR drop, worst rail        0.64% (4.5 mV)         0.76% (5.3 mV)
================================  =====================  ======================

The figures of release 1.2 come from its record run, but for its slack at
0.833 ns, which is the starting table's on the flow's extraction. The grade's come from the record run of slb_1200
on commit 24ea31c, its SLVT share and clock figures from
``make own-checks-g1200``.

Worst paths at the end
----------------------

From the record run's setup report at SS, functional mode. The port paths
now set the worst slack: the four worst groups start at in_valid, in_data
and out_ready.

==========================================  ============================  =======
Start                                       End                           Slack
==========================================  ============================  =======
in_valid                                    u_ingress.ready_q             +45.4
in_valid                                    u_ingress.u_input_gate        +48.5
in_data[108]                                u_ingress.flush_countdown_q   +49.2
out_ready                                   u_egress.g_entry[6].u_gate    +49.7
==========================================  ============================  =======

On the flow's own extraction (``scripts/grade_families.py`` on the own
checks' extracted slack) every family of the starting table keeps 41.7 ps
or more; the plan gives the table (Speed grade 1.2 GHz, Budgets and
families).

Stage margins and draws
-----------------------

Ten draws (seeds 2 to 11) routed with no router violation. After the
repair at global route none left a gcell edge over capacity; seed 10 had
one edge a track over before the repair. The margins are 160, 125 and 105
ps (19.2%, 15.0% and 12.6% of the period; plan, Stage margins at 1.2 GHz).
The global route's repeat spread of 28.34 ps is out_data[51] of seed 9.

The output ports among each draw's 200 worst endpoints, at global route:

======  =====  ======================  ==================================
Seed    Ports  Worst port miss, ps     Largest repeat spread on a port, ps
======  =====  ======================  ==================================
2       19     -22.5                   0.13
3       21     -15.6                   0.58
4       87     -20.0                   0.14
5       46     -14.5                   0.46
6       25     +9.7                    0.08
7       80     -12.5                   0.21
8       69     -11.8                   0.69
9       2      -41.1                   28.34
10      62     +6.6                    1.54
11      14     -20.3                   0.36
======  =====  ======================  ==================================

A negative miss means that the port's extracted slack came out better than
the stage predicted. On the final layout one port (out_data[32]) is among
the 200 worst, with a miss of -49.0 ps at global route and no repeat spread.

Five draws missed setup at global route (by 10.1 to 35.2 ps) and were
routed all the same. After routing, on the flow's extraction, nine met
setup (7.2 to 50.4 ps) and seed 7 missed by 4.0 ps.

Sign-off
--------

From the record run on commit 24ea31c::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS slb_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

    ir      drop/VDD  0.75729 % (at most 2), 5.3 mV at u_table.g_bank[3].g_way[0].u_sram.u_macro
    power   total     131.8 mW on the run test=workload, mode func, corner TT
    mutants all       93.333 % (at least 85), 28 of 30 caught
    mutants control   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Failed or unchecked
-------------------

* The first synthesis relaxed the whole clock to the port paths' apparent
  miss (FLOW-042), and its latency setting did not model the gates' lead.
  Both were replaced before the draws.
* A region that held the egress unit at the east end of the band broke
  placement timing (down to -507 ps) or the global route (GRT-0116) on
  every seed tried, and was dropped.
* The latency file was written from the first routed block of the grade
  (commit e31696a with local changes), not from the final one; the final
  layout's gates lead by about the same amounts.
* Sign-off's rtl check rests 385 of 33,224 compare points on random cycles
  rather than a proof (u_hash.s2_bank, s2_row and others), as a note on a
  passing check.
* Mutant survivors of this level's draw are 0 (the sweeper's in_flight
  clear inverted), 20, 96, 107 and 109. Mutant 0 has no test that kills
  it. The bench is locked for the grade, so no case was added.
