Release 1.2's routed block timed at 1.2 GHz
===========================================

This records the routed block of release 1.2, unchanged, timed at the faster
speed grade: clk_core at 0.833 ns instead of 1.0 ns. Every failing endpoint is
sorted into a family by its name and given a cause from its worst path. The
block comes from checkout ``e66757c`` (``git log -1 --format=%h``): the ECO 1
block under build/eco1.

What was timed
--------------

* Netlist ``build/eco1/slb_final.v`` (top ``slb``), with parasitics
  ``build/eco1/final.spef`` from the flow's extraction. All drivers were
  annotated (0 unannotated, 0 partial).
* Libraries: ``build/tech/libs_slow.txt`` (SS) for setup and
  ``build/tech/libs_fast.txt`` (FF) for hold. The fakeram_256x64 typical view
  is in both lists, and the constraints derate it by 10%.
* Functional mode used ``constraints/slb_1200_func.sdc`` (clk_core 833 ps,
  clk_ts 6.4 ns, scan_en and test_mode held at 0). Shift mode used
  ``constraints/slb_shift.sdc`` (both clocks 10 ns, test_mode 1), which is
  unchanged.
* Clocks were propagated. ``::clock_tree_built 1`` was set before ``read_sdc``,
  so that /opt/signoff/sdc.tcl counts the port budgets (450 ps in, 400 ps out)
  from the register nearest the mean clock arrival. Derates were ±5% on cells
  and nets, and the clock uncertainty was 30 ps for setup and 8 ps for hold.
* There were four sta sessions with 4 threads each, one per mode and corner:
  setup at SS and hold at FF. No session loaded both corners.

Commands, from the top of the checkout::

    for run in "func ss setup slow constraints/slb_1200_func.sdc" \
               "func ff hold fast constraints/slb_1200_func.sdc" \
               "shift ss setup slow constraints/slb_shift.sdc" \
               "shift ff hold fast constraints/slb_shift.sdc"; do
      set -- $run
      GRADE_MODE=$1 GRADE_CORNER=$2 GRADE_CHECK=$3 GRADE_LIBS=build/tech/libs_$4.txt \
      GRADE_SDC=$5 GRADE_NETLIST=build/eco1/slb_final.v GRADE_SPEF=build/eco1/final.spef \
      GRADE_OUT=build/grade_start/$1_$2_$3.tsv \
        sta -no_init -no_splash -threads 4 -exit scripts/grade_start_timing.tcl \
        > build/grade_start/$1_$2_$3.log 2>&1
    done
    python3 scripts/grade_start_table.py build/grade_start/func_ss_setup.tsv \
      build/grade_start/func_ff_hold.tsv build/grade_start/shift_ss_setup.tsv \
      build/grade_start/shift_ff_hold.tsv --rst build/grade_start/table.rst \
      > build/grade_start/table.txt

Each session took about 45 s.

Totals
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Endpoints timed
     - Failing
     - Worst slack (ps)
     - TNS (ps)
   * - func
     - SS
     - setup
     - 22,780
     - 327
     - -61.9
     - -3,914.2
   * - func
     - FF
     - hold
     - 22,750
     - 0
     - +15.0
     - 0
   * - shift
     - SS
     - setup
     - 33,339
     - 0
     - +821.1
     - 0
   * - shift
     - FF
     - hold
     - 33,310
     - 0
     - +15.0
     - 0

In total, 327 endpoint checks fail out of 112,179 timed. All of them are
functional setup at SS, and all 327 are in clk_core: 320 register, SRAM or
clock-gate setup checks and 7 output-port checks. Hold at FF does not depend on
the period, and it keeps +15.0 ps in both modes. Shift mode keeps its 10 ns and
passes.

Families
--------

Each family is a regular expression on the endpoint's name, and the first match
wins:

