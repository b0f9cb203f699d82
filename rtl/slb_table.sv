// Sticky-flow table: four banks of four ways, write drain, overlay, match and decide.
module slb_table
  import slb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,                // registered core reset, active high
  input  logic         test_enable,        // scan_en, opens the clock gates

  // ISSUE STAGE REQUEST (cycle 2)
  input  logic         s2_valid,           // a descriptor is in ISSUE
  input  logic         s2_lookup,          // data descriptor: look up its set
  input  logic         s2_table_read,      // TABLE_READ: read the set, return way s2_way
  input  logic [1:0]   s2_bank,
  input  logic [7:0]   s2_row,
  input  logic [35:0]  s2_signature,
  input  logic [1:0]   s2_way,

  // RAW TABLE WRITE IN ECC (cycle 4)
  input  logic         s4_table_write,
  input  logic [63:0]  s4_cfg_data,

  // PARAMETERS
  input  logic [9:0]   core_time,
  input  logic [9:0]   timeout,

  // RING RESULT FOR THE DESCRIPTOR IN DECIDE (cycle 6)
  input  logic [10:0]  s6_ring_instance,
  input  logic         s6_ring_healthy,

  // HEALTH READ PORT FOR THE HIT OR PENDING INSTANCE (combinational in cycle 6)
  output logic [10:0]  s6_hit_instance,
  input  logic         s6_hit_healthy,

  // INSTANCE REMOVAL, in the DECIDE cycle of HEALTH_REMOVE
  input  logic         remove_valid,
  input  logic [10:0]  remove_instance,

  // CONFIGURATION IN DECIDE (cycle 6)
  input  logic         s6_cfg_valid,
  input  logic [3:0]   s6_cfg_op,
  input  logic [15:0]  s6_cfg_address,
  input  logic [63:0]  s6_cfg_data,

  // RESULT FOR OUT (registered, valid in cycle 7)
  output logic [10:0]  s7_instance,
  output logic [2:0]   s7_status,
  output logic [3:0]   s7_cfg_result,      // TABLE_WRITE_RAW, TABLE_READ, FLUSH
  output logic [63:0]  s7_cfg_data,        // TABLE_READ data

  // ADMISSION
  output logic         bubble_request,
  output logic         clear_busy,         // SRAM clear after reset or FLUSH

  // EVENTS FOR COUNTERS (one-cycle pulses)
  output logic         event_table_single,
  output logic         event_table_double,
  output logic         event_eviction,
  output logic         event_refresh_dropped
);


  localparam int PENDING_ENTRIES = 8;
  localparam int QUEUE_ENTRIES = 16;
  localparam int WRITE_ENTRIES = PENDING_ENTRIES + QUEUE_ENTRIES;
  localparam int PENDING_INDEX_BITS = $clog2(PENDING_ENTRIES);
  localparam int QUEUE_INDEX_BITS = $clog2(QUEUE_ENTRIES);
  localparam int PAIRS = WRITE_ENTRIES * (WRITE_ENTRIES - 1) / 2;

  // Bit of the age order that holds the pair (first, second), first < second
  function automatic int pair_index(input int first, input int second);
    return first * WRITE_ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [63:0]                              empty_word;

  // CLEAR
  logic                                     clear_active;
  logic [7:0]                               clear_row;

  // PENDING-INSERT TABLE
  logic                                     pending_free;
  logic [PENDING_INDEX_BITS-1:0]            pending_free_index;
  logic [PENDING_INDEX_BITS-1:0]            pending_written_index;
  logic                                     pending_written;
  logic [PENDING_ENTRIES-1:0]               pending_issue;
  logic [PENDING_ENTRIES-1:0]               pending_match;
  logic [3:0]                               pending_held_ways;
  logic [PENDING_ENTRIES-1:0]               pending_valid;
  logic [PENDING_ENTRIES-1:0]               pending_waiting;
  logic [PENDING_ENTRIES-1:0]               pending_newest;
  logic [PENDING_ENTRIES-1:0]               pending_healthy;
  logic [PENDING_ENTRIES-1:0]               pending_overdue;
  logic [PENDING_ENTRIES-1:0][9:0]          pending_set;
  logic [PENDING_ENTRIES-1:0][1:0]          pending_way;
  logic [PENDING_ENTRIES-1:0][63:0]         pending_word;
  logic [PENDING_ENTRIES-1:0][10:0]         pending_instance;
  logic                                     pending_wait_bubble;
  logic                                     pending_crowded;

  // UPDATE QUEUE
  logic                                     queue_allocate;
  logic [9:0]                               queue_allocate_set;
  logic [1:0]                               queue_allocate_way;
  logic [63:0]                              queue_allocate_word;
  logic [QUEUE_INDEX_BITS-1:0]              queue_allocate_index;
  logic                                     queue_open;
  logic [QUEUE_ENTRIES-1:0]                 queue_issue;
  logic [QUEUE_ENTRIES-1:0]                 queue_valid;
  logic [QUEUE_ENTRIES-1:0]                 queue_waiting;
  logic [QUEUE_ENTRIES-1:0]                 queue_newest;
  logic [QUEUE_ENTRIES-1:0]                 queue_overdue;
  logic [QUEUE_ENTRIES-1:0]                 queue_expired;
  logic [QUEUE_ENTRIES-1:0]                 queue_sweep;
  logic [QUEUE_ENTRIES-1:0][9:0]            queue_set;
  logic [QUEUE_ENTRIES-1:0][1:0]            queue_way;
  logic [QUEUE_ENTRIES-1:0][63:0]           queue_word;
  logic                                     queue_busy;
  logic                                     queue_admit;
  logic                                     queue_raw_admit;
  logic                                     queue_wait_bubble;
  logic                                     queue_expired_dropped;
  logic                                     decide_dropped_q;
  logic                                     queue_dropped_q;
  logic [3:0]                               drops_owed;

  // ALL QUEUED WRITES: pending-insert entries first, then the update queue
  logic [WRITE_ENTRIES-1:0]                 entry_valid;
  logic [WRITE_ENTRIES-1:0]                 entry_waiting;
  logic [WRITE_ENTRIES-1:0]                 entry_newest;
  logic [WRITE_ENTRIES-1:0]                 entry_overdue;
  logic [WRITE_ENTRIES-1:0]                 entry_expired;
  logic [WRITE_ENTRIES-1:0]                 entry_sweep;
  logic [WRITE_ENTRIES-1:0][9:0]            entry_set;
  logic [WRITE_ENTRIES-1:0][1:0]            entry_way;
  logic [WRITE_ENTRIES-1:0][63:0]           entry_word;
  logic [WRITE_ENTRIES-1:0]                 entry_issue;
  logic [WRITE_ENTRIES-1:0]                 entry_chosen;      // a candidate now or next
  logic [WRITE_ENTRIES-1:0]                 entry_candidate;   // a candidate now

  // WRITE CANDIDATES
  logic [PAIRS-1:0]                         age_order;         // bit set when the lower entry is older
  logic [WRITE_ENTRIES-1:0]                 written_first;
  logic [WRITE_ENTRIES-1:0]                 written_second;
  logic [WRITE_ENTRIES-1:0]                 eligible;
  logic [WRITE_ENTRIES-1:0]                 blocked;
  logic [WRITE_ENTRIES-1:0]                 oldest;
  logic [3:0][WRITE_ENTRIES-1:0]            pick_entry;
  logic [3:0]                               pick_found;
  logic [3:0][7:0]                          pick_row;
  logic [3:0][1:0]                          pick_way;
  logic [3:0][WRITE_ENTRIES-1:0]            candidate_entry;
  logic [3:0][7:0]                          candidate_row;
  logic [3:0][1:0]                          candidate_way;
  logic [3:0][63:0]                         candidate_word;   // selected from the entries in ISSUE
  logic [3:0]                               candidate_ready;
  logic [3:0]                               candidate_urgent;
  logic [3:0]                               candidate_keep;
  logic [3:0]                               candidate_expired;
  logic [3:0]                               sweep_arrived;     // the sweeper queued a write of the bank
  logic [3:0]                               candidate_sweep;
  logic [3:0][WRITE_ENTRIES-1:0]            next_entry;
  logic [3:0]                               next_ready;
  logic [PENDING_ENTRIES-1:0]               rebind_entry;

  // BANK SCHEDULER
  logic [3:0]                               lookup_bank;
  logic [3:0]                               bank_free;
  logic [3:0]                               take_write;
  logic [3:0]                               sweep_candidate;
  logic [3:0]                               sweep_chosen;
  logic [3:0]                               sweep_grant;
  logic [3:0][3:0][63:0]                    read_data;

  // SWEEPER
  logic [3:0]                               sweep_request;
  logic [3:0]                               sweep_urgent;
  logic [3:0][7:0]                          sweep_row;
  logic                                     sweep_wait_bubble;
  logic                                     sweep_superseded;
  logic                                     sweep_allocate;
  logic                                     sweep_reserve;
  logic [3:0]                               sweep_reserve_open;
  logic                                     sweep_scrub_bubble;
  logic [9:0]                               sweep_set;
  logic [1:0]                               sweep_way;
  logic [63:0]                              sweep_word;
  logic                                     sweep_found_single;
  logic                                     sweep_found_double;
  logic                                     sweep_evicted_idle;

  // WRITES MADE IN THIS CYCLE
  logic [3:0]                               decide_ways;
  logic [3:0]                               sweep_ways;
  logic [PENDING_ENTRIES-1:0]               decide_pending_entry;
  logic [63:0]                              decide_word;
  logic [63:0]                              decide_written_word;
  logic                                     decide_restoring;  // a refresh, or a raw write of a flow
  logic                                     sweep_scrub;

  // READ (cycle 3)
  logic                                     s3_lookup;
  logic                                     s3_table_read;
  logic [9:0]                               s3_set;
  logic [35:0]                              s3_signature;
  logic [1:0]                               s3_way;
  logic [3:0]                               overlay_hit;
  logic [3:0][63:0]                         overlay_word;

  // ECC (cycle 4)
  logic                                     s4_lookup;
  logic                                     s4_table_read;
  logic [9:0]                               s4_set;
  logic [35:0]                              s4_signature;
  logic [1:0]                               s4_way;
  logic [3:0][63:0]                         s4_stored;
  logic [3:0]                               s4_overlay_hit;
  logic [3:0][63:0]                         s4_overlay_word;
  logic [3:0]                               s4_from_decide;
  logic [3:0][63:0]                         checked_word;
  logic [3:0][56:0]                         checked_data;
  logic [3:0]                               checked_double;
  logic [63:0]                              raw_word;
  logic                                     ecc_restore;
  logic [1:0]                               ecc_restore_way;
  logic [10:0]                              ecc_restore_instance;

  // MATCH (cycle 5)
  logic                                     s5_lookup;
  logic                                     s5_table_read;
  logic                                     s5_table_write;
  logic [9:0]                               s5_set;
  logic [35:0]                              s5_signature;
  logic [3:0][56:0]                         s5_data;
  logic [3:0]                               s5_double;
  logic [6:0]                               s5_check;
  logic [3:0]                               s5_written_ways;
  logic                                     s5_restore;        // a refresh or scrub of this flow since the overlay
  logic [1:0]                               s5_restore_way;
  logic [10:0]                              s5_restore_instance;
  logic                                     match_decide_flow; // same set and signature as the descriptor in DECIDE
  logic                                     match_restore;
  logic [1:0]                               match_restore_way;
  logic [10:0]                              match_restore_instance;
  logic                                     match_hit;
  logic [1:0]                               match_hit_way;
  logic [10:0]                              match_hit_instance;
  logic                                     match_hit_stale;
  logic                                     match_hit_young;
  logic [5:0]                               match_victim_order;
  logic [63:0]                              signature_word;
  logic [3:0][63:0]                         instance_word;
  logic [3:0]                               newest_pending_way;
  logic [PENDING_ENTRIES-1:0]               newest_pending_match;

  // DECIDE (cycle 6)
  logic                                     s6_lookup;
  logic                                     s6_raw_flow;       // TABLE_WRITE_RAW of a word that holds a flow
  logic [9:0]                               s6_set;
  logic [63:0]                              s6_word;           // hit entry without last-seen, or a TABLE_READ or raw write word
  logic [6:0]                               s6_signature_code;
  logic                                     s6_hit;
  logic [1:0]                               s6_hit_way;
  logic                                     s6_hit_stale;
  logic                                     s6_hit_young;
  logic [5:0]                               s6_victim_order;
  logic [PENDING_ENTRIES-1:0]               s6_pending_match;
  logic [3:0]                               s6_held_ways;
  logic [3:0]                               s6_written_ways;
  logic [10:0]                              decide_instance;
  logic [2:0]                               decide_status;
  logic [3:0]                               decide_cfg_result;
  logic [9:0]                               decide_write_set;
  logic [1:0]                               decide_write_way;
  logic                                     decide_supersede;
  logic                                     decide_replace;
  logic                                     decide_pending_allocate;
  logic                                     decide_pending_rebind;
  logic [PENDING_INDEX_BITS-1:0]            decide_pending_index;
  logic [63:0]                              decide_learn_word;
  logic                                     decide_queue_claim;
  logic                                     decide_queue_allocate;
  logic [63:0]                              decide_queue_word;
  logic                                     decide_flush;
  logic                                     decide_refresh_dropped;

  slb_ecc_encode #(
    .DATA_BITS  (57),
    .CHECK_BITS (7)
  ) u_empty_encode (
    .data ({10'd0, INSTANCE_NONE, 36'd0}),
    .word (empty_word)
  );

  // CLEAR
  // All 16 SRAMs are written with the empty entry, one row a cycle, after
  // reset and after a FLUSH. No lookup is admitted meanwhile.
  always_ff @(posedge clk) begin
    if (rst || decide_flush) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_active;

  // PENDING-INSERT TABLE
  slb_pending #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_pending (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .flush           (decide_flush),
    .allocate        (decide_pending_allocate),
    .rebind          (decide_pending_rebind),
    .rebind_index    (decide_pending_index),
    .supersede       (decide_supersede),
    .write_set       (decide_write_set),
    .write_way       (decide_write_way),
    .write_word      (decide_learn_word),
    .free_valid      (pending_free),
    .free_index      (pending_free_index),
    .remove_valid    (remove_valid),
    .remove_instance (remove_instance),
    .issue           (pending_issue),
    .match_set       (s5_set),
    .match_signature (s5_signature),
    .match           (pending_match),
    .held_ways       (pending_held_ways),
    .entry_valid     (pending_valid),
    .entry_waiting   (pending_waiting),
    .entry_newest    (pending_newest),
    .entry_healthy   (pending_healthy),
    .entry_overdue   (pending_overdue),
    .entry_set       (pending_set),
    .entry_way       (pending_way),
    .entry_word      (pending_word),
    .wait_bubble     (pending_wait_bubble),
    .crowded         (pending_crowded)
  );

  // UPDATE QUEUE
  // DECIDE and the sweeper share one write port to the shared entries. The
  // sweeper writes there only in a cycle that DECIDE cannot claim, and
  // otherwise into the sweep entry of the row's bank. When DECIDE writes
  // the sweeper's way in the same cycle, DECIDE's write is the newer one.
  assign queue_open = queue_admit && !decide_queue_claim;
  assign sweep_superseded = decide_supersede && decide_write_set == sweep_set && decide_write_way == sweep_way;
  assign queue_allocate = decide_queue_allocate || (sweep_allocate && !sweep_reserve);
  assign queue_allocate_set = decide_queue_claim ? decide_write_set : sweep_set;
  assign queue_allocate_way = decide_queue_claim ? decide_write_way : sweep_way;
  assign queue_allocate_word = decide_queue_claim ? decide_queue_word : sweep_word;

  slb_update_queue #(
    .ENTRIES (QUEUE_ENTRIES)
  ) u_update_queue (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .flush          (decide_flush),
    .allocate       (queue_allocate),
    .allocate_set   (queue_allocate_set),
    .allocate_way   (queue_allocate_way),
    .allocate_word  (queue_allocate_word),
    .allocate_newest (decide_queue_claim || !sweep_superseded),
    .allocate_young (decide_queue_claim && s6_lookup && s6_hit_young),
    .allocate_sweep (!decide_queue_allocate),
    .allocate_index (queue_allocate_index),
    .reserve_allocate (sweep_reserve),
    .reserve_set    (sweep_set),
    .reserve_way    (sweep_way),
    .empty_word     (empty_word),
    .reserve_newest (!sweep_superseded),
    .reserve_free   (sweep_reserve_open),
    .supersede      (decide_supersede),
    .replace        (decide_replace),
    .write_set      (decide_write_set),
    .write_way      (decide_write_way),
    .issue          (queue_issue),
    .protect        (entry_chosen[WRITE_ENTRIES-1:PENDING_ENTRIES]),
    .candidate      (entry_candidate[WRITE_ENTRIES-1:PENDING_ENTRIES]),
    .entry_valid    (queue_valid),
    .entry_waiting  (queue_waiting),
    .entry_newest   (queue_newest),
    .entry_overdue  (queue_overdue),
    .entry_expired  (queue_expired),
    .entry_sweep    (queue_sweep),
    .entry_set      (queue_set),
    .entry_way      (queue_way),
    .entry_word     (queue_word),
    .busy           (queue_busy),
    .open           (queue_admit),
    .raw_open       (queue_raw_admit),
    .wait_bubble    (queue_wait_bubble),
    .expired_dropped (queue_expired_dropped)
  );

  assign entry_valid = {queue_valid, pending_valid};
  assign entry_waiting = {queue_waiting, pending_waiting};
  assign entry_newest = {queue_newest, pending_newest};
  assign entry_overdue = {queue_overdue, pending_overdue};
  assign entry_expired = {queue_expired, {PENDING_ENTRIES{1'b0}}};
  assign entry_sweep = {queue_sweep, {PENDING_ENTRIES{1'b0}}};
  assign entry_set = {queue_set, pending_set};
  assign entry_way = {queue_way, pending_way};
  assign entry_word = {queue_word, pending_word};
  assign pending_issue = entry_issue[PENDING_ENTRIES-1:0];
  assign queue_issue = entry_issue[WRITE_ENTRIES-1:PENDING_ENTRIES];

  // AGE ORDER OF QUEUED WRITES
  // A bank drains its queued writes oldest first, so writes to one way
  // reach the SRAM in the order they were made. DECIDE's entry counts as
  // younger than the sweeper's when both are made in one cycle.
  //
  // The sweeper's writes go ahead of every other write of their bank, in
  // the order they were made, so that the holes that they and the sweep
  // reads ask for are not taken by young refreshes, which ask for none.
  // This never reorders two writes to one way, because the sweeper leaves
  // alone every way that has a queued write.
  assign pending_written = decide_pending_allocate || decide_pending_rebind;
  assign pending_written_index = decide_pending_rebind ? decide_pending_index : pending_free_index;

  always_comb begin
    written_first = '0;
    written_second = '0;
    written_first[PENDING_ENTRIES + (sweep_reserve ? QUEUE_ENTRIES - 4 + int'(sweep_set[9:8])
                                                   : int'(queue_allocate_index))] = sweep_allocate;
    written_second[int'(pending_written_index)] = pending_written;
    written_second[PENDING_ENTRIES + int'(queue_allocate_index)] = decide_queue_allocate;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_ENTRIES; i++) begin
      for (int j = i + 1; j < WRITE_ENTRIES; j++) begin
        if (written_second[j]) begin
          age_order[pair_index(i, j)] <= 1'b1;
        end else if (written_second[i]) begin
          age_order[pair_index(i, j)] <= 1'b0;
        end else if (written_first[j]) begin
          age_order[pair_index(i, j)] <= entry_sweep[i];
        end else if (written_first[i]) begin
          age_order[pair_index(i, j)] <= !entry_sweep[j];
        end
      end
    end
  end

  // WRITE CANDIDATES
  // Each bank holds its next write in registers, so that ISSUE drives the
  // SRAMs from flops through a select. The pick is the oldest waiting entry
  // of the bank other than the present candidate, which it replaces once
  // that one issues or no longer waits. The word is selected from the entry
  // in ISSUE, where the one-hot register leaves a short path. An expired
  // young refresh is never picked.
  always_comb begin
    for (int i = 0; i < WRITE_ENTRIES; i++) begin
      eligible[i] = entry_waiting[i] && !entry_expired[i];
      for (int b = 0; b < 4; b++) begin
        eligible[i] = eligible[i] && !candidate_entry[b][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WRITE_ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < WRITE_ENTRIES; j++) begin
        if (j < i) begin
          blocked[i] = blocked[i]
                       | (eligible[j] && entry_set[j][9:8] == entry_set[i][9:8] && age_order[pair_index(j, i)]);
        end else if (j > i) begin
          blocked[i] = blocked[i]
                       | (eligible[j] && entry_set[j][9:8] == entry_set[i][9:8] && !age_order[pair_index(i, j)]);
        end
      end
      oldest[i] = eligible[i] && !blocked[i];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_row[b] = 8'd0;
      pick_way[b] = 2'd0;
      for (int i = 0; i < WRITE_ENTRIES; i++) begin
        pick_entry[b][i] = oldest[i] && entry_set[i][9:8] == 2'(b);
        if (pick_entry[b][i]) begin
          pick_row[b] = pick_row[b] | entry_set[i][7:0];
          pick_way[b] = pick_way[b] | entry_way[i];
        end
      end
      pick_found[b] = |pick_entry[b];
    end
  end

  // A candidate stays until it issues. An update-queue entry chosen as a
  // candidate is never dropped by a learn, but a pending-insert entry that
  // is rebound in place takes the age of a new write, so it gives up its
  // place to older writes of its bank. An expired young refresh gives up
  // its place too, and the queue drops it once no bank holds it. So does
  // a candidate that the sweeper did not write, in the cycle after the
  // sweeper queues a write of its bank.
  always_comb begin
    rebind_entry = '0;
    rebind_entry[decide_pending_index] = decide_pending_rebind;
    entry_chosen = '0;
    entry_candidate = '0;
    for (int b = 0; b < 4; b++) begin
      candidate_word[b] = 64'd0;
      for (int i = 0; i < WRITE_ENTRIES; i++) begin
        if (candidate_entry[b][i]) begin
          candidate_word[b] = candidate_word[b] | entry_word[i];
        end
      end
      candidate_expired[b] = |(candidate_entry[b] & entry_expired);
      candidate_keep[b] = candidate_ready[b] && !take_write[b] && !candidate_expired[b]
                          && !(sweep_arrived[b] && !candidate_sweep[b]);
      next_entry[b] = candidate_keep[b] ? candidate_entry[b] : pick_entry[b];
      next_ready[b] = (candidate_keep[b] || pick_found[b])
                      && !decide_flush
                      && !(|(next_entry[b][PENDING_ENTRIES-1:0] & rebind_entry));
      entry_chosen = entry_chosen | candidate_entry[b] | pick_entry[b];
      entry_candidate = entry_candidate | candidate_entry[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_candidate
    logic                     candidate_clk;
    logic [WRITE_ENTRIES-1:0] entry_q;
    logic [7:0]               row_q;
    logic [1:0]               way_q;
    logic                     sweep_q;

    slb_clock_gate u_gate (
      .clk         (clk),
      .enable      (!candidate_keep[b] | rst),
      .test_enable (test_enable),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      entry_q <= pick_entry[b];
      row_q <= pick_row[b];
      way_q <= pick_way[b];
      sweep_q <= |(pick_entry[b] & entry_sweep);
    end

    assign candidate_entry[b] = entry_q;
    assign candidate_row[b] = row_q;
    assign candidate_way[b] = way_q;
    assign candidate_sweep[b] = sweep_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_ready[b] <= 1'b0;
        sweep_arrived[b] <= 1'b0;
      end else begin
        candidate_ready[b] <= next_ready[b];
        sweep_arrived[b] <= sweep_allocate && sweep_set[9:8] == 2'(b);
      end
      candidate_urgent[b] <= |(next_entry[b] & entry_overdue);
    end
  end

  // BANK SCHEDULER
  // A bank that the lookup leaves free takes an overdue write, then a sweep
  // read that has waited 8 cycles in a pass behind schedule, then any
  // queued write, then a sweep read. Only one sweep read is granted a
  // cycle, and only while its bank's sweep entry is free.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_bank[b] = s2_valid && (s2_lookup || s2_table_read) && s2_bank == 2'(b);
      bank_free[b] = !clear_active && !lookup_bank[b];
      sweep_candidate[b] = bank_free[b] && sweep_request[b] && sweep_reserve_open[b]
                           && (sweep_urgent[b] ? !(candidate_ready[b] && candidate_urgent[b]) : !candidate_ready[b]);
    end
  end

  // The lowest bank wins, one that waits behind schedule first
  assign sweep_chosen = (|(sweep_candidate & sweep_urgent)) ? sweep_candidate & sweep_urgent : sweep_candidate;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sweep_grant[b] = sweep_chosen[b];
      for (int lower = 0; lower < b; lower++) begin
        sweep_grant[b] = sweep_grant[b] && !sweep_chosen[lower];
      end
    end
  end

  always_comb begin
    entry_issue = '0;
    for (int b = 0; b < 4; b++) begin
      take_write[b] = bank_free[b] && candidate_ready[b] && !sweep_grant[b];
      if (take_write[b]) begin
        entry_issue = entry_issue | candidate_entry[b];
      end
    end
  end

  // SRAMS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]  address;
    logic [63:0] wdata;

    always_comb begin
      if (clear_active) begin
        address = clear_row;
      end else if (lookup_bank[b]) begin
        address = s2_row;
      end else if (sweep_grant[b]) begin
        address = sweep_row[b];
      end else begin
        address = candidate_row[b];
      end
    end

    assign wdata = clear_active ? empty_word : candidate_word[b];

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic we;
      logic ce;

      assign we = clear_active || (take_write[b] && candidate_way[b] == 2'(w));
      assign ce = we || lookup_bank[b] || sweep_grant[b];

      slb_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (address),
        .wdata (wdata),
        .rdata (read_data[b][w])
      );
    end
  end

  // WRITES MADE IN THIS CYCLE
  // Descriptors between READ and DECIDE collect the ways of their set that
  // are written after their read, so that none of them needs the entries
  // made later than its own stage.
  always_comb begin
    decide_ways = 4'd0;
    decide_ways[decide_write_way] = decide_supersede;
    sweep_ways = 4'd0;
    sweep_ways[sweep_way] = sweep_allocate;
    decide_pending_entry = '0;
    decide_pending_entry[pending_written_index] = pending_written;
  end

  assign decide_word = decide_replace ? decide_learn_word : decide_queue_word;
  assign decide_restoring = (s6_lookup || s6_raw_flow) && decide_queue_allocate;
  assign sweep_scrub = sweep_allocate && sweep_word[46:36] != INSTANCE_NONE;

  always_ff @(posedge clk) begin
    decide_written_word <= decide_word;
  end

  // READ
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_lookup <= 1'b0;
      s3_table_read <= 1'b0;
    end else begin
      s3_lookup <= s2_valid && s2_lookup;
      s3_table_read <= s2_valid && s2_table_read;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= {s2_bank, s2_row};
    s3_signature <= s2_signature;
    s3_way <= s2_way;
  end

  // The newest queued word of each way, from the entries of this cycle and
  // the sweeper's write of this cycle, which only goes to a way without
  // queued writes. DECIDE's write of this cycle replaces it in ECC.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      overlay_hit[w] = 1'b0;
      overlay_word[w] = 64'd0;
      for (int i = 0; i < WRITE_ENTRIES; i++) begin
        if (entry_valid[i] && entry_newest[i] && entry_set[i] == s3_set && entry_way[i] == 2'(w)) begin
          overlay_hit[w] = 1'b1;
          overlay_word[w] = overlay_word[w] | entry_word[i];
        end
      end
      if (sweep_ways[w] && sweep_set == s3_set) begin
        overlay_hit[w] = 1'b1;
        overlay_word[w] = overlay_word[w] | sweep_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_lookup <= 1'b0;
      s4_table_read <= 1'b0;
    end else begin
      s4_lookup <= s3_lookup;
      s4_table_read <= s3_table_read;
    end
  end

  always_ff @(posedge clk) begin
    s4_set <= s3_set;
    s4_signature <= s3_signature;
    s4_way <= s3_way;
    s4_stored <= read_data[s3_set[9:8]];
    s4_overlay_hit <= overlay_hit;
    s4_overlay_word <= overlay_word;
    s4_from_decide <= (s3_set == decide_write_set) ? decide_ways : 4'd0;
  end

  // ECC
  // DECIDE's write of the last cycle goes before the newest queued word,
  // which goes before the SRAM's. A raw table write has its word corrected
  // by the way 0 decoder, for DECIDE to forward.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (w == 0 && s4_table_write) begin
        checked_word[w] = s4_cfg_data;
      end else if (s4_from_decide[w]) begin
        checked_word[w] = decide_written_word;
      end else if (s4_overlay_hit[w]) begin
        checked_word[w] = s4_overlay_word[w];
      end else begin
        checked_word[w] = s4_stored[w];
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_decode
    slb_ecc_decode #(
      .DATA_BITS  (57),
      .CHECK_BITS (7)
    ) u_decode (
      .word         (checked_word[w]),
      .data         (checked_data[w]),
      .single_error (),
      .double_error (checked_double[w])
    );
  end

  // RESTORING WRITES
  // A refresh or scrub worked out from an older read can bring back an entry
  // that a double error has hidden from this read, so the newest one of this
  // flow made since the overlay is followed to DECIDE and bound like a table
  // hit. A raw write of the flow is followed the same way, or the lookup
  // would learn the flow again into a second way. Any other write to its way
  // ends it. Of the two writes of a cycle, the sweeper's is the older.
  always_comb begin
    ecc_restore = 1'b0;
    ecc_restore_way = 2'd0;
    ecc_restore_instance = 11'd0;
    if (sweep_scrub && s4_set == sweep_set && s4_signature == sweep_word[35:0]) begin
      ecc_restore = 1'b1;
      ecc_restore_way = sweep_way;
      ecc_restore_instance = sweep_word[46:36];
    end
    if (decide_supersede && s4_set == decide_write_set) begin
      if (decide_restoring && s4_signature == s6_word[35:0]) begin
        ecc_restore = 1'b1;
        ecc_restore_way = decide_write_way;
        ecc_restore_instance = s6_word[46:36];
      end else if (ecc_restore_way == decide_write_way) begin
        ecc_restore = 1'b0;
      end
    end
  end

  // TABLE_READ returns the stored word of one way, uncorrected, through the
  // way 0 data register.
  assign raw_word = s4_stored[s4_way];

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_lookup <= 1'b0;
      s5_table_read <= 1'b0;
      s5_table_write <= 1'b0;
    end else begin
      s5_lookup <= s4_lookup;
      s5_table_read <= s4_table_read;
      s5_table_write <= s4_table_write;
    end
  end

  always_ff @(posedge clk) begin
    s5_set <= s4_set;
    s5_signature <= s4_signature;
    s5_check <= raw_word[63:57];
    s5_double <= checked_double;
    s5_data[3:1] <= checked_data[3:1];
    s5_data[0] <= s4_table_read ? raw_word[56:0] : checked_data[0];
    s5_written_ways <= ((s4_set == decide_write_set) ? decide_ways : 4'd0)
                       | ((s4_set == sweep_set) ? sweep_ways : 4'd0);
    s5_restore <= ecc_restore;
    s5_restore_way <= ecc_restore_way;
    s5_restore_instance <= ecc_restore_instance;
  end

  // MATCH
  slb_match u_match (
    .way_data      (s5_data),
    .way_double    (s5_double),
    .signature     (s5_signature),
    .core_time     (core_time),
    .timeout       (timeout),
    .hit           (match_hit),
    .hit_way       (match_hit_way),
    .hit_instance  (match_hit_instance),
    .hit_stale     (match_hit_stale),
    .hit_young     (match_hit_young),
    .victim_order  (match_victim_order)
  );

  // Check bits of the signature and of each way's instance, from which
  // DECIDE builds its new words
  slb_ecc_encode #(
    .DATA_BITS  (57),
    .CHECK_BITS (7)
  ) u_signature_encode (
    .data ({21'd0, s5_signature}),
    .word (signature_word)
  );

  for (genvar w = 0; w < 4; w++) begin : g_instance_encode
    slb_ecc_encode #(
      .DATA_BITS  (57),
      .CHECK_BITS (7)
    ) u_encode (
      .data ({10'd0, s5_data[w][46:36], 36'd0}),
      .word (instance_word[w])
    );
  end

  // The entry that DECIDE makes in this cycle is not among the entries
  // compared here, so it joins the match and the held ways directly.
  assign match_decide_flow = s5_set == s6_set && s5_signature == s6_word[35:0];

  always_comb begin
    newest_pending_way = 4'd0;
    if (s5_set == decide_write_set) begin
      newest_pending_way[decide_write_way] = pending_written;
    end
    newest_pending_match = '0;
    if (match_decide_flow) begin
      newest_pending_match = decide_pending_entry;
    end
  end

  always_comb begin
    match_restore = s5_restore;
    match_restore_way = s5_restore_way;
    match_restore_instance = s5_restore_instance;
    if (sweep_allocate && s5_set == sweep_set) begin
      if (sweep_scrub && s5_signature == sweep_word[35:0]) begin
        match_restore = 1'b1;
        match_restore_way = sweep_way;
        match_restore_instance = sweep_word[46:36];
      end else if (match_restore_way == sweep_way) begin
        match_restore = 1'b0;
      end
    end
    if (decide_supersede && s5_set == decide_write_set) begin
      if (decide_restoring && match_decide_flow) begin
        match_restore = 1'b1;
        match_restore_way = decide_write_way;
        match_restore_instance = s6_word[46:36];
      end else if (match_restore_way == decide_write_way) begin
        match_restore = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_lookup <= 1'b0;
      s6_raw_flow <= 1'b0;
    end else begin
      s6_lookup <= s5_lookup;
      s6_raw_flow <= s5_table_write && !s5_double[0] && s5_data[0][46:36] != INSTANCE_NONE;
    end
  end

  // A restoring write counts as a hit that is never refreshed, because its
  // way has been written since the read. Its check bits are not needed. A
  // raw table write carries its corrected word to DECIDE.
  always_ff @(posedge clk) begin
    s6_set <= s5_set;
    s6_word[56:47] <= s5_data[0][56:47];
    if (s5_table_read || s5_table_write) begin
      s6_word[63:57] <= s5_check;
      s6_word[46:0] <= s5_data[0][46:0];
    end else begin
      s6_word[63:57] <= signature_word[63:57] ^ instance_word[match_hit_way][63:57];
      s6_word[46:36] <= match_restore ? match_restore_instance : match_hit_instance;
      s6_word[35:0] <= s5_signature;
    end
    s6_signature_code <= signature_word[63:57];
    s6_hit <= match_hit || match_restore;
    s6_hit_way <= match_restore ? match_restore_way : match_hit_way;
    s6_hit_stale <= match_hit_stale && !match_restore;
    s6_hit_young <= match_hit_young;
    s6_victim_order <= match_victim_order;
    s6_pending_match <= pending_match | newest_pending_match;
    s6_held_ways <= pending_held_ways | newest_pending_way;
    s6_written_ways <= s5_written_ways
                       | ((s5_set == decide_write_set) ? decide_ways : 4'd0)
                       | ((s5_set == sweep_set) ? sweep_ways : 4'd0);
  end

  // DECIDE
  assign s6_hit_instance = s6_word[46:36];

  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      pending_instance[i] = pending_word[i][46:36];
    end
  end

  slb_decide #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_decide (
    .lookup           (s6_lookup),
    .set              (s6_set),
    .entry            (s6_word[46:0]),
    .entry_code       (s6_word[63:57]),
    .signature_code   (s6_signature_code),
    .hit              (s6_hit),
    .hit_way          (s6_hit_way),
    .hit_stale        (s6_hit_stale),
    .hit_young        (s6_hit_young),
    .victim_order     (s6_victim_order),
    .pending_match    (s6_pending_match),
    .held_ways        (s6_held_ways),
    .written_ways     (s6_written_ways),
    .core_time        (core_time),
    .pending_valid    (pending_valid),
    .pending_healthy  (pending_healthy),
    .pending_way      (pending_way),
    .pending_instance (pending_instance),
    .pending_free     (pending_free),
    .queue_open       (queue_admit),
    .queue_raw_open   (queue_raw_admit),
    .ring_instance    (s6_ring_instance),
    .ring_healthy     (s6_ring_healthy),
    .hit_healthy      (s6_hit_healthy),
    .cfg_valid        (s6_cfg_valid),
    .cfg_op           (s6_cfg_op),
    .cfg_address      (s6_cfg_address[11:0]),
    .cfg_data         (s6_cfg_data),
    .bound_instance   (decide_instance),
    .status           (decide_status),
    .cfg_result       (decide_cfg_result),
    .write_set        (decide_write_set),
    .write_way        (decide_write_way),
    .supersede        (decide_supersede),
    .replace          (decide_replace),
    .pending_allocate (decide_pending_allocate),
    .pending_rebind   (decide_pending_rebind),
    .pending_index    (decide_pending_index),
    .learn_word       (decide_learn_word),
    .queue_claim      (decide_queue_claim),
    .queue_allocate   (decide_queue_allocate),
    .queue_word       (decide_queue_word),
    .flush            (decide_flush),
    .refresh_dropped  (decide_refresh_dropped)
  );

  // OUT
  always_ff @(posedge clk) begin
    s7_instance <= decide_instance;
    s7_status <= decide_status;
    s7_cfg_result <= decide_cfg_result;
    s7_cfg_data <= s6_word;
  end

  // SWEEPER
  slb_sweeper #(
    .WRITE_ENTRIES (WRITE_ENTRIES)
  ) u_sweeper (
    .clk           (clk),
    .rst           (rst),
    .halt          (clear_active),
    .core_time     (core_time),
    .timeout       (timeout),
    .request       (sweep_request),
    .urgent        (sweep_urgent),
    .request_row   (sweep_row),
    .grant         (sweep_grant),
    .wait_bubble   (sweep_wait_bubble),
    .scrub_bubble  (sweep_scrub_bubble),
    .read_data     (read_data),
    .entry_valid   (entry_valid),
    .entry_set     (entry_set),
    .entry_way     (entry_way),
    .write_valid   (decide_supersede),
    .write_set     (decide_write_set),
    .write_way     (decide_write_way),
    .queue_open    (queue_open),
    .empty_word    (empty_word),
    .allocate      (sweep_allocate),
    .allocate_reserve (sweep_reserve),
    .allocate_set  (sweep_set),
    .allocate_way  (sweep_way),
    .allocate_word (sweep_word),
    .found_single  (sweep_found_single),
    .found_double  (sweep_found_double),
    .evicted_idle  (sweep_evicted_idle)
  );

  // ADMISSION AND EVENTS
  assign bubble_request = pending_wait_bubble
                          || pending_crowded
                          || queue_wait_bubble
                          || queue_busy
                          || sweep_wait_bubble
                          || sweep_scrub_bubble;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_table_single <= 1'b0;
      event_table_double <= 1'b0;
      event_eviction <= 1'b0;
    end else begin
      event_table_single <= sweep_found_single;
      event_table_double <= sweep_found_double;
      event_eviction <= sweep_evicted_idle;
    end
  end

  // DROPPED REFRESHES
  // DECIDE and the queue can each drop a young refresh in the same cycle,
  // and the counter takes one a cycle, so the second is owed. Every expired
  // refresh was admitted in a cycle in which DECIDE dropped none, so no
  // more than the 12 shared queue entries are ever owed. Both drops are registered
  // first to keep the count off DECIDE's paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_dropped_q <= 1'b0;
      queue_dropped_q <= 1'b0;
      event_refresh_dropped <= 1'b0;
      drops_owed <= 4'd0;
    end else begin
      decide_dropped_q <= decide_refresh_dropped;
      queue_dropped_q <= queue_expired_dropped;
      event_refresh_dropped <= decide_dropped_q || queue_dropped_q || drops_owed != 4'd0;
      if (decide_dropped_q && queue_dropped_q) begin
        drops_owed <= drops_owed + 4'd1;
      end else if (!decide_dropped_q && !queue_dropped_q && drops_owed != 4'd0) begin
        drops_owed <= drops_owed - 4'd1;
      end
    end
  end

endmodule
