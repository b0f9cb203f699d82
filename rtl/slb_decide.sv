// Binding, status and table writes of the descriptor in DECIDE.
module slb_decide
  import slb_pkg::*;
#(
  parameter int PENDING_ENTRIES = 8
) (
  // DESCRIPTOR FROM MATCH
  input  logic                                  lookup,              // data descriptor in DECIDE
  input  logic [9:0]                            set,
  input  logic [46:0]                           entry,               // hit instance and signature
  input  logic [6:0]                            entry_code,          // check bits of the entry without last-seen
  input  logic [6:0]                            signature_code,      // check bits of the signature alone
  input  logic                                  hit,
  input  logic [1:0]                            hit_way,
  input  logic                                  hit_stale,
  input  logic                                  hit_young,
  input  logic [5:0]                            victim_order,
  input  logic [PENDING_ENTRIES-1:0]            pending_match,       // entries of this flow, the newest included
  input  logic [3:0]                            held_ways,           // ways that pending-insert entries hold
  input  logic [3:0]                            written_ways,        // ways written since the read

  input  logic [9:0]                            core_time,

  // PENDING-INSERT TABLE
  input  logic [PENDING_ENTRIES-1:0]            pending_valid,
  input  logic [PENDING_ENTRIES-1:0]            pending_healthy,
  input  logic [PENDING_ENTRIES-1:0][1:0]       pending_way,
  input  logic [PENDING_ENTRIES-1:0][10:0]      pending_instance,
  input  logic                                  pending_free,

  // UPDATE QUEUE
  input  logic                                  queue_open,          // fewer than three waiting, one free
  input  logic                                  queue_raw_open,      // open, and fewer than four in use

  // RING AND HEALTH
  input  logic [10:0]                           ring_instance,
  input  logic                                  ring_healthy,
  input  logic                                  hit_healthy,

  // CONFIGURATION
  input  logic                                  cfg_valid,
  input  logic [3:0]                            cfg_op,
  input  logic [11:0]                           cfg_address,
  input  logic [63:0]                           cfg_data,

  // RESULT
  output logic [10:0]                           bound_instance,
  output logic [2:0]                            status,
  output logic [3:0]                            cfg_result,

  // TABLE WRITES
  output logic [9:0]                            write_set,
  output logic [1:0]                            write_way,
  output logic                                  supersede,           // any write to write_set, write_way
  output logic                                  replace,             // learn or rebind
  output logic                                  pending_allocate,
  output logic                                  pending_rebind,
  output logic [$clog2(PENDING_ENTRIES)-1:0]    pending_index,
  output logic [63:0]                           learn_word,
  output logic                                  queue_claim,         // may take an update-queue entry
  output logic                                  queue_allocate,
  output logic [63:0]                           queue_word,
  output logic                                  flush,
  output logic                                  refresh_dropped
);

  localparam int INDEX_BITS = $clog2(PENDING_ENTRIES);

  logic [PENDING_ENTRIES-1:0] match_vector;
  logic                       pending_found;
  logic                       pending_healthy_match;
  logic [1:0]                 pending_match_way;
  logic [10:0]                pending_bound_instance;
  logic [3:0][3:0]            goes_first;          // way v goes before way u, or u is v
  logic [3:0]                 victim;
  logic                       victim_found;
  logic [1:0]                 victim_way;
  logic                       raw_write;
  logic                       pending_bound;
  logic                       hit_bound;
  logic                       ring_needed;
  logic                       hit_rebind;
  logic                       learn;
  logic                       refresh;
  logic [63:0]                time_word;
  logic [63:0]                ring_word;
  logic [63:0]                refresh_word;

  assign match_vector = pending_match & pending_valid;

  // PENDING MATCH
  always_comb begin
    pending_healthy_match = 1'b0;
    pending_match_way = 2'd0;
    pending_bound_instance = 11'd0;
    pending_index = '0;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      if (match_vector[i]) begin
        pending_healthy_match = pending_healthy_match | pending_healthy[i];
        pending_match_way = pending_match_way | pending_way[i];
        pending_bound_instance = pending_bound_instance | pending_instance[i];
        pending_index = pending_index | INDEX_BITS'(i);
      end
    end
  end

  assign pending_found = |match_vector;

  // VICTIM
  // The first way in victim order that no pending-insert entry holds
  assign goes_first[0] = {victim_order[2], victim_order[1], victim_order[0], 1'b1};
  assign goes_first[1] = {victim_order[4], victim_order[3], 1'b1, !victim_order[0]};
  assign goes_first[2] = {victim_order[5], 1'b1, !victim_order[3], !victim_order[1]};
  assign goes_first[3] = {1'b1, !victim_order[5], !victim_order[4], !victim_order[2]};

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      victim[v] = !held_ways[v] && &(held_ways | goes_first[v]);
    end
  end

  always_comb begin
    victim_way = 2'd0;
    for (int v = 0; v < 4; v++) begin
      if (victim[v]) begin
        victim_way = victim_way | 2'(v);
      end
    end
  end

  assign victim_found = |victim;

  // BINDING
  // A pending-insert match first, then a table hit on a healthy instance,
  // then the ring.
  assign raw_write = cfg_valid && cfg_op == OP_TABLE_WRITE_RAW;
  assign flush = cfg_valid && cfg_op == OP_FLUSH;

  assign pending_bound = pending_found && pending_healthy_match;
  assign hit_bound = !pending_found && hit && hit_healthy;
  assign ring_needed = lookup && !pending_bound && !hit_bound;

  assign pending_rebind = ring_needed && ring_healthy && pending_found;
  assign hit_rebind = ring_needed && ring_healthy && !pending_found && hit && pending_free && !held_ways[hit_way];
  assign learn = ring_needed && ring_healthy && !pending_found && !hit && pending_free && victim_found;
  assign pending_allocate = hit_rebind || learn;

  always_comb begin
    if (!lookup) begin
      status = STATUS_CONFIG;
      bound_instance = INSTANCE_NONE;
    end else if (pending_bound) begin
      status = STATUS_PENDING;
      bound_instance = pending_bound_instance;
    end else if (hit_bound) begin
      status = STATUS_HIT;
      bound_instance = entry[46:36];
    end else if (!ring_healthy) begin
      status = STATUS_NO_HEALTHY;
      bound_instance = INSTANCE_NONE;
    end else if (pending_rebind || hit_rebind) begin
      status = STATUS_REBOUND;
      bound_instance = ring_instance;
    end else if (learn) begin
      status = STATUS_LEARNED;
      bound_instance = ring_instance;
    end else begin
      status = STATUS_RING_ONLY;
      bound_instance = ring_instance;
    end
  end

  // REFRESH AND RAW WRITE
  // A refresh worked out from a read is dropped when the way was written
  // after that read. A young one is also dropped when the queue is not
  // open. An old one is always taken.
  assign refresh = lookup && hit_bound && hit_stale && !written_ways[hit_way];
  assign refresh_dropped = refresh && hit_young && !queue_open;
  assign queue_allocate = (refresh && !(hit_young && !queue_open)) || (raw_write && queue_raw_open);
  assign queue_claim = (lookup && hit && hit_stale) || raw_write;

  assign cfg_result = (raw_write && !queue_raw_open) ? RESULT_BUSY : RESULT_OK;

  // WRITE TARGET
  assign replace = pending_allocate || pending_rebind;
  assign supersede = replace || queue_allocate;
  assign write_set = raw_write ? cfg_address[9:0] : set;

  always_comb begin
    if (raw_write) begin
      write_way = cfg_address[11:10];
    end else if (learn) begin
      write_way = victim_way;
    end else if (pending_rebind) begin
      write_way = pending_match_way;
    end else begin
      write_way = hit_way;
    end
  end

  // NEW WORDS
  // The code is linear, so the check bits of a word are the XOR of those of
  // its parts. MATCH has worked out the parts from the descriptor and the
  // hit entry, which leaves only the time and ring instance here.
  slb_ecc_encode #(
    .DATA_BITS  (57),
    .CHECK_BITS (7)
  ) u_time_encode (
    .data ({core_time, 47'd0}),
    .word (time_word)
  );

  slb_ecc_encode #(
    .DATA_BITS  (57),
    .CHECK_BITS (7)
  ) u_ring_encode (
    .data ({10'd0, ring_instance, 36'd0}),
    .word (ring_word)
  );

  assign learn_word = time_word ^ ring_word ^ {signature_code, 21'd0, entry[35:0]};
  assign refresh_word = time_word ^ {entry_code, 10'd0, entry};
  assign queue_word = raw_write ? cfg_data : refresh_word;

endmodule
