package slb_model_pkg;

  // OUTPUT STATUS
  localparam bit [2:0] STATUS_HIT        = 3'd0;
  localparam bit [2:0] STATUS_LEARNED    = 3'd1;
  localparam bit [2:0] STATUS_PENDING    = 3'd2;
  localparam bit [2:0] STATUS_REBOUND    = 3'd3;
  localparam bit [2:0] STATUS_RING_ONLY  = 3'd4;
  localparam bit [2:0] STATUS_NO_HEALTHY = 3'd5;
  localparam bit [2:0] STATUS_CONFIG     = 3'd6;

  // CONFIGURATION OPERATIONS
  localparam bit [3:0] OP_NOP             = 4'h0;
  localparam bit [3:0] OP_HEALTH_ADD      = 4'h1;
  localparam bit [3:0] OP_HEALTH_REMOVE   = 4'h2;
  localparam bit [3:0] OP_HEALTH_READ     = 4'h3;
  localparam bit [3:0] OP_RING_WRITE      = 4'h4;
  localparam bit [3:0] OP_RING_WRITE_RAW  = 4'h5;
  localparam bit [3:0] OP_RING_READ       = 4'h6;
  localparam bit [3:0] OP_TABLE_WRITE_RAW = 4'h7;
  localparam bit [3:0] OP_TABLE_READ      = 4'h8;
  localparam bit [3:0] OP_KEY_WRITE       = 4'h9;
  localparam bit [3:0] OP_PARAM_WRITE     = 4'hA;
  localparam bit [3:0] OP_PARAM_READ      = 4'hB;
  localparam bit [3:0] OP_COUNTER_READ    = 4'hC;
  localparam bit [3:0] OP_FLUSH           = 4'hD;
  localparam bit [3:0] OP_STATUS_READ     = 4'hE;
  localparam bit [3:0] OP_HEALTH_DRAIN    = 4'hF;

  localparam bit [3:0] RESULT_OK    = 4'h0;
  localparam bit [3:0] RESULT_BUSY  = 4'h1;
  localparam bit [3:0] RESULT_ERROR = 4'h2;

  // COUNTER ADDRESSES
  localparam int COUNTER_DATA_OUT       = 0;
  localparam int COUNTER_CONFIG_OUT     = 7;
  localparam int COUNTER_TABLE_SINGLE   = 8;
  localparam int COUNTER_TABLE_DOUBLE   = 9;
  localparam int COUNTER_RING_SINGLE    = 10;
  localparam int COUNTER_RING_DOUBLE    = 11;
  localparam int COUNTER_LAST_BAD_SLOT  = 12;
  localparam int COUNTER_EVICTED        = 13;
  localparam int COUNTER_DROPPED        = 14;
  localparam int COUNTER_BUBBLES        = 15;
  localparam int COUNTER_WALKS          = 16;
  localparam int COUNTERS               = 17;

  localparam bit [10:0] NO_INSTANCE       = 11'h7FF;
  localparam int        TIMEOUT_RESET     = 600;
  localparam int        TICK_SELECT_RESET = 17;

  // Bounds the model works with. The pending life is worked out from the
  // 16-cycle bubble rule, 8 pending-insert and 12 update-queue entries and
  // the three cycles of visibility after issue, with room to spare.
  localparam longint PENDING_LIFE      = 96;     // cycles from DECIDE to release
  localparam longint CERTAINLY_PENDING = 4;      // a read issued before the write cannot hit
  localparam longint RING_SETTLE       = 64;     // cycles for a ring write to reach its SRAM
  localparam longint QUEUE_SETTLE      = 64;     // cycles for a queued write to drain
  localparam longint TIME_MARGIN       = 2;      // ticks of doubt in the bench's core time
  localparam longint SWEEP_TICKS       = 257;    // a full sweep is shorter
  localparam longint WALK_MAX_CYCLES   = 13650;  // about 13,000 cycles, plus 5%
  localparam longint UPSET_TO_DECIDE   = 4;      // from the cycle of an upset to the DECIDE of its first reader

  typedef bit [45:0] flow_id_t;                  // {set index, signature}
  typedef flow_id_t  flow_queue_t[$];

  // MAYBE marks a flow whose entry may or may not have been replaced or
  // evicted, as when a full set takes a new flow or an entry may have turned
  // idle. Such a flow may leave with its old instance or be bound afresh by
  // the ring, and the next outcome settles which.
  typedef enum int {ABSENT, LIVE, MAYBE} residency_t;

  typedef enum int {ACT_KEEP, ACT_LEARN, ACT_REBIND, ACT_ABSENT, ACT_UNCHANGED} action_t;

  typedef struct {
    bit [2:0]  status;
    bit [10:0] instance_id;
    action_t   action;
    bit        older_slot;
  } outcome_t;

  typedef struct {
    longint   cycle;
    bit [9:0] set_index;
  } learn_t;

  function automatic string status_name(bit [2:0] status);
    case (status)
      STATUS_HIT:        return "HIT";
      STATUS_LEARNED:    return "LEARNED";
      STATUS_PENDING:    return "PENDING";
      STATUS_REBOUND:    return "REBOUND";
      STATUS_RING_ONLY:  return "RING_ONLY";
      STATUS_NO_HEALTHY: return "NO_HEALTHY";
      STATUS_CONFIG:     return "CONFIG";
      default:           return "ILLEGAL";
    endcase
  endfunction

  // The first 161 bits of the RSS test key 6d5a56da 255b0ec2 ..., a key
  // without a short period, so that all 54 hash bits are independent.
  function automatic bit [160:0] default_key();
    return 161'h0_dab4adb4_4ab61d84_82ce4a7a_87471f61_a1945797;
  endfunction

  // EXTENDED HAMMING CODE

  function automatic int hamming_bits(int data_bits);
    return (data_bits > 11) ? 6 : 4;
  endfunction

  function automatic bit [63:0] ecc_encode(int data_bits, bit [63:0] data);
    bit [63:0] word = '0;
    bit [7:0]  check = '0;
    int        index = 0;
    int        checks = hamming_bits(data_bits);
    for (int position = 1; index < data_bits; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[index] = data[index];
        if (data[index]) begin
          check ^= 8'(position);
        end
        index++;
      end
    end
    for (int k = 0; k < checks; k++) begin
      word[data_bits + k] = check[k];
    end
    word[data_bits + checks] = ^word;
    return word;
  endfunction

  function automatic void ecc_decode(int data_bits, bit [63:0] word, output bit [63:0] data,
                                     output bit single_error, output bit double_error);
    bit [7:0] check = '0;
    bit [7:0] syndrome = '0;
    bit       parity;
    int       index = 0;
    int       checks = hamming_bits(data_bits);
    int       width = data_bits + checks + 1;
    bit [63:0] used = '0;
    for (int i = 0; i < width; i++) begin
      used[i] = word[i];
    end
    data = '0;
    for (int i = 0; i < data_bits; i++) begin
      data[i] = word[i];
    end
    for (int position = 1; index < data_bits; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (word[index]) begin
          check ^= 8'(position);
        end
        index++;
      end
    end
    for (int k = 0; k < checks; k++) begin
      syndrome[k] = check[k] ^ word[data_bits + k];
    end
    parity = ^used;
    single_error = 1'b0;
    double_error = 1'b0;
    if (syndrome == 0 && !parity) begin
      return;
    end
    if (!parity) begin
      double_error = 1'b1;
      return;
    end
    single_error = 1'b1;
    index = 0;
    for (int position = 1; index < data_bits; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (position == int'(syndrome)) begin
          data[index] = ~data[index];
        end
        index++;
      end
    end
  endfunction

  function automatic bit [63:0] entry_encode(bit [35:0] signature, bit [10:0] instance_id, bit [9:0] last_seen);
    return ecc_encode(57, {7'b0, last_seen, instance_id, signature});
  endfunction

  function automatic bit [15:0] slot_encode(bit [10:0] instance_id);
    bit [63:0] word = ecc_encode(11, {53'b0, instance_id});
    return word[15:0];
  endfunction

  // Instance named by a stored slot, NO_INSTANCE for a double error
  function automatic bit [10:0] slot_instance(bit [15:0] slot);
    bit [63:0] data;
    bit single_error, double_error;
    ecc_decode(11, {48'b0, slot}, data, single_error, double_error);
    return double_error ? NO_INSTANCE : data[10:0];
  endfunction

  function automatic bit slot_has_error(bit [15:0] slot);
    bit [63:0] data;
    bit single_error, double_error;
    ecc_decode(11, {48'b0, slot}, data, single_error, double_error);
    return single_error | double_error;
  endfunction

  class flow_record;
    flow_id_t   id;
    residency_t residency;
    bit [10:0]  instance_id;
    bit [10:0]  previous_instance;
    longint     learn_cycle;         // DECIDE cycle of the last learn or rebind
    bit         hit_since_learn;
    longint     last_seen_low;       // core time, not wrapped
    longint     last_seen_high;
    longint     exist_since;         // core time from which the entry is stored
    bit         overdue;             // idle past the sweep bound
    longint     hidden_from;         // first DECIDE whose read sees an upset entry

    function new(flow_id_t id);
      this.id = id;
      residency = ABSENT;
      instance_id = NO_INSTANCE;
      previous_instance = NO_INSTANCE;
      learn_cycle = -1000000;
      hit_since_learn = 1'b1;
      last_seen_low = 0;
      last_seen_high = 0;
      exist_since = 0;
      overdue = 1'b0;
      hidden_from = -1;
    endfunction
  endclass

  class slb_model;

    // PROGRAMMABLE STATE
    bit [160:0]  key;
    bit [53:0]   column[108];
    bit          health[2048];
    int unsigned num_instances;            // read back with PARAM_READ, 0 until then
    int unsigned timeout;
    int unsigned tick_select;

    // RING
    bit [15:0]   ring[16][256];
    bit [15:0]   ring_older[16][256];      // value before the last write
    longint      ring_older_until[16][256];
    bit          ring_repair[16][256];     // injected error the scrubber has still to find
    bit [15:0]   ring_repaired[16][256];
    longint      last_ring_write;

    // WALK
    bit          walk_active;
    bit [10:0]   walk_instance;
    bit          walk_drain;               // the running walk is a drain's
    longint      walk_start;
    longint      walk_min_cycles;
    longint      walk_cycles;              // last walk, up to the read that saw it end
    int          walks_started;
    int          walks_done;

    // TABLE
    flow_record  flows[flow_id_t];
    flow_queue_t members[1024];
    learn_t      learns[$];
    bit          way_known[1024][4];
    bit          way_empty[1024][4];
    flow_id_t    way_flow[1024][4];
    bit          way_injected[1024][4];    // raw word with an error, not yet repaired
    bit [63:0]   way_raw[1024][4];
    longint      last_queue_write;
    bit [10:0]   flushed_instance[flow_id_t];  // bindings that the last FLUSH cleared
    longint      flush_cycle;

    // COUNTERS
    longint      data_out;
    longint      status_count[7];
    longint      config_out;
    longint      counter_seen[COUNTERS];
    int          table_single_injected;
    int          table_double_injected;
    int          ring_single_injected;
    int          ring_double_injected;
    bit [11:0]   ring_double_slots[$];

    function new();
      num_instances = 0;
      reset();
    endfunction

    // Core reset: everything but the time base
    function void reset();
      set_key(default_key());
      foreach (health[i]) begin
        health[i] = 1'b1;
      end
      timeout = TIMEOUT_RESET;
      tick_select = TICK_SELECT_RESET;
      for (int c = 0; c < 16; c++) begin
        for (int s = 0; s < 256; s++) begin
          ring[c][s] = slot_encode(NO_INSTANCE);
          ring_older[c][s] = ring[c][s];
          ring_older_until[c][s] = -1;
          ring_repair[c][s] = 1'b0;
          ring_repaired[c][s] = ring[c][s];
        end
      end
      last_ring_write = -1000000;
      walk_active = 1'b0;
      walk_instance = NO_INSTANCE;
      walk_drain = 1'b0;
      walk_start = 0;
      walk_min_cycles = 0;
      walk_cycles = 0;
      walks_started = 0;
      walks_done = 0;
      clear_table();
      flushed_instance.delete();
      flush_cycle = -1000000;
      data_out = 0;
      config_out = 0;
      foreach (status_count[i]) begin
        status_count[i] = 0;
      end
      foreach (counter_seen[i]) begin
        counter_seen[i] = 0;
      end
      table_single_injected = 0;
      table_double_injected = 0;
      ring_single_injected = 0;
      ring_double_injected = 0;
      ring_double_slots.delete();
    endfunction

    function void clear_table();
      flows.delete();
      foreach (members[i]) begin
        members[i].delete();
      end
      learns.delete();
      for (int s = 0; s < 1024; s++) begin
        for (int w = 0; w < 4; w++) begin
          way_known[s][w] = 1'b1;
          way_empty[s][w] = 1'b1;
          way_flow[s][w] = '0;
          way_injected[s][w] = 1'b0;
          way_raw[s][w] = '0;
        end
      end
      last_queue_write = -1000000;
    endfunction

    // HASH

    function void set_key(bit [160:0] value);
      key = value;
      for (int j = 0; j < 108; j++) begin
        for (int i = 0; i < 54; i++) begin
          column[j][i] = key[i + j];
        end
      end
    endfunction

    function bit [53:0] hash(bit [107:0] flow_key);
      bit [53:0] result = '0;
      for (int j = 0; j < 108; j++) begin
        if (flow_key[j]) begin
          result ^= column[j];
        end
      end
      return result;
    endfunction

    function bit [9:0] set_of(bit [107:0] flow_key);
      bit [53:0] h = hash(flow_key);
      return {h[1:0], h[9:2]};
    endfunction

    function bit [7:0] slot_of(bit [107:0] flow_key);
      bit [53:0] h = hash(flow_key);
      return h[53:46];
    endfunction

    function flow_id_t id_of(bit [107:0] flow_key);
      bit [53:0] h = hash(flow_key);
      return {h[1:0], h[9:2], h[45:10]};
    endfunction

    // Instance the ring names for a flow now, with no write in flight
    function bit [10:0] ring_instance_of(bit [107:0] flow_key);
      return slot_instance(ring[flow_key[107:104]][slot_of(flow_key)]);
    endfunction

    function bit healthy(bit [10:0] instance_id);
      return instance_id < num_instances && health[instance_id];
    endfunction

    // FLOW QUERIES

    function flow_record flow(flow_id_t id);
      if (!flows.exists(id)) begin
        flows[id] = new(id);
      end
      return flows[id];
    endfunction

    function residency_t residency_of(bit [107:0] flow_key);
      flow_id_t id = id_of(flow_key);
      return flows.exists(id) ? flows[id].residency : ABSENT;
    endfunction

    function bit [10:0] instance_of(bit [107:0] flow_key);
      flow_id_t id = id_of(flow_key);
      return flows.exists(id) ? flows[id].instance_id : NO_INSTANCE;
    endfunction

    function void add_member(flow_id_t id);
      bit [9:0] set_index = id[45:36];
      for (int i = 0; i < members[set_index].size(); i++) begin
        if (members[set_index][i] == id) begin
          return;
        end
      end
      members[set_index].push_back(id);
    endfunction

    // Flows that may hold a way of the set
    function int resident_count(bit [9:0] set_index, flow_id_t except);
      flow_queue_t kept;
      int count = 0;
      for (int i = 0; i < members[set_index].size(); i++) begin
        flow_id_t id = members[set_index][i];
        if (flows.exists(id) && flows[id].residency != ABSENT) begin
          kept.push_back(id);
          if (id != except) begin
            count++;
          end
        end
      end
      members[set_index] = kept;
      return count;
    endfunction

    // Flows in the set for tests
    function flow_queue_t flows_in_set(bit [9:0] set_index);
      void'(resident_count(set_index, '1));
      return members[set_index];
    endfunction

    function int recent_learns(longint cycle, int set_index);
      learn_t kept[$];
      int count = 0;
      foreach (learns[i]) begin
        if (cycle - learns[i].cycle < PENDING_LIFE) begin
          kept.push_back(learns[i]);
          if (set_index < 0 || learns[i].set_index == set_index) begin
            count++;
          end
        end
      end
      learns = kept;
      return count;
    endfunction

    // A miss may go without learning when every pending-insert entry, or
    // every way of its set, may be held by a learn still in flight. The
    // bench cannot see the entries, so RING_ONLY is taken whenever enough
    // learns were made within the longest life of an entry.
    function bit pending_may_be_full(longint cycle, bit [9:0] set_index, bit for_rebind);
      if (recent_learns(cycle, -1) >= 8) begin
        return 1'b1;
      end
      return !for_rebind && recent_learns(cycle, set_index) >= 4;
    endfunction

    // AGING

    function void age(flow_record record, longint core_time);
      longint deadline;
      longint idle_from;
      if (record.residency == ABSENT) begin
        return;
      end
      idle_from = record.last_seen_high + timeout;
      if (record.exist_since > idle_from) begin
        idle_from = record.exist_since;
      end
      deadline = idle_from + SWEEP_TICKS + TIME_MARGIN;
      if (core_time - TIME_MARGIN > deadline) begin
        record.residency = ABSENT;
        record.overdue = 1'b1;
      end else if (record.residency == LIVE && core_time + TIME_MARGIN - record.last_seen_low > timeout) begin
        record.residency = MAYBE;
      end
    endfunction

    // A refresh of an entry older than half the timeout is never dropped,
    // and a younger one leaves an age of at most half the timeout.
    function void seen(flow_record record, longint core_time, longint cycle);
      longint oldest_age = core_time - TIME_MARGIN - record.last_seen_high;
      if (2 * oldest_age > longint'(timeout)) begin
        record.last_seen_low = core_time - TIME_MARGIN;
      end else if (core_time - TIME_MARGIN - timeout / 2 > record.last_seen_low) begin
        record.last_seen_low = core_time - TIME_MARGIN - timeout / 2;
      end
      if (record.last_seen_high != core_time || record.last_seen_low != core_time) begin
        last_queue_write = cycle;
      end
      record.last_seen_high = core_time + TIME_MARGIN;
    endfunction

    // A learn into a full set replaces a way that may belong to any flow of
    // the set not certainly held by a pending-insert entry.
    function void displace(bit [9:0] set_index, flow_id_t learner, longint cycle);
      if (resident_count(set_index, learner) >= 4) begin
        for (int i = 0; i < members[set_index].size(); i++) begin
          flow_record other = flows[members[set_index][i]];
          if (other.id != learner && other.residency == LIVE && cycle - other.learn_cycle > CERTAINLY_PENDING) begin
            other.residency = MAYBE;
          end
        end
      end
      for (int w = 0; w < 4; w++) begin
        way_known[set_index][w] = 1'b0;
      end
    endfunction

    // DATA DESCRIPTORS

    function string check_data(bit [255:0] request, longint decide_cycle, longint core_time,
                               bit [255:0] out_data, bit [10:0] out_instance, bit [2:0] out_status);
      bit [107:0] flow_key = request[107:0];
      bit [3:0]   chain = flow_key[107:104];
      bit [7:0]   slot = slot_of(flow_key);
      flow_id_t   id = id_of(flow_key);
      bit [9:0]   set_index = id[45:36];
      flow_record record = flow(id);
      outcome_t   allowed[$];
      outcome_t   matched[$];
      bit [10:0]  ring_newest;
      bit [10:0]  ring_older_instance;
      bit         has_older;
      string      text = "";
      string      list = "";
      residency_t residency_before;

      if (out_data !== request) begin
        text = "out_data differs from in_data; ";
      end

      age(record, core_time);
      residency_before = record.residency;

      // A lookup between a ring write and its arrival in the SRAM, or during
      // a walk, may read the old slot or the new one. Once the new one has
      // been seen, the old one is refused.
      ring_newest = slot_instance(ring[chain][slot]);
      has_older = 1'b0;
      ring_older_instance = ring_newest;
      if (decide_cycle <= ring_older_until[chain][slot]) begin
        ring_older_instance = slot_instance(ring_older[chain][slot]);
        has_older = ring_older_instance != ring_newest;
      end

      // Bound by a pending-insert entry or a table entry. Whether a packet
      // behind a learn meets the pending-insert entry or the written way
      // depends on when the write issues, so PENDING and HIT are both taken,
      // on the same instance. HIT is refused while the packet's read came
      // before the learn's DECIDE, and PENDING once the flow has had a HIT.
      if (record.residency != ABSENT) begin
        if (healthy(record.instance_id)) begin
          if (decide_cycle - record.learn_cycle > CERTAINLY_PENDING) begin
            allowed.push_back('{STATUS_HIT, record.instance_id, ACT_KEEP, 1'b0});
          end
          if (decide_cycle - record.learn_cycle <= PENDING_LIFE && !record.hit_since_learn) begin
            allowed.push_back('{STATUS_PENDING, record.instance_id, ACT_KEEP, 1'b0});
          end
        end else begin
          for (int older = 0; older <= int'(has_older); older++) begin
            bit [10:0] candidate = older ? ring_older_instance : ring_newest;
            if (healthy(candidate)) begin
              allowed.push_back('{STATUS_REBOUND, candidate, ACT_REBIND, 1'(older)});
              if (pending_may_be_full(decide_cycle, set_index, 1'b1)) begin
                allowed.push_back('{STATUS_RING_ONLY, candidate, ACT_UNCHANGED, 1'(older)});
              end
            end else begin
              allowed.push_back('{STATUS_NO_HEALTHY, NO_INSTANCE, ACT_UNCHANGED, 1'(older)});
            end
          end
        end
      end

      // Bound by the ring
      if (record.residency != LIVE) begin
        for (int older = 0; older <= int'(has_older); older++) begin
          bit [10:0] candidate = older ? ring_older_instance : ring_newest;
          if (healthy(candidate)) begin
            allowed.push_back('{STATUS_LEARNED, candidate, ACT_LEARN, 1'(older)});
            if (pending_may_be_full(decide_cycle, set_index, 1'b0)) begin
              allowed.push_back('{STATUS_RING_ONLY, candidate, ACT_ABSENT, 1'(older)});
            end
          end else begin
            allowed.push_back('{STATUS_NO_HEALTHY, NO_INSTANCE, ACT_ABSENT, 1'(older)});
          end
        end
      end

      // One descriptor can be taken behind a FLUSH, because in_ready is a
      // register. It reads the table before the clear and may bind from it,
      // but whatever it would write is dropped.
      if (decide_cycle == flush_cycle + 1 && flushed_instance.exists(id) && healthy(flushed_instance[id])) begin
        allowed.push_back('{STATUS_HIT, flushed_instance[id], ACT_UNCHANGED, 1'b0});
        allowed.push_back('{STATUS_PENDING, flushed_instance[id], ACT_UNCHANGED, 1'b0});
      end

      foreach (allowed[i]) begin
        list = {list, $sformatf(" %s/%0d", status_name(allowed[i].status), allowed[i].instance_id)};
        if (allowed[i].status == out_status && allowed[i].instance_id == out_instance) begin
          matched.push_back(allowed[i]);
        end
      end

      if (matched.size() == 0) begin
        text = {text, $sformatf("flow set %0d signature %h chain %0d slot %0d: got %s/%0d, allowed%s",
                                set_index, id[35:0], chain, slot, status_name(out_status), out_instance, list)};
        if (record.overdue && out_status inside {STATUS_HIT, STATUS_PENDING}) begin
          text = {text, " (idle entry outlived timeout plus a full sweep)"};
        end
        count_status(out_status);
        return text;
      end

      // Only a binding taken from the ring shows which slot value was read
      if (has_older) begin
        bit from_newest = 1'b1;
        foreach (matched[i]) begin
          if (matched[i].action == ACT_KEEP || matched[i].older_slot) begin
            from_newest = 1'b0;
          end
        end
        if (from_newest && out_instance == ring_newest && out_instance != ring_older_instance) begin
          ring_older_until[chain][slot] = -1;
        end
      end

      apply(record, matched, decide_cycle, core_time);
      if (residency_before == ABSENT && record.residency == ABSENT) begin
        record.overdue = 1'b0;
      end
      count_status(out_status);
      return text;
    endfunction

    function void count_status(bit [2:0] status);
      if (status < 7) begin
        status_count[status]++;
      end
      if (status == STATUS_CONFIG) begin
        config_out++;
      end else begin
        data_out++;
      end
    endfunction

    function void apply(flow_record record, outcome_t matched[$], longint cycle, longint core_time);
      action_t action = matched[0].action;
      bit      agreed = 1'b1;
      bit [9:0] set_index = record.id[45:36];
      foreach (matched[i]) begin
        if (matched[i].action != action) begin
          agreed = 1'b0;
        end
      end
      if (!agreed) begin
        if (record.residency != ABSENT) begin
          record.residency = MAYBE;
        end
        return;
      end
      case (action)
        ACT_KEEP: begin
          // A read taken before a double error proves nothing about the entry now
          if (cycle >= record.hidden_from) begin
            record.residency = LIVE;
          end
          if (matched[0].status == STATUS_HIT) begin
            record.hit_since_learn = 1'b1;
            seen(record, core_time, cycle);
          end
        end
        ACT_LEARN, ACT_REBIND: begin
          if (action == ACT_LEARN) begin
            displace(set_index, record.id, cycle);
            record.exist_since = core_time - TIME_MARGIN;
          end
          record.previous_instance = record.instance_id;
          record.instance_id = matched[0].instance_id;
          record.residency = LIVE;
          record.learn_cycle = cycle;
          record.hit_since_learn = 1'b0;
          if (action == ACT_LEARN || core_time - TIME_MARGIN < record.last_seen_low) begin
            record.last_seen_low = core_time - TIME_MARGIN;
          end
          record.last_seen_high = core_time + TIME_MARGIN;
          record.overdue = 1'b0;
          add_member(record.id);
          learns.push_back('{cycle, set_index});
        end
        ACT_ABSENT: begin
          record.residency = ABSENT;
        end
        default: begin
        end
      endcase
    endfunction

    // RING WALK

    // A slot counts as healthy for the walk when its instance is healthy and
    // is not the walked one, in the first pass, in the carry and in the test
    // for a chain with none. For a removal the walked one is already unhealthy.
    function bit walk_eligible(bit [10:0] named, bit [10:0] walked);
      return healthy(named) && named != walked;
    endfunction

    function void start_walk(bit [10:0] removed, longint cycle, bit drain);
      int chains = 0;
      walk_active = 1'b1;
      walk_instance = removed;
      walk_drain = drain;
      walk_start = cycle;
      walks_started++;
      for (int c = 0; c < 16; c++) begin
        int first = -1;
        bit [10:0] carry;
        for (int s = 0; s < 256 && first < 0; s++) begin
          if (walk_eligible(slot_instance(ring[c][s]), removed)) begin
            first = s;
          end
        end
        if (first < 0) begin
          continue;
        end
        chains++;
        carry = slot_instance(ring[c][first]);
        for (int s = 255; s >= 0; s--) begin
          bit [10:0] named = slot_instance(ring[c][s]);
          if (named == removed) begin
            ring_older[c][s] = ring[c][s];
            ring_older_until[c][s] = 64'h7FFF_FFFF_FFFF_FFFF;
            ring[c][s] = slot_encode(carry);
          end else if (walk_eligible(named, removed)) begin
            carry = named;
          end
        end
      end
      // One slot a cycle gives at least 256 cycles a chain, of which three
      // quarters are taken as certain
      walk_min_cycles = chains * 192;
    endfunction

    function void end_walk(longint cycle);
      if (!walk_active) begin
        return;
      end
      walk_active = 1'b0;
      walks_done++;
      walk_cycles = cycle - walk_start;
      for (int c = 0; c < 16; c++) begin
        for (int s = 0; s < 256; s++) begin
          if (ring_older_until[c][s] > cycle) begin
            ring_older_until[c][s] = -1;
          end
        end
      end
    endfunction

    function bit walk_certain(longint cycle);
      return walk_active && cycle - walk_start < walk_min_cycles;
    endfunction

    // RING STATE FROM CONFIGURATION

    function void write_ring_word(bit [3:0] chain, bit [5:0] word, bit [63:0] value, longint cycle);
      for (int k = 0; k < 4; k++) begin
        bit [7:0]  slot = {word, 2'(k)};
        bit [15:0] stored = value[16 * k +: 16];
        bit [63:0] data;
        bit single_error, double_error;
        ring_older[chain][slot] = ring[chain][slot];
        ring_older_until[chain][slot] = cycle + RING_SETTLE;
        ring[chain][slot] = stored;
        ecc_decode(11, {48'b0, stored}, data, single_error, double_error);
        ring_repair[chain][slot] = single_error | double_error;
        ring_repaired[chain][slot] = double_error ? slot_encode(NO_INSTANCE) : slot_encode(data[10:0]);
        if (single_error) begin
          ring_single_injected++;
        end
        if (double_error) begin
          ring_double_injected++;
          ring_double_slots.push_back({chain, slot});
        end
      end
      last_ring_write = cycle;
    endfunction

    // The scrubber has rewritten an injected error
    function void ring_scrubbed(bit [3:0] chain, bit [7:0] slot);
      if (ring_repair[chain][slot]) begin
        ring[chain][slot] = ring_repaired[chain][slot];
        ring_repair[chain][slot] = 1'b0;
      end
    endfunction

    function bit ring_word_allowed(bit [3:0] chain, bit [5:0] word, bit [63:0] value, longint cycle,
                                   output string why);
      why = "";
      for (int k = 0; k < 4; k++) begin
        bit [7:0]  slot = {word, 2'(k)};
        bit [15:0] seen_slot = value[16 * k +: 16];
        bit        fits = seen_slot == ring[chain][slot];
        if (cycle <= ring_older_until[chain][slot] && seen_slot == ring_older[chain][slot]) begin
          fits = 1'b1;
        end
        if (ring_repair[chain][slot] && seen_slot == ring_repaired[chain][slot]) begin
          fits = 1'b1;
        end
        if (!fits) begin
          why = {why, $sformatf(" slot %0d read %h, expected %h", slot, seen_slot, ring[chain][slot])};
        end
      end
      if (why != "") begin
        return 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        bit [7:0]  slot = {word, 2'(k)};
        bit [15:0] seen_slot = value[16 * k +: 16];
        if (seen_slot == ring[chain][slot] && seen_slot != ring_older[chain][slot]) begin
          ring_older_until[chain][slot] = -1;
        end
        if (ring_repair[chain][slot] && seen_slot == ring_repaired[chain][slot] && seen_slot != ring[chain][slot]) begin
          ring_scrubbed(chain, slot);
        end
      end
      return 1'b1;
    endfunction

    // TABLE STATE FROM CONFIGURATION

    function void write_table_raw(bit [9:0] set_index, bit [1:0] way, bit [63:0] word, longint core_time, longint cycle);
      bit [63:0] data;
      bit single_error, double_error;
      flow_id_t written = '0;
      bit       holds_flow = 1'b0;
      ecc_decode(57, word, data, single_error, double_error);
      if (!double_error && data[46:36] != NO_INSTANCE) begin
        holds_flow = 1'b1;
        written = {set_index, data[35:0]};
      end
      if (way_known[set_index][way]) begin
        if (!way_empty[set_index][way] && (!holds_flow || way_flow[set_index][way] != written)) begin
          if (flows.exists(way_flow[set_index][way])) begin
            flows[way_flow[set_index][way]].residency = ABSENT;
          end
        end
      end else begin
        void'(resident_count(set_index, '1));
        for (int i = 0; i < members[set_index].size(); i++) begin
          flow_record other = flows[members[set_index][i]];
          if ((!holds_flow || other.id != written) && other.residency == LIVE) begin
            other.residency = MAYBE;
          end
        end
      end
      if (holds_flow) begin
        flow_record record = flow(written);
        longint age = stored_age(core_time, data[56:47]);
        if (record.residency == ABSENT) begin
          record.learn_cycle = -1000000;
          record.hit_since_learn = 1'b1;
          record.exist_since = core_time;
        end
        record.previous_instance = record.instance_id;
        record.instance_id = data[46:36];
        record.residency = LIVE;
        record.last_seen_low = core_time - age - TIME_MARGIN;
        record.last_seen_high = core_time - age + TIME_MARGIN;
        record.overdue = 1'b0;
        add_member(written);
      end
      way_known[set_index][way] = 1'b1;
      way_empty[set_index][way] = !holds_flow;
      way_flow[set_index][way] = written;
      way_injected[set_index][way] = single_error | double_error;
      way_raw[set_index][way] = word;
      if (single_error) begin
        table_single_injected++;
      end
      if (double_error) begin
        table_double_injected++;
      end
      last_queue_write = cycle;
    endfunction

    // Age of a stored last-seen time, modulo 1,024. The bench's core time can
    // trail the design's by a few ticks, so ages just below zero stay
    // negative, and ages up to 959 (timeout 767 plus a sweep) stay positive.
    function longint stored_age(longint core_time, bit [9:0] last_seen);
      return ((core_time - longint'(last_seen) + 64) & 1023) - 64;
    endfunction

    // A bit upset in the macro, seen by reads that sample the SRAM after it.
    // A single error is corrected on every read. A double error hides the
    // entry, which the sweeper evicts unless a write worked out from an
    // earlier read lands first, so the flow may or may not keep it.
    function void upset_table(bit [9:0] set_index, bit [1:0] way, bit [63:0] intact, bit [63:0] flipped,
                              longint cycle);
      bit [63:0] data;
      bit single_error, double_error;
      ecc_decode(57, flipped, data, single_error, double_error);
      way_injected[set_index][way] = single_error | double_error;
      way_raw[set_index][way] = flipped;
      if (single_error) begin
        table_single_injected++;
      end
      if (double_error) begin
        bit [63:0] held;
        bit held_single, held_double;
        table_double_injected++;
        way_known[set_index][way] = 1'b0;
        ecc_decode(57, intact, held, held_single, held_double);
        if (!held_double && held[46:36] != NO_INSTANCE && flows.exists({set_index, held[35:0]})) begin
          flow_record record = flows[{set_index, held[35:0]}];
          if (record.residency == LIVE) begin
            record.residency = MAYBE;
          end
          record.hidden_from = cycle + UPSET_TO_DECIDE;
        end
      end
    endfunction

    function int injected_ways();
      int count = 0;
      foreach (way_injected[s, w]) begin
        count += way_injected[s][w];
      end
      return count;
    endfunction

    // One TABLE_READ word while writes may be in flight
    function string check_table_word(bit [9:0] set_index, bit [1:0] way, bit [63:0] word);
      bit [63:0] data;
      bit single_error, double_error;
      flow_id_t id;
      ecc_decode(57, word, data, single_error, double_error);
      if (single_error || double_error) begin
        if (way_injected[set_index][way] && word == way_raw[set_index][way]) begin
          return "";
        end
        return $sformatf("TABLE_READ set %0d way %0d: word %h has an error that was never injected", set_index, way, word);
      end
      if (data[46:36] == NO_INSTANCE) begin
        return "";
      end
      id = {set_index, data[35:0]};
      if (!flows.exists(id)) begin
        return $sformatf("TABLE_READ set %0d way %0d: signature %h belongs to no flow of the set", set_index, way, data[35:0]);
      end
      if (data[46:36] != flows[id].instance_id && data[46:36] != flows[id].previous_instance) begin
        return $sformatf("TABLE_READ set %0d way %0d: signature %h names instance %0d, flow is bound to %0d",
                         set_index, way, data[35:0], data[46:36], flows[id].instance_id);
      end
      return "";
    endfunction

    // All four ways of a set read after traffic has drained
    function string audit_set(bit [9:0] set_index, bit [63:0] words[4], longint core_time);
      string    text = "";
      flow_id_t present[$];
      bit [1:0] present_way[$];
      void'(resident_count(set_index, '1));
      for (int i = 0; i < members[set_index].size(); i++) begin
        age(flows[members[set_index][i]], core_time);
      end
      for (int w = 0; w < 4; w++) begin
        bit [63:0] data;
        bit single_error, double_error;
        flow_id_t id;
        ecc_decode(57, words[w], data, single_error, double_error);
        if (single_error || double_error) begin
          if (!(way_injected[set_index][w] && words[w] == way_raw[set_index][w])) begin
            text = {text, $sformatf(" way %0d word %h has an error that was never injected;", w, words[w])};
          end
        end
        way_injected[set_index][w] = single_error | double_error;
        way_known[set_index][w] = 1'b1;
        way_empty[set_index][w] = 1'b1;
        if (double_error || data[46:36] == NO_INSTANCE) begin
          continue;
        end
        id = {set_index, data[35:0]};
        way_empty[set_index][w] = 1'b0;
        way_flow[set_index][w] = id;
        foreach (present[i]) begin
          if (present[i] == id) begin
            text = {text, $sformatf(" signature %h in ways %0d and %0d;", data[35:0], present_way[i], w)};
          end
        end
        present.push_back(id);
        present_way.push_back(2'(w));
        if (!flows.exists(id) || flows[id].residency == ABSENT) begin
          text = {text, $sformatf(" way %0d holds signature %h instance %0d, which the model has no entry for%s;",
                                  w, data[35:0], data[46:36],
                                  (flows.exists(id) && flows[id].overdue) ? " (idle past the sweep bound)" : "")};
          continue;
        end
        begin
          flow_record record = flows[id];
          longint age = stored_age(core_time, data[56:47]);
          longint youngest = core_time - TIME_MARGIN - record.last_seen_high;
          longint oldest = core_time + TIME_MARGIN - record.last_seen_low;
          if (data[46:36] != record.instance_id) begin
            text = {text, $sformatf(" way %0d signature %h names instance %0d, flow is bound to %0d;",
                                    w, data[35:0], data[46:36], record.instance_id)};
          end
          if (age < youngest - TIME_MARGIN || age > oldest + TIME_MARGIN) begin
            text = {text, $sformatf(" way %0d signature %h last-seen %0d gives age %0d outside %0d..%0d;",
                                    w, data[35:0], data[56:47], age, youngest, oldest)};
          end
          record.residency = LIVE;
          record.last_seen_low = core_time - age - TIME_MARGIN;
          record.last_seen_high = core_time - age + TIME_MARGIN;
        end
      end
      void'(resident_count(set_index, '1));
      for (int i = 0; i < members[set_index].size(); i++) begin
        flow_record record = flows[members[set_index][i]];
        bit found = 1'b0;
        foreach (present[j]) begin
          if (present[j] == record.id) begin
            found = 1'b1;
          end
        end
        if (found) begin
          continue;
        end
        if (record.residency == LIVE) begin
          text = {text, $sformatf(" signature %h bound to %0d is missing;", record.id[35:0], record.instance_id)};
        end
        record.residency = ABSENT;
      end
      return text == "" ? "" : $sformatf("set %0d:%s", set_index, text);
    endfunction

    // CONFIGURATION

    // TABLE_WRITE_RAW may be refused while four update-queue entries are in
    // use or three wait, which the bench cannot see. It is refused only where
    // refreshes, evictions or scrubs could be queued.
    function bit queue_may_be_busy(longint cycle, longint core_time);
      return core_time > 0 || cycle - last_queue_write < QUEUE_SETTLE || injected_ways() > 0;
    endfunction

    function string check_config(bit [255:0] request, longint decide_cycle, longint core_time,
                                 bit [255:0] response, bit [10:0] out_instance, bit [2:0] out_status,
                                 longint bubble_bound);
      bit [3:0]   op = request[3:0];
      bit [15:0]  address = request[31:16];
      bit [63:0]  write_data = request[95:32];
      bit [3:0]   result = response[7:4];
      bit [63:0]  read_data = response[95:32];
      bit         is_read = op inside {OP_HEALTH_READ, OP_RING_READ, OP_TABLE_READ, OP_PARAM_READ,
                                       OP_COUNTER_READ, OP_STATUS_READ};
      bit [255:0] expected = request;
      bit         allow_ok = 1'b1;
      bit         allow_busy = 1'b0;
      bit         allow_error = 1'b0;
      string      text = "";
      string      why;

      config_out++;
      status_count[STATUS_CONFIG]++;

      if (out_status != STATUS_CONFIG) begin
        text = {text, $sformatf("status %s for a configuration request; ", status_name(out_status))};
      end
      if (out_instance != NO_INSTANCE) begin
        text = {text, $sformatf("instance %0d on a response; ", out_instance)};
      end
      expected[7:4] = result;
      if (is_read) begin
        expected[95:32] = read_data;
      end
      if (response !== expected) begin
        text = {text, $sformatf("response bits outside the result%s differ from the request; ",
                                is_read ? " and read data" : "")};
      end

      // Results that may come back
      case (op)
        OP_HEALTH_ADD, OP_HEALTH_REMOVE, OP_HEALTH_DRAIN: begin
          if (address[10:0] >= num_instances) begin
            allow_ok = 1'b0;
            allow_error = 1'b1;
            allow_busy = walk_active;
          end else if (walk_certain(decide_cycle)) begin
            allow_ok = 1'b0;
            allow_busy = 1'b1;
          end else begin
            allow_busy = walk_active;
          end
        end
        OP_RING_WRITE, OP_RING_WRITE_RAW: begin
          if (walk_certain(decide_cycle)) begin
            allow_ok = 1'b0;
          end
          allow_busy = walk_active || decide_cycle - last_ring_write < RING_SETTLE;
        end
        OP_TABLE_WRITE_RAW: begin
          allow_busy = queue_may_be_busy(decide_cycle, core_time);
        end
        OP_KEY_WRITE: begin
          allow_error = address[1:0] == 2'd3;
          allow_ok = !allow_error;
        end
        OP_PARAM_WRITE: begin
          case (address[1:0])
            2'd0: begin
              allow_ok = write_data >= 1 && write_data <= 767;
              allow_error = !allow_ok;
            end
            2'd1: begin
              allow_ok = write_data >= 4 && write_data <= 23;
              allow_error = !allow_ok;
            end
            default: begin
              allow_error = 1'b1;
            end
          endcase
        end
        OP_PARAM_READ: begin
          allow_error = address[1:0] == 2'd3;
          allow_ok = !allow_error;
        end
        OP_COUNTER_READ: begin
          allow_error = address[4:0] >= COUNTERS;
          allow_ok = !allow_error;
        end
        OP_NOP, OP_HEALTH_READ, OP_RING_READ, OP_TABLE_READ, OP_FLUSH, OP_STATUS_READ: begin
        end
        default: begin
          allow_ok = 1'b0;
          allow_error = 1'b1;
        end
      endcase

      if (!((result == RESULT_OK && allow_ok) || (result == RESULT_BUSY && allow_busy) ||
            (result == RESULT_ERROR && allow_error))) begin
        text = {text, $sformatf("result %0d not allowed (OK %0b BUSY %0b ERROR %0b); ",
                                result, allow_ok, allow_busy, allow_error)};
        return text;
      end

      if (is_read && result == RESULT_ERROR) begin
        if (read_data != 0) begin
          text = {text, $sformatf("read data %h on an ERROR response; ", read_data)};
        end
        return text;
      end

      // The walk's length is free within its bounds. A write taken while it
      // might run shows that it had ended.
      if (result == RESULT_OK && walk_active &&
          op inside {OP_HEALTH_ADD, OP_HEALTH_REMOVE, OP_HEALTH_DRAIN, OP_RING_WRITE, OP_RING_WRITE_RAW} &&
          address[10:0] < num_instances) begin
        end_walk(decide_cycle);
      end

      // Effects and read data
      case (op)
        OP_HEALTH_ADD: begin
          if (result == RESULT_OK) begin
            health[address[10:0]] = 1'b1;
          end
        end
        OP_HEALTH_REMOVE: begin
          if (result == RESULT_OK && healthy(address[10:0])) begin
            health[address[10:0]] = 1'b0;
            start_walk(address[10:0], decide_cycle, 1'b0);
          end
        end
        // A drain keeps the health bit and walks the ring as a removal does.
        // A drain of an unhealthy instance is OK and starts no walk.
        OP_HEALTH_DRAIN: begin
          if (result == RESULT_OK && healthy(address[10:0])) begin
            start_walk(address[10:0], decide_cycle, 1'b1);
          end
        end
        OP_HEALTH_READ: begin
          if (read_data != {63'b0, healthy(address[10:0])}) begin
            text = {text, $sformatf("HEALTH_READ %0d gave %h; ", address[10:0], read_data)};
          end
        end
        OP_RING_WRITE: begin
          if (result == RESULT_OK) begin
            bit [63:0] value;
            for (int k = 0; k < 4; k++) begin
              value[16 * k +: 16] = slot_encode(write_data[16 * k +: 11]);
            end
            write_ring_word(address[9:6], address[5:0], value, decide_cycle);
          end
        end
        OP_RING_WRITE_RAW: begin
          if (result == RESULT_OK) begin
            write_ring_word(address[9:6], address[5:0], write_data, decide_cycle);
          end
        end
        OP_RING_READ: begin
          if (!ring_word_allowed(address[9:6], address[5:0], read_data, decide_cycle, why)) begin
            text = {text, $sformatf("RING_READ chain %0d word %0d:%s; ", address[9:6], address[5:0], why)};
          end
        end
        OP_TABLE_WRITE_RAW: begin
          if (result == RESULT_OK) begin
            write_table_raw(address[9:0], address[11:10], write_data, core_time, decide_cycle);
          end
        end
        OP_TABLE_READ: begin
          why = check_table_word(address[9:0], address[11:10], read_data);
          if (why != "") begin
            text = {text, why, "; "};
          end
        end
        OP_KEY_WRITE: begin
          if (result == RESULT_OK) begin
            bit [160:0] value = key;
            case (address[1:0])
              2'd0: value[63:0] = write_data;
              2'd1: value[127:64] = write_data;
              2'd2: value[160:128] = write_data[32:0];
              default: ;
            endcase
            set_key(value);
          end
        end
        OP_PARAM_WRITE: begin
          if (result == RESULT_OK) begin
            if (address[1:0] == 2'd0) begin
              timeout = int'(write_data);
            end else if (address[1:0] == 2'd1) begin
              tick_select = int'(write_data);
            end
          end
        end
        OP_PARAM_READ: begin
          bit [63:0] value;
          case (address[1:0])
            2'd0: value = 64'(timeout);
            2'd1: value = 64'(tick_select);
            2'd2: value = 64'(num_instances);
            default: value = '0;
          endcase

          // The first read gives the model its instance count, which only
          // the synthesis parameter changes
          if (address[1:0] == 2'd2 && num_instances == 0 && result == RESULT_OK) begin
            if (read_data == 0 || read_data > 64'h7FF) begin
              text = {text, $sformatf("PARAM_READ 2 gave %0d instances, outside 1 to 2047; ", read_data)};
            end else begin
              num_instances = int'(read_data);
              value = read_data;
            end
          end
          if (read_data != value) begin
            text = {text, $sformatf("PARAM_READ %0d gave %0d, expected %0d; ", address[1:0], read_data, value)};
          end
        end
        OP_COUNTER_READ: begin
          why = check_counter(int'(address[4:0]), read_data, decide_cycle, bubble_bound);
          if (why != "") begin
            text = {text, why, "; "};
          end
        end
        OP_FLUSH: begin
          flushed_instance.delete();
          foreach (flows[flushed]) begin
            if (flows[flushed].residency != ABSENT) begin
              flushed_instance[flushed] = flows[flushed].instance_id;
            end
          end
          flush_cycle = decide_cycle;
          clear_table();
        end
        OP_STATUS_READ: begin
          if (read_data[63:27] != 0 || read_data[15:2] != 0) begin
            text = {text, $sformatf("STATUS_READ gave %h, with bits set outside its fields; ", read_data)};
          end
          if (!read_data[0] && read_data[26:16] != 0) begin
            text = {text, $sformatf("STATUS_READ names instance %0d with no walk running; ", read_data[26:16])};
          end
          if (read_data[1]) begin
            text = {text, "STATUS_READ shows a clear running, but admission is stopped during a clear; "};
          end
          if (read_data[0]) begin
            if (!walk_active) begin
              text = {text, "STATUS_READ shows a walk with none started; "};
            end else if (read_data[26:16] != walk_instance) begin
              text = {text, $sformatf("STATUS_READ walk instance %0d, expected %0d; ", read_data[26:16], walk_instance)};
            end
            if (walk_active && decide_cycle - walk_start > WALK_MAX_CYCLES) begin
              text = {text, $sformatf("ring walk still running %0d cycles after the removal; ", decide_cycle - walk_start)};
            end
          end else begin
            if (walk_certain(decide_cycle)) begin
              text = {text, $sformatf("STATUS_READ shows no walk %0d cycles after a removal; ", decide_cycle - walk_start)};
            end
            end_walk(decide_cycle);
          end
        end
        default: ;
      endcase
      return text;
    endfunction

    function string check_counter(int address, bit [63:0] value, longint cycle, longint bubble_bound);
      longint expected;
      string  text = "";
      if (value[63:32] != 0) begin
        return $sformatf("COUNTER_READ %0d gave %h, wider than 32 bits", address, value);
      end
      case (address)
        COUNTER_DATA_OUT: begin
          expected = data_out;
        end
        1, 2, 3, 4, 5, 6: begin
          expected = status_count[address - 1];
        end
        COUNTER_CONFIG_OUT: begin
          expected = config_out - 1;
        end
        default: begin
          expected = -1;
        end
      endcase
      if (expected >= 0) begin
        if (value != 64'(expected)) begin
          text = $sformatf("COUNTER_READ %0d gave %0d, expected %0d", address, value, expected);
        end
      end else begin
        longint limit = 64'h7FFF_FFFF;
        case (address)
          COUNTER_TABLE_SINGLE: limit = table_single_injected;
          COUNTER_TABLE_DOUBLE: limit = table_double_injected;
          COUNTER_RING_SINGLE:  limit = ring_single_injected;
          COUNTER_RING_DOUBLE:  limit = ring_double_injected;
          COUNTER_BUBBLES:      limit = bubble_bound;
          COUNTER_WALKS:        limit = walks_started;
          default: ;
        endcase
        if (address == COUNTER_LAST_BAD_SLOT) begin
          bit known = value == 0;
          foreach (ring_double_slots[i]) begin
            if (value == {48'b0, 1'b1, 3'b0, ring_double_slots[i]}) begin
              known = 1'b1;
            end
          end
          if (!known) begin
            text = $sformatf("COUNTER_READ 12 gave %h, no such double error was injected", value);
          end
          return text;
        end
        if (value < 64'(counter_seen[address])) begin
          text = $sformatf("COUNTER_READ %0d went back from %0d to %0d", address, counter_seen[address], value);
        end else if (value > 64'(limit)) begin
          text = $sformatf("COUNTER_READ %0d gave %0d, above the bound %0d", address, value, limit);
        end
        if (address == COUNTER_WALKS) begin
          if (value < 64'(walks_done)) begin
            text = $sformatf("COUNTER_READ 16 gave %0d, but %0d walks are known to have ended", value, walks_done);
          end
          if (walk_active && value == 64'(walks_started)) begin
            end_walk(cycle);
          end
        end
      end
      if (address < COUNTERS) begin
        counter_seen[address] = longint'(value);
      end
      return text;
    endfunction

  endclass

endpackage
