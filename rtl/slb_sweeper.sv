// Aging sweeper: reads every set in free bank cycles and queues evictions and scrubs.
module slb_sweeper
  import slb_pkg::*;
#(
  parameter int WRITE_ENTRIES = 20
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              halt,             // SRAM clear running

  input  logic [9:0]                        core_time,
  input  logic [9:0]                        timeout,

  // BANK SCHEDULER (ISSUE)
  output logic [3:0]                        request,
  output logic [3:0]                        urgent,           // waited 8 cycles in a pass behind schedule
  output logic [3:0][7:0]                   request_row,
  input  logic [3:0]                        grant,
  output logic                              wait_bubble,
  output logic                              scrub_bubble,     // a scrub refused by the shared entries

  // SRAM READ DATA (READ)
  input  logic [3:0][3:0][63:0]             read_data,        // bank, way

  // QUEUED WRITES (ECC)
  input  logic [WRITE_ENTRIES-1:0]          entry_valid,
  input  logic [WRITE_ENTRIES-1:0][9:0]     entry_set,
  input  logic [WRITE_ENTRIES-1:0][1:0]     entry_way,

  // DECIDE WRITE IN THIS CYCLE
  input  logic                              write_valid,
  input  logic [9:0]                        write_set,
  input  logic [1:0]                        write_way,

  // UPDATE QUEUE
  input  logic                              queue_open,       // fewer than three waiting, one free, port not taken by DECIDE
  input  logic [63:0]                       empty_word,
  output logic                              allocate,
  output logic                              allocate_reserve, // an eviction into the bank's sweep entry
  output logic [9:0]                        allocate_set,
  output logic [1:0]                        allocate_way,
  output logic [63:0]                       allocate_word,

  // EVENTS
  output logic                              found_single,
  output logic                              found_double,
  output logic                              evicted_idle
);

  localparam logic [9:0] BEHIND_TICKS = 10'd64;     // from the start of the previous pass

  // ROW POINTERS
  logic [3:0][7:0]   row;
  logic [3:0][9:0]   pass_start;
  logic [3:0][9:0]   previous_start;
  logic [3:0]        in_flight;
  logic [3:0][2:0]   wait_count;
  logic [3:0]        waited;
  logic [3:0]        behind;

  // READ STAGE
  logic              read_valid;
  logic [1:0]        read_bank;
  logic [7:0]        read_row;

  // ECC STAGE
  logic              check_valid;
  logic [9:0]        check_set;
  logic [3:0][63:0]  check_word;
  logic [3:0][56:0]  check_data;
  logic [3:0]        check_single;
  logic [3:0]        check_double;
  logic [3:0]        check_skip;
  logic [3:0]        check_touched;
  logic [1:0]        check_scrub_way;

  // JUDGE STAGE
  logic              judge_valid;
  logic [9:0]        judge_set;
  logic [3:0][9:0]   judge_last_seen;
  logic [3:0]        judge_empty;
  logic [3:0]        judge_single;
  logic [3:0]        judge_double;
  logic [3:0]        judge_touched;
  logic [1:0]        judge_scrub_way;
  logic [56:0]       judge_scrub_data;
  logic [63:0]       scrub_word;
  logic [3:0]        evict;
  logic [3:0]        needed;
  logic [3:0]        doable;
  logic              action_found;
  logic [1:0]        action_way;
  logic              more_needed;
  logic              judge_written;

  // WRITE STAGE
  logic              put_valid;
  logic [9:0]        put_set;
  logic              put_action;
  logic [1:0]        put_way;
  logic [63:0]       put_word;
  logic              put_needed;
  logic              put_more;
  logic              put_single;
  logic              put_double;
  logic              put_idle;
  logic              put_scrub;
  logic [3:0]        scrub_refused;
  logic              advance;

  // REQUESTS
  // A bank asks for its next row whenever no read of it is in flight. Only
  // a bank behind schedule asks for a bubble, after every 8 cycles of
  // waiting, so that its hole comes ahead of the 16-cycle bubble of the
  // eviction queued by its previous read and the two never share a hole.
  always_comb begin
    wait_bubble = 1'b0;
    for (int b = 0; b < 4; b++) begin
      request[b] = !halt && !in_flight[b];
      urgent[b] = waited[b] && behind[b];
      request_row[b] = row[b];
      wait_bubble = wait_bubble | (request[b] && behind[b] && wait_count[b] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst || halt || grant[b]) begin
        wait_count[b] <= 3'd0;
        waited[b] <= 1'b0;
      end else if (request[b]) begin
        wait_count[b] <= wait_count[b] + 3'd1;
        if (wait_count[b] == 3'd7) begin
          waited[b] <= 1'b1;
        end
      end
    end
  end

  // A pass is behind schedule once the core time has moved 64 ticks past
  // the start of the previous pass, the earliest last read of any row still
  // ahead. Counting from the current pass would let a row read early in it
  // wait out two thresholds. The flag follows a cycle late, which no tick
  // can notice.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        behind[b] <= 1'b0;
      end else begin
        behind[b] <= 10'(core_time - previous_start[b]) >= BEHIND_TICKS;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        row[b] <= 8'd0;
        pass_start[b] <= 10'd0;
        previous_start[b] <= 10'd0;
      end else if (advance && put_set[9:8] == 2'(b)) begin
        row[b] <= row[b] + 8'd1;
        if (row[b] == 8'hFF) begin
          pass_start[b] <= core_time;
          previous_start[b] <= pass_start[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst || halt) begin
        in_flight[b] <= 1'b0;
      end else if (grant[b]) begin
        in_flight[b] <= 1'b1;
      end else if (put_valid && put_set[9:8] == 2'(b)) begin
        in_flight[b] <= 1'b0;
      end
    end
  end

  // READ
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {grant[3] | grant[2], grant[3] | grant[1]};
    read_row <= row[{grant[3] | grant[2], grant[3] | grant[1]}];
  end

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_set <= {read_bank, read_row};
    check_word <= read_data[read_bank];
  end

  // ECC
  for (genvar w = 0; w < 4; w++) begin : g_decode
    slb_ecc_decode #(
      .DATA_BITS  (57),
      .CHECK_BITS (7)
    ) u_decode (
      .word         (check_word[w]),
      .data         (check_data[w]),
      .single_error (check_single[w]),
      .double_error (check_double[w])
    );
  end

  // A way with a queued write is left alone: the write replaces whatever
  // the SRAM holds, and the way is swept again in the next pass. So is a
  // way that DECIDE writes in this cycle.
  always_comb begin
    check_skip = 4'd0;
    for (int i = 0; i < WRITE_ENTRIES; i++) begin
      if (entry_valid[i] && entry_set[i] == check_set) begin
        check_skip[entry_way[i]] = 1'b1;
      end
    end
    check_touched = check_skip;
    if (write_valid && write_set == check_set) begin
      check_touched[write_way] = 1'b1;
    end
  end

  // Only the first way with a single error keeps its corrected data. A
  // later one is scrubbed after a read of the same row again.
  always_comb begin
    check_scrub_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (check_single[w] && !check_skip[w]) begin
        check_scrub_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    judge_set <= check_set;
    judge_touched <= check_touched;
    judge_scrub_way <= check_scrub_way;
    judge_scrub_data <= check_data[check_scrub_way];
    for (int w = 0; w < 4; w++) begin
      judge_last_seen[w] <= check_data[w][56:47];
      judge_empty[w] <= check_data[w][46:36] == INSTANCE_NONE;
      judge_single[w] <= check_single[w];
      judge_double[w] <= check_double[w];
    end
  end

  // JUDGE
  // A way that DECIDE wrote after the read is left alone.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      evict[w] = !judge_touched[w] && (judge_double[w]
                 || (!judge_empty[w] && 10'(core_time - judge_last_seen[w]) > timeout));
      needed[w] = evict[w] || (!judge_touched[w] && judge_single[w]);
      doable[w] = evict[w] || (needed[w] && judge_scrub_way == 2'(w));
    end
  end

  always_comb begin
    action_found = 1'b0;
    action_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (doable[w]) begin
        action_found = 1'b1;
        action_way = 2'(w);
      end
    end
    more_needed = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (needed[w] && action_way != 2'(w)) begin
        more_needed = 1'b1;
      end
    end
  end

  slb_ecc_encode #(
    .DATA_BITS  (57),
    .CHECK_BITS (7)
  ) u_scrub_encode (
    .data (judge_scrub_data),
    .word (scrub_word)
  );

  // A write by DECIDE in this cycle to the chosen way drops the action.
  assign judge_written = write_valid && write_set == judge_set && write_way == action_way;

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      put_valid <= 1'b0;
    end else begin
      put_valid <= judge_valid;
    end
  end

  always_ff @(posedge clk) begin
    put_set <= judge_set;
    put_action <= action_found && !judge_written;
    put_way <= action_way;
    put_word <= evict[action_way] ? empty_word : scrub_word;
    put_needed <= |needed;
    put_more <= more_needed || (action_found && judge_written);
    put_single <= judge_single[action_way];
    put_double <= judge_double[action_way];
    put_idle <= evict[action_way] && !judge_double[action_way];
    put_scrub <= !evict[action_way];
  end

  // WRITE
  // A DECIDE write to the same way in this cycle is made younger than this
  // one, so it lands later and wins. The bank's sweep entry takes an
  // eviction when the shared entries are closed to it. It was free when the
  // read was granted, and only this read can fill it. A scrub needs a
  // shared entry, and one that is refused makes IN insert a bubble in every
  // cycle until its bank's next write, so DECIDE empties and the shared
  // entries open.
  assign allocate = put_valid && put_action && (queue_open || !put_scrub) && !halt;
  assign allocate_reserve = allocate && !queue_open;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst || halt) begin
        scrub_refused[b] <= 1'b0;
      end else if (put_valid && put_set[9:8] == 2'(b)) begin
        scrub_refused[b] <= put_action && put_scrub && !allocate;
      end
    end
  end

  assign scrub_bubble = |scrub_refused;
  assign allocate_set = put_set;
  assign allocate_way = put_way;
  assign allocate_word = put_word;

  // The row is read again while any of its ways still wants a write.
  assign advance = put_valid && (allocate ? !put_more : !put_needed);

  // EVENTS
  assign found_single = allocate && put_single;
  assign found_double = allocate && put_double;
  assign evicted_idle = allocate && put_idle;

endmodule
