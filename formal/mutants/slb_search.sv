// One copy of the block with the table's data left free, to search for queue states that mutants need.
//
// The block is whole, but run_block_search.sh cuts these nets, which then
// take any value in every cycle: the table's SRAM read data and its checked
// words, the pending-insert match, the sweeper's read word, the hash
// results, the ring's results, the configuration registers, the descriptor's
// configuration fields from DECIDE on, the output credits, the core reset,
// the core time and the table's clear. Every lookup can therefore hit, miss,
// be stale or young as the search likes, which the testbench can arrange by
// planting words with raw table writes. A trace here is a schedule of
// descriptors at the table, not yet a sequence at the block's ports.
//
// SEARCH RULES
// S1 rst is high in the first cycle and low after it.
// S2 scan_en and test_mode are low.
// S3 the clear after reset has ended: clear_active is low after the first
//    cycle, so that step 1 is the first cycle of traffic.
// S4 the core time does not move, as with the slow ticks of the reset value.
// S5 the ring asks for no bubble and is not clearing.
//
// TARGETS
// ENTRY7_BUBBLE (mutant 107): update-queue entry 7 waits with a wait count
//   of 15 while nothing else asks for a bubble and admission is open. The
//   block then drops in_ready in the next cycle and mutant 107 does not.
// ENTRY9_READ (mutant 109): a lookup reads entry 9's set while entry 9 still
//   waits, which any difference of mutant 109 needs (entry_newest is read by
//   the overlay alone, and a lookup after the write reads the new word).
// ENTRY3_BUBBLE (the search's case): as ENTRY7_BUBBLE for entry 3, which the
//   testbench reaches (run linerate).
module slb_search (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ts,
  input  logic         rst_ts_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         out_ready
);

  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [10:0]  out_instance;
  logic [2:0]   out_status;
  logic [15:0]  scan_out;

  slb u_dut (.*);

  // Low in the first cycle only
  logic started = 1'b0;
  logic [9:0] first_time;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    if (!started) begin
      first_time <= u_dut.core_time;
    end
  end

  // SEARCH RULES
  always_comb begin
    if (!started) begin
      s1_reset: assume (u_dut.rst);
    end else begin
      s1_no_reset: assume (!u_dut.rst);
      s3_cleared: assume (!u_dut.u_table.clear_active);
      s4_time_still: assume (u_dut.core_time == first_time);
    end
    s2_mission_mode: assume (!scan_en && !test_mode);
    s5_ring_idle: assume (!u_dut.ring_bubble_request && !u_dut.ring_clear_busy);
  end

  // Every source of a bubble but the one of queue entry N
  function automatic logic others_quiet(input int entry);
    logic quiet;
    quiet = !u_dut.u_table.pending_wait_bubble && !u_dut.u_table.pending_crowded
            && !u_dut.u_table.queue_busy && !u_dut.u_table.sweep_wait_bubble
            && u_dut.u_ingress.admission_open;
    for (int i = 0; i < 12; i++) begin
      if (i != entry && u_dut.u_table.u_update_queue.entry_waiting[i]
          && u_dut.u_table.u_update_queue.wait_count[i] == 4'd15) begin
        quiet = 1'b0;
      end
    end
    return quiet;
  endfunction

  // TARGETS
  always_comb begin
    if (started) begin
`ifdef ENTRY7_BUBBLE
      t_entry7_bubble: assert (!(u_dut.u_table.u_update_queue.entry_waiting[7]
                                 && u_dut.u_table.u_update_queue.wait_count[7] == 4'd15
                                 && others_quiet(7)));
`endif
`ifdef ENTRY3_BUBBLE
      t_entry3_bubble: assert (!(u_dut.u_table.u_update_queue.entry_waiting[3]
                                 && u_dut.u_table.u_update_queue.wait_count[3] == 4'd15
                                 && others_quiet(3)));
`endif
`ifdef ENTRY9_READ
      t_entry9_read: assert (!(u_dut.u_table.s2_valid && u_dut.u_table.s2_lookup
                               && u_dut.u_table.u_update_queue.entry_waiting[9]
                               && {u_dut.u_table.s2_bank, u_dut.u_table.s2_row}
                                  == u_dut.u_table.u_update_queue.entry_set[9]));
`endif
    end
  end

endmodule
