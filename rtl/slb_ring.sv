// Consistent-hashing ring SRAMs, health bits, ring walk and ring scrub.
module slb_ring #(
  parameter int NUM_INSTANCES = 1024
) (
  input  logic         clk,
  input  logic         rst,                // registered core reset, active high
  input  logic         test_enable,

  // ISSUE STAGE REQUEST (cycle 2)
  input  logic         s2_valid,
  input  logic         s2_lookup,          // data descriptor: read its ring slot
  input  logic         s2_ring_read,       // RING_READ: read word {s2_chain, s2_slot[7:2]}
  input  logic [3:0]   s2_chain,
  input  logic [7:0]   s2_slot,

  // CONFIGURATION IN ECC (cycle 4)
  input  logic         s4_config,
  input  logic [10:0]  s4_cfg_instance,

  // RING RESULT FOR THE DESCRIPTOR IN DECIDE (registered, valid in cycle 6)
  output logic [10:0]  s6_ring_instance,   // 0x7FF on a double error
  output logic         s6_ring_healthy,

  // HEALTH READ PORT FOR THE TABLE (combinational in cycle 6)
  input  logic [10:0]  s6_hit_instance,
  output logic         s6_hit_healthy,

  // INSTANCE REMOVAL, in the DECIDE cycle of an accepted HEALTH_REMOVE (not
  // of a HEALTH_DRAIN, which keeps the instance healthy)
  output logic         remove_valid,
  output logic [10:0]  remove_instance,

  // CONFIGURATION IN DECIDE (cycle 6)
  input  logic         s6_cfg_valid,
  input  logic [3:0]   s6_cfg_op,
  input  logic [15:0]  s6_cfg_address,
  input  logic [63:0]  s6_cfg_data,

  // RESULT FOR OUT (registered, valid in cycle 7)
  output logic [3:0]   s7_cfg_result,      // HEALTH_*, RING_*
  output logic [63:0]  s7_cfg_data,

  // STATUS AND ADMISSION
  output logic         walk_busy,
  output logic [10:0]  walk_instance,
  output logic         bubble_request,
  output logic         clear_busy,         // ring SRAM clear after reset

  // EVENTS FOR COUNTERS
  output logic         event_ring_single,
  output logic         event_ring_double,
  output logic [11:0]  uncorrectable_slot, // {chain, slot} of the last double error
  output logic         event_walk_done
);

  import slb_pkg::*;

  // UNPROGRAMMED SLOT
  logic [15:0]  unprogrammed_slot;

  slb_ecc_encode #(
    .DATA_BITS  (11),
    .CHECK_BITS (5)
  ) u_encode_unprogrammed (
    .data (INSTANCE_NONE),
    .word (unprogrammed_slot)
  );

  // SRAM ACCESS SIGNALS
  logic [3:0]        lookup_sram;
  logic [7:0]        lookup_address;
  logic [63:0]       rdata [4];

  logic              clearing;
  logic [7:0]        clear_address;

  logic              wb_valid;             // write buffer: configuration, walk or scrub word
  logic              wb_config;
  logic              wb_scrub;
  logic [3:0]        wb_chain;
  logic [5:0]        wb_word;
  logic [63:0]       wb_data;
  logic [3:0]        wb_single;
  logic [3:0]        wb_double;
  logic              wb_granted;
  logic [7:0]        wb_address;

  logic              fetch_request;
  logic              fetch_search;
  logic [3:0]        fetch_chain;
  logic [5:0]        fetch_word;
  logic [9:0]        fetch_target;         // {chain, word}: SRAM word[5:4], address {chain, word[3:0]}
  logic [7:0]        fetch_address;
  logic              fetch_granted;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lookup_sram[k] = s2_valid && (s2_lookup || s2_ring_read) && s2_slot[7:6] == 2'(k);
    end
  end

  assign lookup_address = {s2_chain, s2_slot[5:2]};
  assign wb_address     = {wb_chain, wb_word[3:0]};
  assign fetch_address  = {fetch_target[9:6], fetch_target[3:0]};

  // SRAMS
  // The lookup always wins its SRAM. The write buffer comes next, then the
  // walk or scrub read. The clear after reset runs alone.
  for (genvar k = 0; k < 4; k++) begin : g_ring
    logic        wb_here;
    logic        fetch_here;
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [63:0] wdata;

    assign wb_here    = wb_valid && wb_word[5:4] == 2'(k);
    assign fetch_here = fetch_request && fetch_target[5:4] == 2'(k);

    assign ce = clearing || lookup_sram[k] || wb_here || fetch_here;
    assign we = clearing || (!lookup_sram[k] && wb_here);

    always_comb begin
      if (clearing) begin
        address = clear_address;
      end else if (lookup_sram[k]) begin
        address = lookup_address;
      end else if (wb_here) begin
        address = wb_address;
      end else begin
        address = fetch_address;
      end
    end

    assign wdata = clearing ? {4{unprogrammed_slot}} : wb_data;

    slb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (wdata),
      .rdata (rdata[k])
    );
  end

  assign wb_granted    = wb_valid && !lookup_sram[wb_word[5:4]];
  assign fetch_granted = fetch_request
                         && !lookup_sram[fetch_target[5:4]]
                         && !(wb_valid && wb_word[5:4] == fetch_target[5:4]);

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != 8'hFF;
      clear_address <= clear_address + 8'd1;
    end
  end

  assign clear_busy = clearing;

  // LOOKUP READ, ECC AND MATCH
  logic [1:0]   s3_sram;
  logic [1:0]   s3_position;
  logic [63:0]  s4_word;
  logic [1:0]   s4_position;
  logic [10:0]  s4_slot_data;
  logic         s4_slot_double;
  logic [10:0]  s5_instance;
  logic [63:0]  s5_word;
  logic [63:0]  s6_word;
  logic         match_healthy;
  logic         health_write_valid;
  logic [10:0]  cfg_instance;
  logic         cfg_add;

  always_ff @(posedge clk) begin
    s3_sram     <= s2_slot[7:6];
    s3_position <= s2_slot[1:0];
    s4_word     <= rdata[s3_sram];
    s4_position <= s3_position;
  end

  slb_ecc_decode #(
    .DATA_BITS  (11),
    .CHECK_BITS (5)
  ) u_decode_lookup (
    .word         (s4_word[16 * s4_position +: 16]),
    .data         (s4_slot_data),
    .single_error (),
    .double_error (s4_slot_double)
  );

  // A configuration descriptor reads no ring slot, so its instance takes the
  // match port. Health reads, removals and drains then find their health bit
  // in s6_ring_healthy and leave the walk its own port.
  always_ff @(posedge clk) begin
    if (s4_config) begin
      s5_instance <= s4_cfg_instance;
    end else begin
      s5_instance <= s4_slot_double ? INSTANCE_NONE : s4_slot_data;
    end
    s5_word <= s4_word;
  end

  // A health change in DECIDE is written at the end of this cycle, so the
  // descriptor right behind it takes the new value from the bypass.
  always_ff @(posedge clk) begin
    s6_ring_instance <= s5_instance;
    s6_word          <= s5_word;
    if (health_write_valid && cfg_instance == s5_instance) begin
      s6_ring_healthy <= cfg_add;
    end else begin
      s6_ring_healthy <= match_healthy;
    end
  end

  // CONFIGURATION DECODE
  logic         cfg_remove;
  logic         cfg_drain;
  logic         cfg_health_change;
  logic         drain_valid;
  logic         cfg_health_read;
  logic         cfg_ring_write;
  logic         cfg_ring_read;
  logic         cfg_instance_valid;
  logic         ring_write_accept;
  logic [63:0]  ring_write_word;
  logic         walk_running;
  logic         walk_healthy;
  logic         walk_eligible;
  logic [10:0]  p0_instance;

  assign cfg_instance       = s6_cfg_address[10:0];
  assign cfg_instance_valid = cfg_instance < 11'(NUM_INSTANCES);

  assign cfg_add         = s6_cfg_valid && s6_cfg_op == OP_HEALTH_ADD;
  assign cfg_remove      = s6_cfg_valid && s6_cfg_op == OP_HEALTH_REMOVE;
  assign cfg_drain       = s6_cfg_valid && s6_cfg_op == OP_HEALTH_DRAIN;
  assign cfg_health_read = s6_cfg_valid && s6_cfg_op == OP_HEALTH_READ;
  assign cfg_ring_write  = s6_cfg_valid && (s6_cfg_op == OP_RING_WRITE || s6_cfg_op == OP_RING_WRITE_RAW);
  assign cfg_ring_read   = s6_cfg_valid && s6_cfg_op == OP_RING_READ;

  assign health_write_valid = (cfg_add || cfg_remove) && cfg_instance_valid && !walk_running;

  assign remove_valid    = cfg_remove && cfg_instance_valid && !walk_running && s6_ring_healthy;
  assign remove_instance = cfg_instance;

  // A drain walks the ring as a removal does, and leaves the health bit set
  assign drain_valid = cfg_drain && cfg_instance_valid && !walk_running && s6_ring_healthy;

  assign cfg_health_change = cfg_add || cfg_remove || cfg_drain;

  assign ring_write_accept = cfg_ring_write && !walk_running && !(wb_valid && wb_config && !wb_granted);

  for (genvar k = 0; k < 4; k++) begin : g_ring_write_encode
    slb_ecc_encode #(
      .DATA_BITS  (11),
      .CHECK_BITS (5)
    ) u_encode (
      .data (s6_cfg_data[16 * k +: 11]),
      .word (ring_write_word[16 * k +: 16])
    );
  end

  // CONFIGURATION RESULT
  always_ff @(posedge clk) begin
    if (cfg_health_change && !cfg_instance_valid) begin
      s7_cfg_result <= RESULT_ERROR;
    end else if (cfg_health_change && walk_running) begin
      s7_cfg_result <= RESULT_BUSY;
    end else if (cfg_ring_write && !ring_write_accept) begin
      s7_cfg_result <= RESULT_BUSY;
    end else begin
      s7_cfg_result <= RESULT_OK;
    end

    if (cfg_ring_read) begin
      s7_cfg_data <= s6_word;
    end else if (cfg_health_read) begin
      s7_cfg_data <= {63'd0, s6_ring_healthy};
    end else begin
      s7_cfg_data <= '0;
    end
  end

  // HEALTH BITS
  slb_health #(
    .NUM_INSTANCES (NUM_INSTANCES)
  ) u_health (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .write_valid     (health_write_valid),
    .write_instance  (cfg_instance),
    .write_healthy   (cfg_add),
    .match_instance  (s5_instance),
    .match_healthy   (match_healthy),
    .decide_instance (s6_hit_instance),
    .decide_healthy  (s6_hit_healthy),
    .walk_instance   (p0_instance),
    .walk_healthy    (walk_healthy)
  );

  // WALK AND SCRUB CONTROL
  // The walk and the scrubber share the fetch, the word buffer, the slot
  // pipeline and the write buffer. Only one of them runs at a time.
  logic         walk_start;
  logic         abort;
  logic         flush;
  logic         search_found;
  logic         search_empty;
  logic         fetch_active;
  logic         walk_fetch_request;
  logic         scrub_fetch_request;
  logic         scrub_in_flight;
  logic [9:0]   scrub_pointer;            // {chain, word}
  logic         scrub_done;
  logic         walk_done;
  logic         stage1_valid;
  logic [10:0]  stage1_tag;
  logic [1:0]   buffer_count;
  logic         p0_valid;
  logic [3:0]   p0_chain;
  logic [5:0]   p0_word;
  logic         hold;

  assign walk_start = remove_valid || drain_valid;
  assign abort      = walk_start || ring_write_accept;

  assign walk_busy = walk_running;

  // A ring write that still waits when a walk starts needs no interlock: the
  // write buffer goes ahead of any read of its own SRAM.
  assign walk_fetch_request  = walk_running && fetch_active && (buffer_count + 2'(stage1_valid)) < 2'd2;
  assign scrub_fetch_request = !walk_running && !clearing && !scrub_in_flight;
  assign fetch_request       = walk_fetch_request || scrub_fetch_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_running  <= 1'b0;
      walk_instance <= INSTANCE_NONE;
      fetch_active  <= 1'b0;
      fetch_search  <= 1'b0;
      fetch_chain   <= '0;
      fetch_word    <= '0;
    end else if (search_found) begin
      fetch_active <= 1'b1;
      fetch_search <= 1'b0;
      fetch_chain  <= p0_chain;
      fetch_word   <= 6'd63;
    end else if (search_empty) begin
      fetch_active <= p0_chain != 4'd15;
      fetch_search <= 1'b1;
      fetch_chain  <= p0_chain + 4'd1;
      fetch_word   <= '0;
    end else if (walk_start) begin
      walk_running  <= 1'b1;
      walk_instance <= cfg_instance;
      fetch_active  <= 1'b1;
      fetch_search  <= 1'b1;
      fetch_chain   <= '0;
      fetch_word    <= '0;
    end else if (walk_done) begin
      walk_running <= 1'b0;
    end else if (walk_running && fetch_granted) begin
      if (fetch_search) begin
        fetch_active <= fetch_word != 6'd63;
        fetch_word   <= fetch_word + 6'd1;
      end else if (fetch_word != 6'd0) begin
        fetch_word <= fetch_word - 6'd1;
      end else begin
        fetch_active <= fetch_chain != 4'd15;
        fetch_search <= 1'b1;
        fetch_chain  <= fetch_chain + 4'd1;
      end
    end
  end

  assign walk_done = walk_running
                     && !fetch_active
                     && !stage1_valid
                     && buffer_count == 2'd0
                     && !p0_valid
                     && !wb_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_walk_done <= 1'b0;
    end else begin
      event_walk_done <= walk_done;
    end
  end

  // Scrub one word at a time. An abort leaves the pointer on the word, so it
  // is read again after the walk or the configuration write.
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_in_flight <= 1'b0;
      scrub_pointer   <= '0;
    end else if (abort) begin
      scrub_in_flight <= 1'b0;
    end else if (scrub_done) begin
      scrub_in_flight <= 1'b0;
      scrub_pointer   <= scrub_pointer + 10'd1;
    end else if (scrub_fetch_request && fetch_granted) begin
      scrub_in_flight <= 1'b1;
    end
  end

  // WORD FETCH
  logic [10:0]  fetch_tag;                 // {search, chain, word}
  logic [63:0]  buffer_data [2];
  logic [10:0]  buffer_tag [2];
  logic         buffer_read;
  logic         buffer_write;
  logic [1:0]   slot_count;
  logic         take;
  logic         pop;

  assign flush        = abort || search_found || search_empty;
  assign fetch_target = walk_running ? {fetch_chain, fetch_word} : scrub_pointer;
  assign fetch_tag    = {walk_running && fetch_search, fetch_target};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fetch_granted;
    end
    stage1_tag <= fetch_tag;
  end

  // Two words: the one in the slot pipeline and the next one
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      buffer_count <= '0;
      buffer_read  <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(stage1_valid) - 2'(pop);
      buffer_read  <= buffer_read ^ pop;
      buffer_write <= buffer_write ^ stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      buffer_data[buffer_write] <= rdata[stage1_tag[5:4]];
      buffer_tag[buffer_write]  <= stage1_tag;
    end
  end

  // SLOT DECODE (P0)
  // The search runs from slot 0 up, the rewrite and the scrub from slot 3
  // of a word down to slot 0.
  logic [63:0]  head_data;
  logic [10:0]  head_tag;
  logic [1:0]   head_position;
  logic [15:0]  head_slot;
  logic [10:0]  head_slot_data;
  logic         head_single;
  logic         head_double;
  logic [10:0]  head_instance;
  logic         p0_search;
  logic [1:0]   p0_position;
  logic [15:0]  p0_raw;
  logic         p0_single;
  logic         p0_double;
  logic         p0_removed;

  assign head_data     = buffer_data[buffer_read];
  assign head_tag      = buffer_tag[buffer_read];
  assign head_position = head_tag[10] ? slot_count : ~slot_count;
  assign head_slot     = head_data[16 * head_position +: 16];

  slb_ecc_decode #(
    .DATA_BITS  (11),
    .CHECK_BITS (5)
  ) u_decode_walk (
    .word         (head_slot),
    .data         (head_slot_data),
    .single_error (head_single),
    .double_error (head_double)
  );

  assign head_instance = head_double ? INSTANCE_NONE : head_slot_data;

  assign take = buffer_count != 2'd0 && !hold;
  assign pop  = take && slot_count == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slot_count <= '0;
      p0_valid   <= 1'b0;
    end else if (!hold) begin
      slot_count <= slot_count + 2'(take);
      p0_valid   <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      p0_search   <= head_tag[10];
      p0_chain    <= head_tag[9:6];
      p0_word     <= head_tag[5:0];
      p0_position <= head_position;
      p0_raw      <= head_slot;
      p0_instance <= head_instance;
      p0_single   <= head_single;
      p0_double   <= head_double;
      p0_removed  <= head_instance == walk_instance;
    end
  end

  // SLOT DECIDE (P1)
  logic         act;
  logic         last;
  logic         replace;
  logic [15:0]  replacement;
  logic [15:0]  slot_out;
  logic         word_changed;
  logic [10:0]  carry;
  logic [47:0]  assembly;                  // slots 3 to 1 of the word
  logic [2:0]   assembly_replaced;
  logic [2:0]   assembly_single;
  logic [2:0]   assembly_double;
  logic         wb_load;

  assign last    = !p0_search && p0_position == 2'd0;
  assign replace = walk_running ? p0_removed : (p0_single || p0_double);

  slb_ecc_encode #(
    .DATA_BITS  (11),
    .CHECK_BITS (5)
  ) u_encode_slot (
    .data (walk_running ? carry : p0_instance),
    .word (replacement)
  );

  assign slot_out     = replace ? replacement : p0_raw;
  assign word_changed = (|assembly_replaced) || replace;

  assign hold = p0_valid && last && word_changed && wb_valid;
  assign act  = p0_valid && !hold;

  // A slot counts as healthy for the walk when its instance is healthy and
  // is not the walked one: in the search, in the carry and in the test for a
  // chain with none. For a removal the walked instance is already unhealthy.
  assign walk_eligible = walk_healthy && !p0_removed;

  assign search_found = act && walk_running && p0_search && walk_eligible;
  assign search_empty = act && walk_running && p0_search && !walk_eligible
                        && p0_word == 6'd63 && p0_position == 2'd3;

  assign wb_load    = act && last && word_changed && !abort;
  assign scrub_done = (act && last && !word_changed && !walk_running) || (wb_granted && wb_scrub);

  // The carry is the nearest healthy instance above the slot, other than the
  // walked one
  always_ff @(posedge clk) begin
    if (act && walk_running && walk_eligible) begin
      carry <= p0_instance;
    end
  end

  always_ff @(posedge clk) begin
    if (act && !last && !p0_search) begin
      for (int j = 1; j < 4; j++) begin
        if (p0_position == 2'(j)) begin
          assembly[16 * (j - 1) +: 16] <= slot_out;
          assembly_replaced[j - 1]     <= replace;
          assembly_single[j - 1]       <= p0_single;
          assembly_double[j - 1]       <= p0_double;
        end
      end
    end
  end

  // WRITE BUFFER
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else if (ring_write_accept || wb_load) begin
      wb_valid <= 1'b1;
    end else if (wb_granted || (walk_start && wb_scrub)) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write_accept) begin
      wb_config <= 1'b1;
      wb_scrub  <= 1'b0;
      wb_chain  <= s6_cfg_address[9:6];
      wb_word   <= s6_cfg_address[5:0];
      wb_data   <= s6_cfg_op == OP_RING_WRITE_RAW ? s6_cfg_data : ring_write_word;
    end else if (wb_load) begin
      wb_config <= 1'b0;
      wb_scrub  <= !walk_running;
      wb_chain  <= p0_chain;
      wb_word   <= p0_word;
      wb_data   <= {assembly, slot_out};
      wb_single <= {assembly_single, p0_single};
      wb_double <= {assembly_double, p0_double};
    end
  end

  // BUBBLE REQUESTS
  // Scrub words never ask for a bubble
  logic [4:0]   wb_wait;
  logic [4:0]   fetch_wait;

  always_ff @(posedge clk) begin
    if (rst || !wb_valid || wb_scrub || wb_granted) begin
      wb_wait <= '0;
    end else if (!wb_wait[4]) begin
      wb_wait <= wb_wait + 5'd1;
    end
  end

  // A walk read behind the write buffer waits only for lookups. Once a hole
  // reaches its SRAM the holes behind it are already on their way, so the
  // count restarts and the run of bubbles stays at five.
  always_ff @(posedge clk) begin
    if (rst || !walk_fetch_request || fetch_granted || !lookup_sram[fetch_target[5:4]]) begin
      fetch_wait <= '0;
    end else if (!fetch_wait[4]) begin
      fetch_wait <= fetch_wait + 5'd1;
    end
  end

  // RUN BUDGET
  // A run of bubbles ends when its first hole reaches ISSUE, five at most.
  // Runs may start four back to back and then one every 52 cycles, so no
  // 1,004 cycles, and no 1,000 with a run cut at their start, hold more than
  // 24 runs. An access without budget keeps waiting.
  logic         wants_bubble;
  logic         requesting;
  logic         run_start;
  logic [2:0]   run_budget;
  logic [5:0]   budget_cycle;
  logic         budget_refill;

  assign wants_bubble   = wb_wait[4] || fetch_wait[4];
  assign run_start      = wants_bubble && !requesting && run_budget != 3'd0;
  assign bubble_request = wants_bubble && (requesting || run_budget != 3'd0);
  assign budget_refill  = budget_cycle == 6'd51;

  always_ff @(posedge clk) begin
    if (rst) begin
      requesting   <= 1'b0;
      run_budget   <= 3'd4;
      budget_cycle <= '0;
    end else begin
      requesting   <= bubble_request;
      budget_cycle <= budget_refill ? 6'd0 : budget_cycle + 6'd1;
      if (run_start && !budget_refill) begin
        run_budget <= run_budget - 3'd1;
      end else if (budget_refill && !run_start && run_budget != 3'd4) begin
        run_budget <= run_budget + 3'd1;
      end
    end
  end

  // ERROR EVENTS
  // Errors count when the repaired word reaches the SRAM, one slot a cycle.
  // The next scrub write comes at least seven cycles later, after the last.
  logic [3:0]   emit_single;
  logic [3:0]   emit_double;
  logic [3:0]   emit_chain;
  logic [5:0]   emit_word;
  logic [1:0]   emit_position;

  always_comb begin
    emit_position = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (emit_double[j]) begin
        emit_position = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_single <= '0;
      emit_double <= '0;
    end else if (wb_granted && wb_scrub) begin
      emit_single <= wb_single;
      emit_double <= wb_double;
    end else begin
      emit_single <= emit_single & (emit_single - 4'd1);
      emit_double <= emit_double & (emit_double - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (wb_granted && wb_scrub) begin
      emit_chain <= wb_chain;
      emit_word  <= wb_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uncorrectable_slot <= '0;
    end else if (event_ring_double) begin
      uncorrectable_slot <= {emit_chain, emit_word, emit_position};
    end
  end

  assign event_ring_single = |emit_single;
  assign event_ring_double = |emit_double;

endmodule