* SRAM inputs: ``\.u_sram\.u_macro/``
* ring walk: ``^u_ring\.(p0_|walk_|carry|slot_count)``
* sweeper scrub: ``^u_table\.u_sweeper\.``
* output ports: ``^(out_data|out_status|out_instance)(\[\d+\])?$|^(out_valid|in_ready)$``
* table candidates and words:
  ``^u_table\.(candidate_\w+|g_candidate\[\d+\]\.\w+|s6_word|s6_victim_order|s4_overlay_\w+)``
* table stage 5: ``^u_table\.s5_``
* update queue: ``^u_table\.u_update_queue\.``
* hash: ``^u_hash\.s2_``
* ingress: ``^u_ingress\.``
* egress: ``^u_egress\.``
* configuration: ``^u_config\.``
* others: everything else

Table stage 5, update queue, egress and configuration are families added here
because failing endpoints turned up in them. No failing endpoint fell to
others.

The cause of a path is decided by rules applied in order, and the first that
holds wins (``scripts/grade_start_table.py`` documents them):

1. SRAM access, if the path starts at a fakeram_256x64 output.
2. Clock latency or skew, if the skew against the path is more than 75 ps. For
   setup this is launch latency less capture latency less CRPR. At a port, the
   budget's reference register stands for the outside one.
3. Port, if the path starts or ends at a port.
4. Wire length, if net arcs take more than 20% of the data path delay, or if net
   arcs plus buffer and inverter repeaters take more than 50%.
5. Logic depth otherwise.

A family takes the cause of most of its 5 worst paths.

.. list-table::
   :header-rows: 1

   * - Family
     - Failing
     - Worst slack (ps)
     - Cause
     - Causes of all its endpoints
     - Worst path start -> end
   * - ring walk
     - 1
     - -61.9
     - logic depth
     - logic depth 1
     - ``u_ring.slot_count[1]$_SDFFE_PP0P_/QN`` -> ``u_ring.p0_removed$_DFFE_PP_/D``
   * - sweeper scrub
     - 37
     - -59.7
     - logic depth
     - logic depth 33, wire length 4
     - ``u_table.u_sweeper.check_set[7]$_DFF_P_/QN`` -> ``u_table.u_sweeper.judge_scrub_data[6]$_DFF_P_/D``
   * - table candidates and words
     - 102
     - -38.3
     - logic depth
     - logic depth 65, wire length 37
     - ``u_table.g_candidate[2].entry_q[16]$_SDFF_PP0_/QN`` -> ``u_table.candidate_ready[1]$_SDFF_PP0_/D``
   * - hash
     - 16
     - -34.3
     - logic depth
     - logic depth 16
     - ``u_payload.g_stage[1].data_q[41]$_DFF_P_/QN`` -> ``u_hash.s2_row[1]$_DFF_P_/D``
   * - egress
     - 12
     - -33.5
     - clock latency or skew
     - clock 8 (entry gate enables), wire length 4 (head_q)
     - ``out_ready`` -> ``u_egress.g_entry[1].u_gate.u_icg/ENA``
   * - ingress
     - 3
     - -32.0
     - port
     - port 2, clock 1 (input gate enable)
     - ``in_data[108]`` -> ``u_ingress.ready_q$_SDFF_PP0_/D``
   * - SRAM inputs
     - 79
     - -21.2
     - wire length
     - wire length 79 (69 wd_in, 10 addr_in)
     - ``u_table.g_candidate[1].entry_q[2]$_SDFF_PP0_/QN`` -> ``u_table.g_bank[1].g_way[3].u_sram.u_macro/wd_in[10]``
   * - update queue
     - 16
     - -20.3
     - logic depth
     - logic depth 11, clock 5 (entry gate enables)
     - ``u_payload.g_stage[6].data_q[0]$_DFF_P_/QN`` -> ``u_table.u_update_queue.entry_valid[6]$_SDFFE_PP0P_/D``
   * - table stage 5
     - 52
     - -16.1
     - logic depth
     - logic depth 52
     - ``u_table.decide_written_word[38]$_DFF_P_/QN`` -> ``u_table.s5_data[66]$_DFF_P_/D``
   * - output ports
     - 7
     - -10.0
     - port
     - port 7 (6 out_data, out_valid)
     - ``u_reset_sync.rst_registered$_DFF_P_/QN`` -> ``out_valid``
   * - configuration
     - 2
     - -7.4
     - logic depth
     - logic depth 1, clock 1 (timeout gate enable)
     - ``u_payload.g_stage[6].data_q[17]$_DFF_P_/QN`` -> ``u_config.s7_own_data[31]$_DFF_P_/D``

