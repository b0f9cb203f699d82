// Update queue: refreshes, evictions, scrubs and raw writes on their way to the table SRAMs.
module slb_update_queue #(
  parameter int ENTRIES = 16                                 // the last four hold evictions, one a bank
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,
  input  logic                              flush,

  // NEW ENTRY FROM DECIDE OR THE SWEEPER
  input  logic                              allocate,
  input  logic [9:0]                        allocate_set,
  input  logic [1:0]                        allocate_way,
  input  logic [63:0]                       allocate_word,
  input  logic                              allocate_newest,  // no DECIDE write to the same way in this cycle
  input  logic                              allocate_young,   // a refresh of an entry at most half the timeout old
  input  logic                              allocate_sweep,   // an eviction or scrub from the sweeper
  output logic [$clog2(ENTRIES)-1:0]        allocate_index,

  // SWEEPER EVICTION TO ITS BANK'S OWN ENTRY
  input  logic                              reserve_allocate,
  input  logic [9:0]                        reserve_set,
  input  logic [1:0]                        reserve_way,
  input  logic                              reserve_newest,
  input  logic [63:0]                       empty_word,
  output logic [3:0]                        reserve_free,

  // DECIDE WRITE TO A WAY
  input  logic                              supersede,        // any DECIDE write to write_set, write_way
  input  logic                              replace,          // a learn or rebind: drop queued writes there
  input  logic [9:0]                        write_set,
  input  logic [1:0]                        write_way,

  // WRITES ISSUED TO THE SRAMS
  input  logic [ENTRIES-1:0]                issue,
  input  logic [ENTRIES-1:0]                protect,          // chosen to issue next: never dropped
  input  logic [ENTRIES-1:0]                candidate,        // in a bank's candidate register

  // ENTRIES
  output logic [ENTRIES-1:0]                entry_valid,
  output logic [ENTRIES-1:0]                entry_waiting,    // write not issued yet
  output logic [ENTRIES-1:0]                entry_newest,     // newest queued write to its way
  output logic [ENTRIES-1:0]                entry_overdue,    // waited 16 cycles or more
  output logic [ENTRIES-1:0]                entry_expired,    // young refresh given up, to be dropped
  output logic [ENTRIES-1:0]                entry_sweep,      // written by the sweeper
  output logic [ENTRIES-1:0][9:0]           entry_set,
  output logic [ENTRIES-1:0][1:0]           entry_way,
  output logic [ENTRIES-1:0][63:0]          entry_word,

  // OCCUPANCY
  output logic                              busy,             // four or more shared entries waiting
  output logic                              open,             // fewer than three shared entries waiting, one free
  output logic                              raw_open,         // open, and fewer than four shared entries in use
  output logic                              wait_bubble,
  output logic                              expired_dropped
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int SHARED = ENTRIES - 4;
  localparam int OWN_WAIT = 2;
  localparam int BUSY_ENTRIES = 4;
  localparam int OPEN_ENTRIES = 3;

  logic [ENTRIES-1:0]       written;
  logic [ENTRIES-1:0]       same_way;
  logic [ENTRIES-1:0][1:0]  linger;
  logic [ENTRIES-1:0][3:0]  wait_count;
  logic [ENTRIES-1:0]       young;
  logic [SHARED-1:0]        young_q;
  logic [ENTRIES-1:0]       drop;
  logic [ENTRIES-1:0]       due;
  logic                     free_valid;
  logic [COUNT_BITS-1:0]    waiting_count;
  logic [COUNT_BITS-1:0]    in_use;

  // LOWEST FREE SHARED ENTRY
  always_comb begin
    free_valid = 1'b0;
    allocate_index = '0;
    for (int i = SHARED - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_valid = 1'b1;
        allocate_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (i >= SHARED) begin
        written[i] = reserve_allocate && reserve_set[9:8] == 2'(i - SHARED);
      end else begin
        written[i] = allocate && free_valid && allocate_index == INDEX_BITS'(i);
      end
      same_way[i] = entry_set[i] == write_set && entry_way[i] == write_way;
    end
  end

  // ENTRY CONTENTS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [9:0]  set_q;
    logic [1:0]  way_q;
    logic [63:0] word_q;
    logic        sweep_q;

    slb_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[i] | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (i >= SHARED) begin : g_own
      always_ff @(posedge entry_clk) begin
        set_q[7:0] <= reserve_set[7:0];
        way_q <= reserve_way;
      end

      assign set_q[9:8] = 2'(i - SHARED);
      assign word_q = empty_word;
      assign sweep_q = 1'b1;
    end else begin : g_shared
      always_ff @(posedge entry_clk) begin
        set_q <= allocate_set;
        way_q <= allocate_way;
        word_q <= allocate_word;
        sweep_q <= allocate_sweep;
      end
    end

    assign entry_set[i] = set_q;
    assign entry_way[i] = way_q;
    assign entry_word[i] = word_q;
    assign entry_sweep[i] = sweep_q;
  end

  // EXPIRED YOUNG REFRESHES
  // A young refresh asks for no bubble. When it has waited a multiple of 16
  // cycles as its bank's candidate, it expires: the table takes it out of
  // the candidate register and never picks it again, and it is then
  // dropped, one a cycle, lowest entry first. Only the oldest waiting write
  // of a bank may expire, because an older write to the same way would be
  // left without the overlay until it issued.
  always_comb begin
    drop = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_expired[i] && entry_waiting[i] && !candidate[i]) begin
        drop = '0;
        drop[i] = 1'b1;
      end
    end
  end

  // WAIT LIMITS
  // A shared entry is due after 16 cycles of waiting. A sweep entry is due
  // after 3, so that in a bank that lookups take in every cycle it has
  // issued and is free again before the hole of the bank's next sweep read.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      due[i] = entry_waiting[i] && wait_count[i] == (i >= SHARED ? 4'(OWN_WAIT) : 4'd15);
    end
  end

  // ENTRY STATE
  // An issued entry stays visible for three more cycles, so that every
  // read issued before its write still finds it at DECIDE. A learn or
  // rebind drops the writes to its way that have not issued yet, except one
  // already chosen to issue next. That one is older and lands first.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst || flush) begin
        entry_valid[i] <= 1'b0;
        entry_waiting[i] <= 1'b0;
      end else if (written[i]) begin
        entry_valid[i] <= 1'b1;
        entry_waiting[i] <= 1'b1;
      end else if (replace && entry_waiting[i] && same_way[i] && !protect[i]) begin
        entry_valid[i] <= 1'b0;
        entry_waiting[i] <= 1'b0;
      end else if (drop[i]) begin
        entry_valid[i] <= 1'b0;
        entry_waiting[i] <= 1'b0;
      end else if (issue[i]) begin
        entry_waiting[i] <= 1'b0;
      end else if (!entry_waiting[i] && linger[i] == 2'd0) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (written[i]) begin
        entry_newest[i] <= i >= SHARED ? reserve_newest : allocate_newest;
        entry_overdue[i] <= 1'b0;
        entry_expired[i] <= 1'b0;
        if (i < SHARED) begin
          young_q[i] <= allocate_young;
        end
        wait_count[i] <= 4'd0;
      end else begin
        if (supersede && same_way[i]) begin
          entry_newest[i] <= 1'b0;
        end
        if (entry_waiting[i]) begin
          wait_count[i] <= wait_count[i] + 4'd1;
        end
        if (due[i]) begin
          entry_overdue[i] <= !young[i];
          entry_expired[i] <= young[i] && candidate[i];
        end
      end
      if (issue[i]) begin
        linger[i] <= 2'd2;
      end else if (linger[i] != 2'd0) begin
        linger[i] <= linger[i] - 2'd1;
      end
    end
  end

  assign young = {4'd0, young_q};

  // OCCUPANCY
  // Only waiting shared entries count for the bubble. One that has issued
  // is free within three cycles, before any descriptor admitted after the
  // count reaches DECIDE. A raw write also keeps the older limit on entries
  // in use. The sweep entries stay out of the counts, so that no stream of
  // refreshes can shut an eviction out.
  always_comb begin
    wait_bubble = 1'b0;
    waiting_count = '0;
    in_use = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      wait_bubble = wait_bubble | (due[i] && !young[i]);
      if (i < SHARED) begin
        waiting_count = waiting_count + COUNT_BITS'(entry_waiting[i]);
        in_use = in_use + COUNT_BITS'(entry_valid[i]);
      end
    end
  end

  assign busy = waiting_count >= COUNT_BITS'(BUSY_ENTRIES);
  assign open = waiting_count < COUNT_BITS'(OPEN_ENTRIES) && free_valid;
  assign raw_open = open && in_use < COUNT_BITS'(BUSY_ENTRIES);
  assign reserve_free = ~entry_valid[ENTRIES-1:SHARED];
  assign expired_dropped = |drop && !rst && !flush;

endmodule