Worst paths
-----------

Times are in ps. The stage count includes the launch arc. Skew is launch less
capture latency, and "against" takes CRPR off it.

::

    -61.9  u_ring.slot_count[1] -> u_ring.p0_removed/D             20 stages, cell 811.1 / net 6.2,
           launch 307.2 / capture 261.8, skew 45.4, crpr 30.9, against 14.5       logic depth
    -59.7  u_table.u_sweeper.check_set[7] -> judge_scrub_data[6]/D   21 stages, cell 790.8 / net 21.1,
           skew 45.8, crpr 12.3, against 33.5                                    logic depth
    -38.3  u_table.g_candidate[2].entry_q[16] -> candidate_ready[1]  20 stages, cell 739.7 / net 43.8,
           skew 54.7, crpr 24.7, against 30.0                                    logic depth
    -33.5  out_ready -> u_egress.g_entry[1].u_gate.u_icg/ENA         7 stages, cell 172.0 / net 23.0,
           400 budget in, reference 298.5 / gate clock 107.4, against 191.1     clock latency
    -32.0  in_data[108] -> u_ingress.ready_q/D                       11 stages, cell 287.4 / net 30.5,
           450 budget in, against 44.4                                           port
    -21.2  u_table.g_candidate[1].entry_q[2] -> bank 1 way 3 wd_in[10]  13 stages (9 repeaters, 413.0),
           cell 630.5 / net 99.7, largest net 27.7, net+repeaters 70%            wire length
    -10.0  u_reset_sync.rst_registered -> out_valid                  11 stages, cell 398.8 / net 22.8,
           400 budget out                                                        port

Notes
-----

* No failing path starts at an SRAM output, so SRAM access is not the cause in
  any family. The SRAM inputs fail on the candidate write data, which goes to
  every way's macro through chains of load_slew and rebuffer repeaters. Those
  repeaters are 9 of the 13 stages on the worst path. Net arcs alone are at
  most 18% of any failing path, so the repeaters are what mark wire length
  here.
* The clock-gate enables (out_ready into the egress entry gates, in_valid into
  the input gate, s6_word into the update-queue gates, and the timeout gate)
  see their clock 106 to 188 ps after the edge. Their sources launch at about
  the mean arrival: 298.5 ps at the port reference, 291 to 310 ps at the
  registers. At 1.0 GHz the extra 167 ps covered that. Between two registers
  the skew against the path is 9 to 48 ps.
* The output ports lose on their budget. With 400 ps outside and 30 ps of
  uncertainty, a register at the mean arrival has 403 ps for clock-to-Q and
  logic. out_valid needs 421.6 ps from a register 8.6 ps early.
* As a check on the method, the same script at 1.0 GHz (``slb_func.sdc``) on
  sign-off's own SS extraction gives +116.83 ps. That is sign-off's recorded
  setup slack (116.8). On ``build/eco1/final.spef`` it gives +105.09 ps. The
  flow's extraction is more pessimistic, so at 1.2 GHz on sign-off's
  extraction only 85 endpoints fail (worst -50.2 ps, same ring walk path), not
  327. Those side runs are in build/grade_start/check_1000 and
  build/grade_start/check_signoff_spef.
* The classifier refuses bad input. For example, the command below exits 1
  with ``tests/cases/grade_start_malformed.tsv:15: 28 fields, 29 expected``::

      python3 scripts/grade_start_table.py tests/cases/grade_start_malformed.tsv
