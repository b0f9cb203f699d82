module slb_tb;

  import slb_model_pkg::*;

  // CLOCKS AND RESETS
  realtime      core_half_period = 0.5;
  logic         clk_core = 1'b0;
  logic         clk_ts = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ts_n = 1'b1;

  // PORTS
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic [10:0]  out_instance;
  logic [2:0]   out_status;

  slb dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_ts       (clk_ts),
    .rst_ts_n     (rst_ts_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_instance (out_instance),
    .out_status   (out_status)
  );

  initial begin
    real period;
    period = 1.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half_period = period / 2.0;
    end
    forever begin
      #(core_half_period);
      clk_core = ~clk_core;
    end
  end

  always #3.2 clk_ts = ~clk_ts;

  // BENCH STATE
  slb_model model = new();
  string    test_name = "";
  longint   cycle = 0;
  int       errors = 0;
  longint   watchdog_limit = 200000;
  event     cycle_done;

  typedef struct {
    bit         valid;
    bit [255:0] data;
    int         id;
  } send_t;

  typedef struct {
    bit [255:0] data;
    int         id;
    longint     accept_cycle;
    longint     core_time;
  } accepted_t;

  send_t      send_queue[$];
  accepted_t  expected[$];
  send_t      presented_item = '{1'b0, '0, 0};
  bit         presented = 1'b0;
  int         next_id = 1;
  int         offer_once = 0;          // descriptor withdrawn if not taken at its first edge

  // Results of descriptors a test waits for
  bit         watched[int];
  bit [255:0] response[int];
  bit [2:0]   result_status[int];
  bit [10:0]  result_instance[int];
  longint     accepted_at[int];
  longint     delivered_at[int];

  // TRAFFIC GENERATOR
  bit         traffic_on = 1'b0;
  bit [107:0] pool[$];
  int         new_percent = 0;
  int         config_percent = 0;
  int         idle_percent = 0;
  bit         pool_grow = 1'b0;

  // OUTPUT HANDSHAKE DRIVE
  int         out_ready_percent = 0;
  bit         out_ready_jitter = 1'b0;

  // PIPELINE
  localparam int LATENCY        = 8;
  localparam int OUTPUT_CREDITS = 9;       // one for each edge of the loop from IN to the output transfer
  localparam int EVICT_ALL_CYCLES = 2048;   // 256 rows at 8 cycles, traffic stopped

  // RESET TRACKING
  int         reset_latency = 2;
  bit         in_core_reset = 1'b1;
  int         reset_edges = 0;
  bit         reset_acted = 1'b0;
  bit         in_clear = 1'b0;
  longint     release_cycle = 0;
  longint     clear_cycles = 0;
  bit         access_at_clear_end = 1'b0;

  // TIME BASE ESTIMATE
  longint     ts_count = 0;
  longint     core_time = 0;
  bit         last_tick_bit = 1'b0;
  int         last_tick_select = TICK_SELECT_RESET;

  // STATISTICS
  longint     outputs_total = 0;
  longint     accepts_total = 0;
  longint     ready_low_since_clear = 0;
  longint     ready_low_streak = 0;
  longint     longest_ready_low = 0;
  longint     max_latency = 0;
  longint     ready_low_at[$];         // edges with in_ready low, cleared by the test that reads it
  longint     status_seen[8];
  longint     last_output_cycle = 0;
  bit         accept_log_on = 1'b0;
  bit         accept_log[$];           // one entry a cycle, 1 where a descriptor was accepted

  // Output held while the forwarding stage stalls
  bit           hold_check = 1'b0;
  logic [255:0] held_data;
  logic [10:0]  held_instance;
  logic [2:0]   held_status;

  // Handshake outputs change only at clock edges
  realtime    last_edge_time = -1.0;
  bit         edge_monitor_on = 1'b0;

  initial begin
    foreach (status_seen[i]) begin
      status_seen[i] = 0;
    end
  end

  // REPORTING

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  // EDGE MONITOR

  always @(posedge clk_core) begin
    last_edge_time = $realtime;
  end

  always @(in_ready or out_valid) begin
    if (edge_monitor_on && $realtime != last_edge_time) begin
      fail($sformatf("in_ready or out_valid changed at %0.3f ns, between clock edges (last edge %0.3f ns)",
                     $realtime, last_edge_time));
    end
  end

  // TIME BASE

  always @(posedge clk_ts) begin
    if (rst_ts_n !== 1'b1) begin
      ts_count = 0;
    end else begin
      ts_count++;
    end
  end

  // OUTPUT READY

  always @(posedge clk_core) begin
    if (out_ready_jitter) begin
      #(2.0 * core_half_period * $urandom_range(5, 95) / 100.0);
    end
    out_ready <= $urandom_range(0, 99) < out_ready_percent;
  end

  // A pulse on in_valid inside the cycle, undone before the next edge,
  // shows any path from in_valid to in_ready
  bit in_valid_pulse = 1'b0;

  always @(negedge clk_core) begin
    if (in_valid_pulse && reset_acted && $urandom_range(0, 3) == 0) begin
      logic offered;
      offered = in_valid;
      in_valid <= ~offered;
      #(0.4 * core_half_period);
      in_valid <= offered;
    end
  end

  // CYCLE PROCESS

  always @(posedge clk_core) begin
    cycle++;
    sample_edge();
    -> cycle_done;
  end

  function automatic void track_time();
    bit tick_bit = 1'((ts_count >> model.tick_select) & 1);
    if (model.tick_select != last_tick_select) begin
      last_tick_select = model.tick_select;
    end else if (tick_bit != last_tick_bit) begin
      core_time++;
    end
    last_tick_bit = tick_bit;
  endfunction

  task automatic sample_edge();
    bit in_transfer = 1'b0;
    bit out_transfer = 1'b0;

    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog, test %s ran past %0d cycles", cycle, test_name, watchdog_limit);
      errors++;
      $display("BENCH FAIL watchdog");
      $fatal(1, "watchdog");
    end
    if (errors >= 100) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1, "too many errors");
    end

    track_time();

    // Core reset, as the bench drives it
    if (rst_core_n !== 1'b1) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        reset_edges = 0;
      end
      reset_edges++;
      in_clear = 1'b0;
    end else if (in_core_reset) begin
      in_core_reset = 1'b0;
      in_clear = 1'b1;
      release_cycle = cycle;
      core_time = 0;
    end

    // From the second edge after rst_core_n falls the logic is in reset,
    // and from the first in test mode, which bypasses the synchroniser
    if (in_core_reset && reset_edges >= reset_latency) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b out_valid %b while the core is in reset", in_ready, out_valid));
      end
      if (reset_edges == reset_latency) begin
        expected.delete();
        ready_low_since_clear = 0;
        model.reset();
        hold_check = 1'b0;
        reset_acted = 1'b1;
        edge_monitor_on = 1'b1;
        last_tick_select = model.tick_select;
      end
      drive_input(1'b0);
      return;
    end
    if (!reset_acted) begin
      drive_input(1'b0);
      return;
    end

    if ($isunknown(in_ready) || $isunknown(out_valid)) begin
      fail($sformatf("in_ready %b out_valid %b unknown after reset", in_ready, out_valid));
    end

    // SRAM clear after release
    if (in_clear) begin
      if (out_valid !== 1'b0) begin
        fail("out_valid high during the clear after reset");
      end
      if (in_ready === 1'b1) begin
        in_clear = 1'b0;
        clear_cycles = cycle - release_cycle;
        access_at_clear_end = in_valid === 1'b1;
        if (clear_cycles < 256 || clear_cycles > 300) begin
          fail($sformatf("in_ready rose %0d cycles after rst_core_n released, expected 256 to 300", clear_cycles));
        end
      end else if (cycle - release_cycle == 301) begin
        fail("in_ready still low 300 cycles after rst_core_n released");
      end
    end

    in_transfer = in_valid === 1'b1 && in_ready === 1'b1;
    out_transfer = out_valid === 1'b1 && out_ready === 1'b1;

    // Output held until taken
    if (hold_check && !in_core_reset) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell without a transfer");
      end else if (out_data !== held_data || out_instance !== held_instance || out_status !== held_status) begin
        fail("out_data, out_instance or out_status changed while out_ready was low");
      end
    end
    hold_check = out_valid === 1'b1 && out_ready !== 1'b1 && !in_core_reset;
    held_data = out_data;
    held_instance = out_instance;
    held_status = out_status;

    // The oldest descriptor is offered from the eighth edge after its input
    // transfer, and each one holds an output credit until it leaves
    begin
      bit due = expected.size() > 0 && cycle - expected[0].accept_cycle >= LATENCY;
      if (out_valid !== due) begin
        fail($sformatf("out_valid %b with %0d descriptors outstanding, the oldest accepted %0d cycles ago",
                       out_valid, expected.size(), expected.size() > 0 ? cycle - expected[0].accept_cycle : 0));
      end
    end
    if (in_ready === 1'b1 && expected.size() >= OUTPUT_CREDITS) begin
      fail($sformatf("in_ready high with %0d descriptors holding credits", expected.size()));
    end

    if (!in_core_reset && !in_clear) begin
      if (in_ready !== 1'b1) begin
        ready_low_since_clear++;
        ready_low_at.push_back(cycle);
        ready_low_streak++;
        if (ready_low_streak > longest_ready_low) begin
          longest_ready_low = ready_low_streak;
        end
      end else begin
        ready_low_streak = 0;
      end
    end

    if (out_transfer) begin
      take_output();
    end

    if (accept_log_on) begin
      accept_log.push_back(in_transfer);
    end

    if (in_transfer) begin
      accepted_t item = '{'0, 0, 0, 0};
      item.data = in_data;
      item.id = presented_item.id;
      item.accept_cycle = cycle;
      item.core_time = core_time;
      if (in_data !== presented_item.data) begin
        fail("in_data differs from what the bench drove");
      end
      expected.push_back(item);
      accepts_total++;
      if (watched.exists(item.id)) begin
        accepted_at[item.id] = cycle;
      end
      presented = 1'b0;
    end

    if (presented && presented_item.id == offer_once) begin
      presented = 1'b0;
      offer_once = 0;
    end

    if (expected.size() > 0 && cycle - last_output_cycle > 5000 && cycle - expected[0].accept_cycle > 5000 &&
        out_ready_percent > 0) begin
      fail("no output for 5000 cycles with descriptors outstanding");
      last_output_cycle = cycle;
    end

    drive_input(1'b1);
  endtask

  task automatic take_output();
    accepted_t item = '{'0, 0, 0, 0};
    string     why = "";
    longint    latency = 0;
    outputs_total++;
    last_output_cycle = cycle;
    if ($isunknown(out_data) || $isunknown(out_instance) || $isunknown(out_status)) begin
      fail("unknown bits on an output transfer");
    end
    if (expected.size() == 0) begin
      fail($sformatf("output transfer with nothing outstanding (status %0d)", out_status));
      return;
    end
    item = expected.pop_front();
    latency = cycle - item.accept_cycle;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (item.data[108]) begin
      why = model.check_config(item.data, item.accept_cycle + 6, item.core_time, out_data, out_instance,
                               out_status, ready_low_since_clear);
    end else begin
      why = model.check_data(item.data, item.accept_cycle + 6, item.core_time, out_data, out_instance,
                             out_status);
    end
    if (why != "") begin
      fail($sformatf("descriptor %0d accepted at %0d: %s", item.id, item.accept_cycle, why));
    end
    drain_observe(item);
    status_seen[out_status]++;
    if (watched.exists(item.id)) begin
      response[item.id] = out_data;
      result_status[item.id] = out_status;
      result_instance[item.id] = out_instance;
      delivered_at[item.id] = cycle;
    end
  endtask

  function automatic send_t next_traffic();
    send_t item = '{1'b0, '0, 0};
    int    draw = 0;
    item.valid = 1'b1;
    item.id = next_id++;
    item.data = '0;
    if ($urandom_range(0, 99) < idle_percent) begin
      item.valid = 1'b0;
      return item;
    end
    draw = $urandom_range(0, 99);
    if (draw < config_percent) begin
      item.data = random_config_read();
    end else if (draw < config_percent + new_percent || pool.size() == 0) begin
      bit [107:0] key = random_key(-1);
      if (pool_grow) begin
        pool.push_back(key);
      end
      item.data = data_descriptor(key);
    end else begin
      item.data = data_descriptor(pool[$urandom_range(0, pool.size() - 1)]);
    end
    return item;
  endfunction

  task automatic drive_input(bit allowed);
    if (presented) begin
      return;
    end
    if (allowed && send_queue.size() > 0) begin
      send_t item = '{1'b0, '0, 0};
      item = send_queue.pop_front();
      if (item.valid) begin
        presented_item = item;
        presented = 1'b1;
        in_valid <= 1'b1;
        in_data <= item.data;
      end else begin
        in_valid <= 1'b0;
      end
    end else if (allowed && traffic_on) begin
      send_t item = '{1'b0, '0, 0};
      item = next_traffic();
      if (item.valid) begin
        presented_item = item;
        presented = 1'b1;
        in_valid <= 1'b1;
        in_data <= item.data;
      end else begin
        in_valid <= 1'b0;
      end
    end else begin
      in_valid <= 1'b0;
    end
  endtask

  // DESCRIPTORS

  function automatic bit [255:0] random_bits();
    bit [255:0] value = '0;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic bit [107:0] random_key(int chain);
    bit [255:0] value = random_bits();
    bit [107:0] key = value[107:0];
    if (chain >= 0) begin
      key[107:104] = 4'(chain);
    end
    return key;
  endfunction

  function automatic bit [255:0] data_descriptor(bit [107:0] key);
    bit [255:0] value = random_bits();
    value[107:0] = key;
    value[108] = 1'b0;
    return value;
  endfunction

  function automatic bit [255:0] config_descriptor(bit [3:0] op, bit [15:0] address, bit [63:0] data);
    bit [255:0] value = random_bits();
    value[108] = 1'b1;
    value[3:0] = op;
    value[31:16] = address;
    value[95:32] = data;
    return value;
  endfunction

  // Reads with random unused address bits, and writes that must be refused
  function automatic bit [255:0] random_config_read();
    bit [15:0] address = 16'($urandom());
    case ($urandom_range(0, 8))
      0: return config_descriptor(OP_NOP, address, {$urandom(), $urandom()});
      1: return config_descriptor(OP_HEALTH_READ, address, {$urandom(), $urandom()});
      2: return config_descriptor(OP_PARAM_READ, address, {$urandom(), $urandom()});
      3: return config_descriptor(OP_COUNTER_READ, address, {$urandom(), $urandom()});
      4: return config_descriptor(OP_STATUS_READ, address, {$urandom(), $urandom()});
      5: return config_descriptor(OP_RING_READ, address, {$urandom(), $urandom()});
      6: return random_refused_write();
      default: return config_descriptor(OP_TABLE_READ, address, {$urandom(), $urandom()});
    endcase
  endfunction

  function automatic bit [255:0] random_refused_write();
    bit [15:0] address = 16'($urandom());
    bit [63:0] data = {$urandom(), $urandom()};
    case ($urandom_range(0, 5))
      0: begin
        address[1:0] = 2'd3;
        return config_descriptor(OP_KEY_WRITE, address, data);
      end
      1: begin
        address[1] = 1'b1;
        return config_descriptor(OP_PARAM_WRITE, address, data);
      end
      2: begin
        address[1:0] = 2'd0;
        data = 64'($urandom_range(1, 767));
        case ($urandom_range(0, 2))
          0: data = '0;
          1: data[9:0] = 10'($urandom_range(768, 1023));
          default: data[$urandom_range(10, 63)] = 1'b1;
        endcase
        return config_descriptor(OP_PARAM_WRITE, address, data);
      end
      3: begin
        address[1:0] = 2'd1;
        data = 64'($urandom_range(4, 23));
        case ($urandom_range(0, 2))
          0: data[4:0] = 5'($urandom_range(0, 3));
          1: data[4:0] = 5'($urandom_range(24, 31));
          default: data[$urandom_range(5, 63)] = 1'b1;
        endcase
        return config_descriptor(OP_PARAM_WRITE, address, data);
      end
      4: begin
        // HEALTH_DRAIN of an instance at or above NUM_INSTANCES
        address[10:0] = 11'(int'(model.num_instances) + int'(address[10:0]) % (2048 - int'(model.num_instances)));
        return config_descriptor(OP_HEALTH_DRAIN, address, data);
      end
      default: begin
        address[10:0] = 11'($urandom_range(int'(model.num_instances), 2047));
        return config_descriptor($urandom_range(0, 1) ? OP_HEALTH_ADD : OP_HEALTH_REMOVE, address, data);
      end
    endcase
  endfunction

  function automatic int send(bit [255:0] data, bit watch = 1'b0);
    send_t item = '{1'b0, '0, 0};
    item.valid = 1'b1;
    item.data = data;
    item.id = next_id++;
    if (watch) begin
      watched[item.id] = 1'b1;
    end
    send_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int send_flow(bit [107:0] key, bit watch = 1'b0);
    return send(data_descriptor(key), watch);
  endfunction

  function automatic void idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      send_queue.push_back('{1'b0, '0, 0});
    end
  endfunction

  // WAITING

  task automatic tick(int cycles = 1);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic wait_ticks(int ticks);
    longint target = core_time + ticks;
    while (core_time < target) begin
      tick();
    end
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || presented) begin
      tick();
    end
  endtask

  task automatic drain(int quiet = 64);
    longint start = cycle;
    traffic_on = 1'b0;
    wait_sent();
    while (expected.size() > 0) begin
      tick();
      if (cycle - start > 20000) begin
        fail("descriptors still outstanding 20000 cycles into a drain");
        break;
      end
    end
    tick(quiet);
  endtask

  task automatic wait_for(int id);
    longint start = cycle;
    while (!delivered_at.exists(id)) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("descriptor %0d never came out", id));
        return;
      end
    end
  endtask

  task automatic configure(bit [3:0] op, bit [15:0] address, bit [63:0] data,
                           output bit [3:0] result, output bit [63:0] read_data);
    int id = send(config_descriptor(op, address, data), 1'b1);
    wait_for(id);
    result = response.exists(id) ? response[id][7:4] : RESULT_ERROR;
    read_data = response.exists(id) ? response[id][95:32] : '0;
  endtask

  // Repeats a request answered BUSY
  task automatic configure_ok(bit [3:0] op, bit [15:0] address, bit [63:0] data, output bit [63:0] read_data);
    bit [3:0] result;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      configure(op, address, data, result, read_data);
      if (result == RESULT_OK) begin
        return;
      end
      if (result != RESULT_BUSY) begin
        fail($sformatf("operation %h address %h answered %0d", op, address, result));
        return;
      end
      tick(8);
    end
    fail($sformatf("operation %h address %h still BUSY after 2000 attempts", op, address));
  endtask

  task automatic configure_expect(bit [3:0] op, bit [15:0] address, bit [63:0] data, bit [3:0] want);
    bit [3:0]  result;
    bit [63:0] read_data;
    configure(op, address, data, result, read_data);
    if (result != want) begin
      fail($sformatf("operation %h address %h answered %0d, expected %0d", op, address, result, want));
    end
  endtask

  task automatic read_counter(int index, output longint value);
    bit [63:0] read_data;
    configure_ok(OP_COUNTER_READ, 16'(index), '0, read_data);
    value = longint'(read_data[31:0]);
  endtask

  task automatic set_parameter(int index, int value);
    bit [63:0] read_data;
    configure_ok(OP_PARAM_WRITE, 16'(index), 64'(value), read_data);
  endtask

  task automatic read_all_counters();
    longint value;
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, value);
    end
  endtask

  // STARTUP AND RING

  int ring_modulus = 1024;
  int ring_base = 0;

  function automatic bit [10:0] ring_pattern(int chain, int slot);
    return 11'((chain * 71 + slot * 37) % ring_modulus + ring_base);
  endfunction

  task automatic program_ring(bit [15:0] chains);
    int ids[$];
    int words[$];
    for (int c = 0; c < 16; c++) begin
      if (!chains[c]) begin
        continue;
      end
      for (int w = 0; w < 64; w++) begin
        words.push_back(c * 64 + w);
      end
    end
    while (words.size() > 0) begin
      int retry[$];
      ids.delete();
      foreach (words[i]) begin
        int c = words[i] / 64;
        int w = words[i] % 64;
        bit [63:0] data = '0;
        for (int k = 0; k < 4; k++) begin
          data[16 * k +: 11] = ring_pattern(c, 4 * w + k);
        end
        ids.push_back(send(config_descriptor(OP_RING_WRITE, 16'({c[3:0], w[5:0]}), data), 1'b1));
      end
      foreach (ids[i]) begin
        wait_for(ids[i]);
        if (response.exists(ids[i]) && response[ids[i]][7:4] == RESULT_BUSY) begin
          retry.push_back(words[i]);
        end else if (!response.exists(ids[i]) || response[ids[i]][7:4] != RESULT_OK) begin
          fail($sformatf("RING_WRITE of word %0d refused", words[i]));
        end
      end
      words = retry;
    end
    tick(int'(RING_SETTLE));
  endtask

  task automatic wait_clear();
    longint start = cycle;
    while (in_core_reset || in_clear) begin
      tick();
      if (cycle - start > 2000) begin
        fail("core never left reset");
        return;
      end
    end
  endtask

  // Both resets fall after time zero, so their asynchronous clears see an edge
  task automatic start(bit [15:0] chains);
    #(0.2 * core_half_period);
    rst_core_n = 1'b0;
    rst_ts_n = 1'b0;
    out_ready_percent = 0;
    repeat (4) @(posedge clk_core);
    #(0.6 * core_half_period);
    rst_ts_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #(1.2 * core_half_period);
    rst_core_n = 1'b1;
    wait_clear();
    out_ready_percent = 100;
    read_num_instances();
    program_ring(chains);
  endtask

  // The model and the ring pattern take the instance count from the design
  task automatic read_num_instances();
    bit [63:0] read_data;
    configure_ok(OP_PARAM_READ, 16'd2, '0, read_data);
    if (model.num_instances < 2) begin
      fail($sformatf("num_instances reads %0d", read_data));
      $display("BENCH FAIL no usable instance count");
      $fatal(1, "no usable instance count");
    end
    if (ring_base + ring_modulus > int'(model.num_instances)) begin
      ring_modulus = int'(model.num_instances) - ring_base;
    end
  endtask

  // FLOW CHOICE

  bit set_taken[1024];
  int set_load[1024];
  bit id_taken[flow_id_t];

  initial begin
    foreach (set_taken[i]) begin
      set_taken[i] = 1'b0;
      set_load[i] = 0;
    end
  end

  // A random key that meets the constraints given (-1 for none)
  function automatic bit [107:0] find_key(int chain, int set_index, int bank, int instance_id, bit fresh_set,
                                          int max_load = 4);
    for (int attempt = 0; attempt < 4000000; attempt++) begin
      bit [107:0] key = random_key(chain >= 0 ? chain : int'($urandom_range(0, 15)));
      bit [9:0]   found = model.set_of(key);
      if (set_index >= 0 && found != set_index) begin
        continue;
      end
      if (bank >= 0 && found[9:8] != bank) begin
        continue;
      end
      if (fresh_set && set_taken[found]) begin
        continue;
      end
      if (set_load[found] >= max_load) begin
        continue;
      end
      if (instance_id >= 0 && model.ring_instance_of(key) != instance_id) begin
        continue;
      end

      // The reset key repeats every 16 bits, so flows of one set often share a signature
      if (id_taken.exists(model.id_of(key))) begin
        continue;
      end
      id_taken[model.id_of(key)] = 1'b1;
      set_load[found]++;
      return key;
    end
    fail("no key found for the constraints");
    return '0;
  endfunction

  function automatic bit [9:0] fresh_set(int bank);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      bit [9:0] candidate = 10'($urandom_range(0, 1023));
      if (bank >= 0) begin
        candidate[9:8] = 2'(bank);
      end
      if (!set_taken[candidate] && set_load[candidate] == 0 && model.flows_in_set(candidate).size() == 0) begin
        set_taken[candidate] = 1'b1;
        return candidate;
      end
    end
    fail("no free set left");
    return '0;
  endfunction

  function automatic bit [107:0] flow_in_set(bit [9:0] set_index, int chain = -1);
    return find_key(chain, set_index, -1, -1, 1'b0, 16);
  endfunction

  // Flows spread over all banks and chains, at most max_load in a set
  function automatic void make_flows(ref bit [107:0] keys[$], input int count, input int bank, input int max_load);
    for (int i = 0; i < count; i++) begin
      keys.push_back(find_key(-1, -1, bank, -1, 1'b0, max_load));
    end
  endfunction

  // First packets with gaps, then a second pass for any left unlearned
  task automatic learn(bit [107:0] keys[$], int gap = 2);
    foreach (keys[i]) begin
      void'(send_flow(keys[i]));
      idle(gap);
    end
    drain();
    foreach (keys[i]) begin
      if (model.residency_of(keys[i]) != LIVE) begin
        void'(send_flow(keys[i]));
        idle(gap);
      end
    end
    drain();
  endtask

  task automatic learn_one(bit [107:0] key, int gap = 2);
    bit [107:0] keys[$];
    keys.push_back(key);
    learn(keys, gap);
  endtask

  // TABLE INSPECTION

  task automatic read_set(bit [9:0] set_index, output bit [63:0] words[4]);
    bit [63:0] read_data;
    for (int w = 0; w < 4; w++) begin
      configure_ok(OP_TABLE_READ, {4'b0, 2'(w), set_index}, '0, read_data);
      words[w] = read_data;
    end
  endtask

  task automatic audit(bit [9:0] set_index);
    bit [63:0] words[4] = '{default: '0};
    string     why = "";
    read_set(set_index, words);
    why = model.audit_set(set_index, words, core_time);
    if (why != "") begin
      fail({"table audit ", why});
    end
  endtask

  task automatic audit_flows(bit [107:0] keys[$]);
    bit done[1024];
    foreach (done[i]) begin
      done[i] = 1'b0;
    end
    foreach (keys[i]) begin
      bit [9:0] set_index = model.set_of(keys[i]);
      if (!done[set_index]) begin
        done[set_index] = 1'b1;
        audit(set_index);
      end
    end
  endtask

  // Way of a set that holds a flow, -1 when none
  function automatic int way_of(bit [107:0] key);
    flow_id_t id = model.id_of(key);
    bit [9:0] set_index = id[45:36];
    for (int w = 0; w < 4; w++) begin
      if (model.way_known[set_index][w] && !model.way_empty[set_index][w] && model.way_flow[set_index][w] == id) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Last-seen time of a flow's entry, -1 when it has none
  task automatic last_seen_of(bit [107:0] key, output int last_seen);
    bit [63:0] read_data;
    last_seen = -1;
    audit(model.set_of(key));
    if (way_of(key) < 0) begin
      fail("flow has no table entry");
      return;
    end
    configure_ok(OP_TABLE_READ, {4'b0, 2'(way_of(key)), model.set_of(key)}, '0, read_data);
    last_seen = int'(read_data[56:47]);
  endtask

  task automatic expect_status(int id, bit [2:0] status, string what);
    wait_for(id);
    if (result_status.exists(id) && result_status[id] != status) begin
      fail($sformatf("%s left %s, expected %s", what, status_name(result_status[id]), status_name(status)));
    end
  endtask

  task automatic wait_walk_end(string figure_name);
    bit [63:0] read_data;
    longint    start = cycle;
    do begin
      tick(200);
      configure_ok(OP_STATUS_READ, '0, '0, read_data);
    end while (read_data[0] && cycle - start < WALK_MAX_CYCLES + 2000);
    if (read_data[0]) begin
      fail($sformatf("ring walk still running after %0d cycles", cycle - start));
    end
    if (figure_name != "") begin
      $display("FIGURE %s %0d", figure_name, model.walk_cycles);
    end
  endtask

  // Every ring word read back and held to the model
  task automatic audit_ring();
    for (int word = 0; word < 1024; word++) begin
      void'(send(config_descriptor(OP_RING_READ, 16'(word), '0)));
    end
    drain();
  endtask

  task automatic poll_counter(int index, longint target, longint limit, string what);
    longint value;
    longint start = cycle;
    do begin
      tick(250);
      read_counter(index, value);
    end while (value < target && cycle - start < limit);
    if (value != target) begin
      fail($sformatf("%s: counter %0d is %0d after %0d cycles, expected %0d", what, index, value, cycle - start, target));
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    bit [107:0] keys[$];
    longint     outputs_before;
    longint     hits_before;
    longint     window = 20000;
    longint     established;
    watchdog_limit = 80000;
    start(16'hFFFF);
    make_flows(keys, 1024, -1, 4);
    learn(keys);

    pool = keys;
    traffic_on = 1'b1;
    tick(200);
    outputs_before = outputs_total;
    hits_before = status_seen[STATUS_HIT];
    tick(int'(window));
    established = (outputs_total - outputs_before) * 1000 / window;
    if (outputs_total - outputs_before < window) begin
      fail($sformatf("established flows: %0d outputs in %0d cycles", outputs_total - outputs_before, window));
    end
    if (status_seen[STATUS_HIT] - hits_before < outputs_total - outputs_before - 2) begin
      fail($sformatf("steady window: %0d of %0d outputs were HIT", status_seen[STATUS_HIT] - hits_before,
                     outputs_total - outputs_before));
    end
    drain();

    read_all_counters();
    for (int i = 0; i < 32; i++) begin
      audit(model.set_of(keys[$urandom_range(0, keys.size() - 1)]));
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > 10) begin
      fail($sformatf("latency %0d cycles without contention", max_latency));
    end

    // Established flows across tick boundaries, 256 of them at the fastest tick
    pool = keys[0:255];
    traffic_on = 1'b1;
    tick_phase(4, 16, 1000, "256 established flows", established);
    pool = keys;
    tick_phase(7, 3, 1000, "1024 established flows", established);
    tick_phase(10, 2, 1000, "1024 established flows", established);
    drain();
    $display("FIGURE established_per_kcycle %0d", established);
  endtask

  // TEN PERCENT NEW FLOWS

  task automatic test_new10();
    bit [107:0] keys[$];
    longint     outputs_before;
    longint     window = 10000;
    longint     new10;
    watchdog_limit = 60000;
    start(16'hFFFF);
    make_flows(keys, 512, -1, 4);
    learn(keys);

    pool = keys;
    pool_grow = 1'b1;
    new_percent = 10;
    traffic_on = 1'b1;
    tick(200);
    outputs_before = outputs_total;
    tick(int'(window));
    new10 = (outputs_total - outputs_before) * 1000 / window;
    if (new10 < 900) begin
      fail("fewer than 900 descriptors in 1000 cycles with 10% new flows");
    end
    drain();
    read_all_counters();
    $display("FIGURE new10_latency_cycles %0d", max_latency);
    if (max_latency > 10) begin
      fail($sformatf("latency %0d cycles without contention", max_latency));
    end

    // The same across tick boundaries. New flows send their first packet
    // only, so the pool stays established; a pass through it first learns
    // again any flow that the window above displaced.
    pool = keys;
    pool_grow = 1'b0;
    new_percent = 0;
    traffic_on = 1'b1;
    tick(2 * keys.size());
    new_percent = 10;
    pool = keys[0:255];
    tick_phase(4, 16, 900, "10% first packets, 256 established flows", new10);
    pool = keys;
    tick_phase(7, 3, 900, "10% first packets, 512 established flows", new10);
    tick_phase(10, 2, 900, "10% first packets, 512 established flows", new10);
    new_percent = 0;
    drain();
    $display("FIGURE new10_per_kcycle %0d", new10);
  endtask

  // THROUGHPUT ACROSS TICK BOUNDARIES

  // Every tick boundary makes the next hit of each active flow queue a
  // refresh, so the rate is measured over several boundaries at each
  // tick_select, by the worst window of 1,000 cycles.
  localparam int RATE_WINDOW = 1000;

  bit     rate_hard = 1'b0;            // a window under the goal fails the run

  function automatic longint worst_window(bit log[$]);
    longint sum = 0;
    longint worst = -1;
    foreach (log[i]) begin
      sum += longint'(log[i]);
      if (i >= RATE_WINDOW) begin
        sum -= longint'(log[i - RATE_WINDOW]);
      end
      if (i >= RATE_WINDOW - 1 && (worst < 0 || sum < worst)) begin
        worst = sum;
      end
    end
    return worst;
  endfunction

  // Traffic from the pool at one tick_select, logged until the given number
  // of tick boundaries has passed and the last one's refreshes are done.
  // Lowers worst to the phase's worst window.
  task automatic tick_phase(int select, int boundaries, longint goal, string what, inout longint worst);
    longint target;
    longint phase_worst;
    longint tail = longint'(RATE_WINDOW) + longint'(pool.size());
    set_parameter(1, select);
    drain_budget(longint'(boundaries + 1) * (longint'(1) << select) * 7 + tail + 2000);
    tick(16);
    accept_log.delete();
    accept_log_on = 1'b1;
    target = core_time + boundaries;
    while (core_time < target) begin
      tick();
    end
    tick(int'(tail));
    accept_log_on = 1'b0;
    phase_worst = worst_window(accept_log);
    $display("NOTE %s at tick_select %0d: %0d descriptors in the worst %0d cycles over %0d tick boundaries (%0d cycles)",
             what, select, phase_worst, RATE_WINDOW, boundaries, accept_log.size());
    if (phase_worst < 0) begin
      fail($sformatf("%s at tick_select %0d: no full window logged", what, select));
    end else if (rate_hard && phase_worst < goal) begin
      fail($sformatf("%s at tick_select %0d: %0d descriptors in the worst %0d cycles, expected at least %0d",
                     what, select, phase_worst, RATE_WINDOW, goal));
    end
    if (phase_worst >= 0 && phase_worst < worst) begin
      worst = phase_worst;
    end
  endtask

  // SRAM ENABLES

  int         sweep_reads_seen = 0;       // most sweep reads of one marked set
  int         ring_reads_beyond = 0;      // most ring word reads beyond its lookups

  // The macro model counts the reads of one watched word at one row. Three
  // ways of row 0 in a bank hold the same marked word, an empty entry that
  // no lookup can hit, and the fourth holds a flow. A lookup of that flow
  // or a sweep read of the set reads all four ways together, so the count
  // grows by three for each. The sweeper reads a row once in a pass of 256
  // reads of its bank, which bounds its share. A way read alone, or read in
  // a cycle that reads no set, breaks the multiple of three or the bound.
  task automatic watch_table_set(int bank, int flow_way, int lookups);
    bit [9:0]   set_index = {2'(bank), 8'd0};
    bit [107:0] key = flow_in_set(set_index, 0);
    flow_id_t   id = model.id_of(key);
    bit [63:0]  marked = entry_encode(36'({$urandom(), $urandom()}), NO_INSTANCE, '0);
    bit [63:0]  read_data;
    longint     started;
    longint     window;
    int         reads;
    int         lowest;
    int         highest;
    set_taken[set_index] = 1'b1;
    for (int w = 0; w < 4; w++) begin
      if (w != flow_way) begin
        configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'(w), set_index}, marked, read_data);
      end
    end
    configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'(flow_way), set_index},
                 entry_encode(id[35:0], model.ring_instance_of(key), 10'(core_time)), read_data);
    tick(50);

    upset_requests::watch_row = 8'd0;
    upset_requests::watch_word = marked;
    upset_requests::watch_reads = 0;
    upset_requests::watch_on = 1'b1;
    started = cycle;
    for (int i = 0; i < lookups; i++) begin
      void'(send_flow(key));
      idle(9);
    end
    drain();
    upset_requests::watch_on = 1'b0;
    window = cycle - started;
    reads = upset_requests::watch_reads;
    lowest = 3 * lookups;
    highest = 3 * (lookups + int'(window / 256) + 1);
    if ((reads - lowest) / 3 > sweep_reads_seen) begin
      sweep_reads_seen = (reads - lowest) / 3;
    end
    if (reads % 3 != 0 || reads < lowest || reads > highest) begin
      fail({$sformatf("bank %0d: %0d reads of its marked ways in %0d cycles with %0d lookups, ", bank, reads, window,
                      lookups), $sformatf("expected a multiple of three from %0d to %0d", lowest, highest)});
    end
  endtask

  // A ring word of four slots naming one instance marks each ring SRAM, and
  // a flow whose slot lies in that word is looked up. Every lookup reads its
  // ring word, so the count is at least the number of lookups. The scrubber
  // reads ring words too, at a rate that the specification leaves open, so
  // the count has no upper bound here.
  task automatic watch_ring_word(int sram, int lookups);
    int         chain = sram;
    bit [5:0]   word = {2'(sram), 4'(sram + 1)};
    bit [10:0]  named = 11'(100 + sram);
    bit [63:0]  data = '0;
    bit [63:0]  stored = '0;
    bit [63:0]  read_data;
    bit [107:0] key = '0;
    bit         found = 1'b0;
    for (int attempt = 0; attempt < 400000 && !found; attempt++) begin
      bit [7:0] slot;
      key = random_key(chain);
      slot = model.slot_of(key);
      found = slot[7:2] == word && set_load[model.set_of(key)] == 0 && !id_taken.exists(model.id_of(key));
    end
    if (!found) begin
      fail($sformatf("no flow found in ring word %0d of chain %0d", word, chain));
      return;
    end
    id_taken[model.id_of(key)] = 1'b1;
    set_load[model.set_of(key)]++;
    for (int k = 0; k < 4; k++) begin
      data[16 * k +: 11] = named;
      stored[16 * k +: 16] = slot_encode(named);
    end
    configure_ok(OP_RING_WRITE, 16'({4'(chain), word}), data, read_data);
    tick(int'(RING_SETTLE));
    learn_one(key);

    upset_requests::watch_row = {4'(chain), word[3:0]};
    upset_requests::watch_word = stored;
    upset_requests::watch_reads = 0;
    upset_requests::watch_on = 1'b1;
    for (int i = 0; i < lookups; i++) begin
      void'(send_flow(key));
      idle(9);
    end
    drain();
    upset_requests::watch_on = 1'b0;
    if (upset_requests::watch_reads - lookups > ring_reads_beyond) begin
      ring_reads_beyond = upset_requests::watch_reads - lookups;
    end
    if (upset_requests::watch_reads < lookups) begin
      fail($sformatf("ring SRAM %0d: %0d reads of the marked word with %0d lookups of its slots", sram,
                     upset_requests::watch_reads, lookups));
    end
  endtask

  // Every way of every bank is marked once, with the flow in way 0 and then in way 3
  task automatic sram_enables();
    for (int bank = 0; bank < 4; bank++) begin
      watch_table_set(bank, 0, 20);
      watch_table_set(bank, 3, 20);
    end
    for (int sram = 0; sram < 4; sram++) begin
      watch_ring_word(sram, 20);
    end
    $display("FIGURE sram_sweep_reads_of_marked_set %0d", sweep_reads_seen);
    $display("FIGURE sram_ring_reads_beyond_lookups %0d", ring_reads_beyond);
  endtask

  task automatic test_srams();
    watchdog_limit = 20000;
    start(16'h000F);
    sram_enables();
  endtask

  // NEW FLOWS MEETING IN ONE SET

  bit [107:0] fillers[4][$];

  // Established flows in every bank, used to space descriptors
  task automatic make_fillers();
    bit [107:0] all[$];
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        bit [107:0] key = find_key(int'($urandom_range(0, 3)), -1, b, -1, 1'b0, 2);
        fillers[b].push_back(key);
        all.push_back(key);
      end
    end
    learn(all);
  endtask

  function automatic void send_filler(int avoid_bank);
    int bank;
    do begin
      bank = $urandom_range(0, 3);
    end while (bank == avoid_bank);
    void'(send_flow(fillers[bank][$urandom_range(0, 3)]));
  endfunction

  task automatic new_flows_in_set(int count, int gap);
    bit [9:0]   set_index = fresh_set(-1);
    bit [107:0] keys[$];
    int         first[$];
    for (int i = 0; i < count; i++) begin
      keys.push_back(flow_in_set(set_index, $urandom_range(0, 3)));
    end
    foreach (keys[i]) begin
      first.push_back(send_flow(keys[i], 1'b1));
      idle(gap);
    end
    for (int round = 0; round < 4; round++) begin
      foreach (keys[i]) begin
        void'(send_flow(keys[i]));
      end
    end
    drain();
    foreach (first[i]) begin
      expect_status(first[i], STATUS_LEARNED, $sformatf("first packet of new flow %0d of %0d (gap %0d)", i, count, gap));
    end
    audit(set_index);
  endtask

  task automatic test_collide();
    watchdog_limit = 60000;
    start(16'h000F);
    sram_enables();
    make_fillers();

    // One new flow back to back
    begin
      bit [9:0]   set_index = fresh_set(-1);
      bit [107:0] key = flow_in_set(set_index, 0);
      int         ids[$];
      for (int i = 0; i < 12; i++) begin
        ids.push_back(send_flow(key, 1'b1));
      end
      drain();
      expect_status(ids[0], STATUS_LEARNED, "first packet of a back-to-back flow");
      for (int i = 1; i <= 4; i++) begin
        expect_status(ids[i], STATUS_PENDING, $sformatf("packet %0d right behind a first packet", i));
      end
      audit(set_index);
    end

    // Two and three new flows in one set, back to back and one cycle apart
    for (int gap = 0; gap <= 1; gap++) begin
      for (int count = 2; count <= 3; count++) begin
        new_flows_in_set(count, gap);
      end
    end
    new_flows_in_set(4, 0);

    // Two new flows into a set that holds three
    begin
      bit [9:0]   set_index = fresh_set(-1);
      bit [107:0] old_keys[$];
      int         a;
      int         b;
      for (int i = 0; i < 3; i++) begin
        old_keys.push_back(flow_in_set(set_index, $urandom_range(0, 3)));
      end
      learn(old_keys);
      a = send_flow(flow_in_set(set_index, 1), 1'b1);
      b = send_flow(flow_in_set(set_index, 2), 1'b1);
      drain();
      expect_status(a, STATUS_LEARNED, "new flow into the last free way");
      expect_status(b, STATUS_LEARNED, "new flow into a full set");
      audit(set_index);
    end

    // A full set gives up its least recently seen way
    begin
      bit [9:0]   set_index = fresh_set(-1);
      bit [107:0] old_keys[$];
      int         id;
      set_parameter(1, 4);
      for (int i = 0; i < 4; i++) begin
        old_keys.push_back(flow_in_set(set_index, $urandom_range(0, 3)));
        learn_one(old_keys[i], 1);
        wait_ticks(2);
      end
      wait_ticks(2);
      foreach (old_keys[i]) begin
        if (i != 1) begin
          void'(send_flow(old_keys[i]));
        end
      end
      drain();
      id = send_flow(flow_in_set(set_index, 0), 1'b1);
      drain();
      expect_status(id, STATUS_LEARNED, "new flow into a full set");
      audit(set_index);
      foreach (old_keys[i]) begin
        if ((i == 1) != (way_of(old_keys[i]) < 0)) begin
          fail($sformatf("full set: flow %0d %s, but flow 1 was the least recently seen", i,
                         way_of(old_keys[i]) < 0 ? "was replaced" : "was kept"));
        end
      end
      set_parameter(1, TICK_SELECT_RESET);
    end

    // Second packet of F in ISSUE around F's DECIDE, and G in the same set
    for (int offset = 1; offset <= 9; offset++) begin
      for (int g_first = 0; g_first <= 1; g_first++) begin
        bit [9:0]   set_index = fresh_set(-1);
        bit [107:0] f = flow_in_set(set_index, $urandom_range(0, 3));
        bit [107:0] g = flow_in_set(set_index, $urandom_range(0, 3));
        int         f1;
        int         f2;
        int         g1;
        f1 = send_flow(f, 1'b1);
        for (int i = 1; i < offset; i++) begin
          send_filler(set_index[9:8]);
        end
        if (g_first) begin
          g1 = send_flow(g, 1'b1);
        end
        f2 = send_flow(f, 1'b1);
        if (!g_first) begin
          g1 = send_flow(g, 1'b1);
        end
        for (int i = 0; i < 6; i++) begin
          void'(send_flow(f));
          send_filler(set_index[9:8]);
          void'(send_flow(g));
        end
        drain();
        expect_status(f1, STATUS_LEARNED, "first packet of F");
        expect_status(g1, STATUS_LEARNED, "first packet of G");
        if (result_instance.exists(f2) && result_instance.exists(f1) &&
            (result_instance[f2] != result_instance[f1] ||
             !(result_status[f2] inside {STATUS_PENDING, STATUS_HIT}))) begin
          fail($sformatf("second packet of F, %0d cycles behind: %s/%0d, first packet bound to %0d",
                         offset, status_name(result_status[f2]), result_instance[f2], result_instance[f1]));
        end
        audit(set_index);
        if (way_of(f) < 0 || way_of(g) < 0 || way_of(f) == way_of(g)) begin
          fail($sformatf("F and G of one set are in ways %0d and %0d", way_of(f), way_of(g)));
        end
      end
    end
  endtask

  // BACK-PRESSURE

  task automatic test_backpressure();
    bit [107:0] keys[$];
    longint     accepted_before;
    watchdog_limit = 60000;
    start(16'hFFFF);
    make_flows(keys, 256, -1, 3);
    learn(keys);

    pool = keys;
    pool_grow = 1'b1;
    new_percent = 5;
    config_percent = 2;
    idle_percent = 15;
    out_ready_jitter = 1'b1;
    out_ready_percent = 60;
    in_valid_pulse = 1'b1;
    traffic_on = 1'b1;
    tick(6000);
    in_valid_pulse = 1'b0;

    // Long stall: input must stop once the buffer is full
    out_ready_percent = 0;
    tick(40);
    if (expected.size() != OUTPUT_CREDITS) begin
      fail($sformatf("%0d descriptors taken with out_ready low, expected one for each credit", expected.size()));
    end
    accepted_before = accepts_total;
    tick(200);
    if (accepts_total != accepted_before) begin
      fail($sformatf("%0d descriptors accepted with out_ready low for 200 cycles", accepts_total - accepted_before));
    end
    out_ready_percent = 100;
    tick(1000);
    out_ready_percent = 30;
    idle_percent = 0;
    tick(3000);
    out_ready_percent = 100;
    out_ready_jitter = 1'b0;
    drain();
    read_all_counters();
    audit_flows(keys[0:31]);
  endtask

  // REMOVAL AND RING WALK

  task automatic test_removal();
    bit [107:0] keys[$];
    bit [107:0] hot;
    bit [107:0] others[$];
    bit [63:0]  read_data;
    longint     value;
    int         removal;
    watchdog_limit = 90000;
    ring_modulus = 48;
    ring_base = 1;
    start(16'hFFFF);
    make_flows(keys, 128, -1, 3);
    hot = find_key(-1, -1, -1, 20, 1'b0);
    keys.push_back(hot);
    learn(keys);

    // One flow at line rate while its instance is removed
    pool.delete();
    pool.push_back(hot);
    traffic_on = 1'b1;
    tick(100);
    removal = send(config_descriptor(OP_HEALTH_REMOVE, 16'd20, '0), 1'b1);
    wait_for(removal);
    wait_walk_end("walk_cycles_line_rate");
    tick(100);
    drain();
    audit_ring();
    if (model.instance_of(hot) == 20 || model.residency_of(hot) != LIVE) begin
      fail("line-rate flow on a removed instance was not rebound after the walk");
    end
    read_counter(COUNTER_WALKS, value);
    read_counter(COUNTER_BUBBLES, value);
    if (value == 0) begin
      fail("walk against a line-rate flow finished without a bubble");
    end

    foreach (keys[i]) begin
      if (model.residency_of(keys[i]) == LIVE && model.instance_of(keys[i]) != 5 && others.size() < 12) begin
        others.push_back(keys[i]);
      end
    end

    for (int variant = 0; variant < 2; variant++) begin
      bit [107:0] flow;
      int         first;
      int         later[$];

      // Flows on healthy instances whose ring slots name the one removed next
      foreach (others[i]) begin
        bit [3:0]  chain = others[i][107:104];
        bit [7:0]  slot = model.slot_of(others[i]);
        bit [63:0] data = '0;
        for (int k = 0; k < 4; k++) begin
          data[16 * k +: 11] = slot_instance(model.ring[chain][{slot[7:2], 2'(k)}]);
        end
        data[16 * slot[1:0] +: 11] = 11'd5;
        configure_ok(OP_RING_WRITE, {6'b0, chain, slot[7:2]}, data, read_data);
      end
      tick(int'(RING_SETTLE));

      // A first packet learned to 5, then 5 removed while the learn waits
      flow = find_key(-1, -1, -1, 5, 1'b1);
      first = send_flow(flow, 1'b1);
      if (variant == 1) begin
        later.push_back(send_flow(flow, 1'b1));
      end
      removal = send(config_descriptor(OP_HEALTH_REMOVE, 16'd5, '0), 1'b1);
      for (int i = 0; i < 24; i++) begin
        later.push_back(send_flow(flow, 1'b1));
      end
      pool = others;
      foreach (keys[i]) begin
        pool.push_back(keys[i]);
      end
      pool.push_back(flow);
      traffic_on = 1'b1;
      wait_for(removal);
      expect_status(first, STATUS_LEARNED, "first packet of a flow on instance 5");
      foreach (later[i]) begin
        wait_for(later[i]);
        if (delivered_at[later[i]] > delivered_at[removal] && result_instance[later[i]] == 5) begin
          fail($sformatf("packet %0d of a flow left %s on instance 5 after its removal", i,
                         status_name(result_status[later[i]])));
        end
      end
      wait_walk_end(variant == 0 ? "walk_cycles_full_load" : "");
      tick(200);
      drain();
      audit_ring();
      foreach (others[i]) begin
        if (model.residency_of(others[i]) == LIVE && model.instance_of(others[i]) == 5) begin
          fail("a flow still bound to the removed instance after the walk");
        end
      end
      configure_ok(OP_HEALTH_ADD, 16'd5, '0, read_data);
    end
    read_counter(COUNTER_WALKS, value);
    audit_flows(others);

    // A learn to 30 waits on a hammered bank while its ring slot is
    // rewritten to 31 and 30 is removed. The pending-insert entry's next
    // match is rebound by the ring, then the flow stays on 31.
    begin
      bit [107:0] hammer = find_key(-1, -1, -1, 11, 1'b1);
      bit [107:0] flow;
      bit [7:0]   slot;
      bit [63:0]  data = '0;
      int         first;
      int         later[$];
      do begin
        flow = find_key(-1, -1, int'(model.set_of(hammer) >> 8), 30, 1'b1);
      end while (model.slot_of(flow) >> 6 == model.slot_of(hammer) >> 6);
      slot = model.slot_of(flow);
      for (int k = 0; k < 4; k++) begin
        data[16 * k +: 11] = slot_instance(model.ring[flow[107:104]][{slot[7:2], 2'(k)}]);
      end
      data[16 * slot[1:0] +: 11] = 11'd31;
      learn_one(hammer);
      pool.delete();
      pool.push_back(hammer);
      traffic_on = 1'b1;
      tick(50);
      first = send_flow(flow, 1'b1);
      void'(send(config_descriptor(OP_RING_WRITE, {6'b0, flow[107:104], slot[7:2]}, data)));
      removal = send(config_descriptor(OP_HEALTH_REMOVE, 16'd30, '0), 1'b1);
      for (int i = 0; i < 10; i++) begin
        void'(send_flow(hammer));
      end
      for (int i = 0; i < 8; i++) begin
        later.push_back(send_flow(flow, 1'b1));
      end
      expect_status(first, STATUS_LEARNED, "first packet of a flow on instance 30");
      expect_status(later[0], STATUS_REBOUND, "packet matching a pending-insert entry on a removed instance");
      foreach (later[i]) begin
        wait_for(later[i]);
        if (result_instance[later[i]] != 31) begin
          fail($sformatf("packet %0d behind the removal left %s on %0d, expected 31", i,
                         status_name(result_status[later[i]]), result_instance[later[i]]));
        end
      end
      wait_walk_end("");
      drain();
      pool.delete();
      pool.push_back(flow);
      pool.push_back(hammer);
      audit_flows(pool);
      configure_ok(OP_HEALTH_ADD, 16'd30, '0, read_data);
    end
  endtask

  // AGING

  task automatic test_aging();
    bit [107:0] hot[$];
    bit [107:0] steady[$];
    bit [107:0] background[$];
    bit [107:0] silent[$];
    bit [107:0] fresh[$];
    bit [9:0]   planted[$];
    longint     silent_time;
    longint     next_steady;
    longint     next_background;
    longint     next_counters;
    longint     next_fresh;
    longint     value;
    bit [63:0]  read_data;
    watchdog_limit = 90000;
    start(16'hFFFF);
    set_parameter(0, 100);
    set_parameter(1, 4);

    make_flows(hot, 48, 0, 2);
    make_flows(steady, 5, 0, 1);
    for (int b = 1; b < 4; b++) begin
      make_flows(background, 8, b, 2);
    end
    for (int b = 0; b < 4; b++) begin
      make_flows(silent, 2, b, 2);
    end
    learn(silent, 1);
    silent_time = core_time;
    begin
      bit [107:0] all[$];
      all = hot;
      foreach (steady[i]) all.push_back(steady[i]);
      foreach (background[i]) all.push_back(background[i]);
      learn(all, 1);
    end

    // Idle entries written directly, aged 200 ticks
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        bit [9:0] set_index = fresh_set(b);
        bit [63:0] word = entry_encode(36'({$urandom(), $urandom()}), 11'((100 + 4 * b + i) % model.num_instances),
                                        10'(core_time - 200));
        configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'd0, set_index}, word, read_data);
        planted.push_back(set_index);
      end
    end

    // Bank 0 at line rate for over 360 ticks
    pool = hot;
    traffic_on = 1'b1;
    next_steady = core_time + 60;
    next_background = core_time + 20;
    next_counters = cycle + 2048;
    next_fresh = core_time + 150;
    while (core_time < silent_time + 368) begin
      tick();
      if (core_time >= next_steady) begin
        foreach (steady[i]) begin
          void'(send_flow(steady[i]));
        end
        next_steady = core_time + 60;
      end
      if (core_time >= next_background) begin
        foreach (background[i]) begin
          void'(send_flow(background[i]));
        end
        next_background = core_time + 20;
      end
      if (cycle >= next_counters) begin
        void'(send(config_descriptor(OP_COUNTER_READ, 16'(COUNTER_EVICTED), '0)));
        void'(send(config_descriptor(OP_COUNTER_READ, 16'(COUNTER_DROPPED), '0)));
        next_counters = cycle + 2048;
      end

      // New flows into the hot bank once its sweep is behind
      if (core_time >= next_fresh && fresh.size() < 4) begin
        bit [107:0] key = find_key(-1, -1, 0, -1, 1'b0, 2);
        int first = send_flow(key, 1'b1);
        int later[$];
        for (int i = 0; i < 10; i++) begin
          tick(8);
          later.push_back(send_flow(key, 1'b1));
        end
        foreach (later[i]) begin
          wait_for(later[i]);
          if (accepted_at.exists(first) && accepted_at[later[i]] - accepted_at[first] > 64 &&
              result_status[later[i]] != STATUS_HIT) begin
            fail($sformatf("learn into the hot bank still not written %0d cycles on (%s)",
                           accepted_at[later[i]] - accepted_at[first], status_name(result_status[later[i]])));
          end
        end
        fresh.push_back(key);
        pool.push_back(key);
        next_fresh = core_time + 20;
      end
    end
    drain();

    read_counter(COUNTER_DROPPED, value);
    if (value == 0) begin
      fail("no refresh was dropped, so the update queue was never full");
    end
    $display("FIGURE refreshes_dropped %0d", value);
    read_counter(COUNTER_BUBBLES, value);
    read_counter(COUNTER_EVICTED, value);
    if (value != planted.size() + silent.size()) begin
      fail($sformatf("%0d entries evicted as idle, expected %0d", value, planted.size() + silent.size()));
    end
    foreach (planted[i]) begin
      audit(planted[i]);
    end
    foreach (silent[i]) begin
      int id = send_flow(silent[i], 1'b1);
      expect_status(id, STATUS_LEARNED, "packet of a flow idle past its timeout");
    end
    drain();
    audit_flows(steady);

    // With traffic stopped and a timeout of one tick, a few unhindered
    // passes leave every way empty
    set_parameter(0, 1);
    wait_ticks(30);
    expect_table_empty();
    evict_every_set();
  endtask

  // EVERY ROW IN ONE PASS

  // An entry in every set, all made idle at once by a lower timeout. With
  // traffic stopped each bank's next pass must evict them all, and counter 13
  // must count each exactly once.
  task automatic evict_every_set();
    bit [9:0]  sets[$];
    bit [9:0]  held[$];
    int        ids[$];
    int        lowered;
    longint    counted_before;
    longint    value = 0;
    longint    idle_from;
    longint    waited;
    set_parameter(0, 100);
    read_counter(COUNTER_EVICTED, counted_before);

    // Young entries first, banks interleaved
    for (int index = 0; index < 1024; index++) begin
      sets.push_back({2'(index % 4), 8'(index / 4)});
    end
    while (sets.size() > 0) begin
      bit [9:0] retry[$];
      ids.delete();
      foreach (sets[i]) begin
        bit [63:0] word = entry_encode(36'({$urandom(), $urandom()}), 11'(sets[i] % model.num_instances),
                                       10'(core_time));
        ids.push_back(send(config_descriptor(OP_TABLE_WRITE_RAW, {4'b0, sets[i][1:0], sets[i]}, word), 1'b1));
      end
      foreach (ids[i]) begin
        wait_for(ids[i]);
        if (response.exists(ids[i]) && response[ids[i]][7:4] == RESULT_BUSY) begin
          retry.push_back(sets[i]);
        end else if (!response.exists(ids[i]) || response[ids[i]][7:4] != RESULT_OK) begin
          fail($sformatf("TABLE_WRITE_RAW of set %0d refused", sets[i]));
        end
      end
      sets = retry;
    end
    drain();
    wait_ticks(2);

    // Every entry is idle from the DECIDE cycle of the timeout write
    lowered = send(config_descriptor(OP_PARAM_WRITE, 16'd0, 64'd1), 1'b1);
    wait_for(lowered);
    idle_from = accepted_at[lowered] + 6;
    do begin
      tick(32);
      read_counter(COUNTER_EVICTED, value);
    end while (value - counted_before < 1024 && cycle - idle_from < 2 * EVICT_ALL_CYCLES);
    waited = cycle - idle_from;
    $display("FIGURE evict_all_cycles %0d", waited);
    if (value - counted_before < 1024) begin
      fail($sformatf("%0d of 1024 idle entries evicted %0d cycles after they went idle, bound %0d",
                     value - counted_before, waited, EVICT_ALL_CYCLES));
    end else if (waited > EVICT_ALL_CYCLES) begin
      fail($sformatf("1024 idle entries evicted only %0d cycles after they went idle, bound %0d",
                     waited, EVICT_ALL_CYCLES));
    end

    // Later passes find nothing more to count
    tick(int'(EVICT_ALL_CYCLES));
    read_counter(COUNTER_EVICTED, value);
    if (value - counted_before != 1024) begin
      fail($sformatf("counter 13 rose by %0d for 1024 idle entries", value - counted_before));
    end
    ids.delete();
    for (int index = 0; index < 4096; index++) begin
      ids.push_back(send(config_descriptor(OP_TABLE_READ, 16'(index), '0), 1'b1));
    end
    drain();
    foreach (ids[i]) begin
      bit [63:0] data;
      bit single_error, double_error;
      ecc_decode(57, response[ids[i]][95:32], data, single_error, double_error);
      if (data[46:36] != NO_INSTANCE && held.size() < 8) begin
        held.push_back(10'(i % 1024));
        fail($sformatf("bank %0d row %0d way %0d still holds its idle entry %0d cycles after it went idle, bound %0d",
                       (i / 256) % 4, i % 256, i / 1024, cycle - idle_from, EVICT_ALL_CYCLES));
      end
    end
  endtask

  task automatic expect_table_empty();
    int ids[$];
    int full = 0;
    for (int index = 0; index < 4096; index++) begin
      ids.push_back(send(config_descriptor(OP_TABLE_READ, 16'(index), '0), 1'b1));
    end
    drain();
    foreach (ids[i]) begin
      bit [63:0] data;
      bit single_error, double_error;
      ecc_decode(57, response[ids[i]][95:32], data, single_error, double_error);
      if (single_error || double_error || data[46:36] != NO_INSTANCE) begin
        if (full++ < 8) begin
          fail($sformatf("bank %0d row %0d way %0d still holds %h after every entry went idle",
                         (i / 256) % 4, i % 256, i / 1024, response[ids[i]][95:32]));
        end
      end
    end
    if (full > 0) begin
      fail($sformatf("%0d ways not evicted", full));
    end
  endtask

  // SWEEP BEHIND A HAMMERED BANK

  function automatic bit [9:0] free_set_from(int bank, int row);
    bit [9:0] set_index = {2'(bank), 8'(row)};
    while (set_taken[set_index] || set_load[set_index] != 0 || model.flows_in_set(set_index).size() != 0) begin
      set_index = {2'(bank), set_index[7:0] + 8'd1};
    end
    set_taken[set_index] = 1'b1;
    return set_index;
  endfunction

  // Entries aged 200 ticks written straight into the ways given
  task automatic plant_idle(bit [9:0] set_index, bit [3:0] ways);
    bit [63:0] read_data;
    for (int w = 0; w < 4; w++) begin
      if (ways[w]) begin
        bit [63:0] word = entry_encode(36'({$urandom(), $urandom()}), 11'((set_index + w) % model.num_instances),
                                       10'(core_time - 200));
        configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'(w), set_index}, word, read_data);
      end
    end
  endtask

  // Bank 0 is hammered in the aging run, so this one takes the others
  task automatic test_sweep();
    bit [63:0] read_data;
    longint    evicted = 0;
    watchdog_limit = 100000;
    start(16'hFFFF);
    set_parameter(0, 100);
    set_parameter(1, 4);

    // Twelve refreshes older than half the timeout back to back fill the
    // update queue. None is dropped, each lands, and each way is evicted
    // once it goes idle.
    begin
      bit [107:0] keys[$];
      int         ids[$];
      longint     dropped_before;
      longint     dropped_after;
      longint     burst_start;
      bit [107:0] others[$];
      int         raw;
      for (int i = 0; i < 16; i++) begin
        keys.push_back(find_key(-1, -1, 1, -1, 1'b1));
      end
      learn(keys, 1);
      others = keys[12:15];
      keys = keys[0:11];
      wait_ticks(60);
      read_counter(COUNTER_DROPPED, dropped_before);
      burst_start = core_time;
      foreach (keys[i]) begin
        ids.push_back(send_flow(keys[i], 1'b1));
      end
      drain();
      foreach (ids[i]) begin
        expect_status(ids[i], STATUS_HIT, "flow of a refresh burst");
      end
      read_counter(COUNTER_DROPPED, dropped_after);
      if (dropped_after != dropped_before) begin
        fail($sformatf("%0d refreshes older than half the timeout dropped", dropped_after - dropped_before));
      end
      foreach (keys[i]) begin
        int last_seen;
        last_seen_of(keys[i], last_seen);
        if (10'(last_seen - burst_start) > TIME_MARGIN) begin
          fail($sformatf("flow %0d of a refresh burst has last-seen %0d, the burst ran at %0d", i, last_seen,
                         10'(burst_start)));
        end
      end

      // A raw write behind four of them finds the queue busy
      foreach (others[i]) begin
        void'(send_flow(others[i]));
      end
      raw = send(config_descriptor(OP_TABLE_WRITE_RAW, {4'b0, 2'd0, fresh_set(1)},
                                   entry_encode(36'({$urandom(), $urandom()}), 11'd3, 10'(core_time))), 1'b1);
      wait_for(raw);
      if (response[raw][7:4] != RESULT_BUSY) begin
        fail($sformatf("TABLE_WRITE_RAW behind four refreshes answered %0d, expected BUSY", response[raw][7:4]));
      end
      drain();
      foreach (others[i]) begin
        keys.push_back(others[i]);
      end

      set_parameter(0, 1);
      wait_ticks(25);
      foreach (keys[i]) begin
        bit [63:0] words[4];
        read_set(model.set_of(keys[i]), words);
        foreach (words[w]) begin
          bit [63:0] data;
          bit single_error, double_error;
          ecc_decode(57, words[w], data, single_error, double_error);
          if (data[46:36] != NO_INSTANCE) begin
            fail($sformatf("set %0d way %0d not evicted %0d ticks after its flow went idle: %h",
                           model.set_of(keys[i]), w, 25, words[w]));
          end
        end
      end
      set_parameter(0, 100);
    end

    for (int bank = 1; bank < 4; bank++) begin
      bit [107:0] hot[$];
      bit [9:0]   planted[$];
      int         planted_ways = 0;
      longint     hammer_start;
      longint     value = 0;
      bit [9:0]   marker;
      bit         fresh_done = 1'b0;
      configure_ok(OP_FLUSH, '0, '0, read_data);
      make_flows(hot, 1, bank, 1);
      learn(hot, 1);

      // An idle entry at row 100 shows where the unhindered pass is
      read_counter(COUNTER_EVICTED, evicted);
      marker = free_set_from(bank, 100);
      plant_idle(marker, 4'b0001);
      value = evicted;
      for (int poll = 0; poll < 200 && value == evicted; poll++) begin
        tick(8);
        read_counter(COUNTER_EVICTED, value);
      end
      if (value != evicted + 1) begin
        fail($sformatf("idle entry in bank %0d row %0d not evicted by the unhindered sweep", bank, marker[7:0]));
      end
      drain();
      evicted = value;

      // Idle entries in rows 40, 80 and 120 ahead of the pass: one way,
      // every way and the last way. A pass that never falls behind reaches
      // them only in the few cycles that configuration reads leave free.
      for (int i = 0; i < 3; i++) begin
        bit [9:0] set_index = free_set_from(bank, 140 + 40 * i);
        bit [3:0] ways = i == 0 ? 4'b0001 : i == 1 ? 4'b1111 : 4'b1000;
        plant_idle(set_index, ways);
        planted_ways += $countones(ways);
        planted.push_back(set_index);
      end

      // The bank falls behind 64 ticks after its previous pass started, then
      // reads a row every 16 cycles from bubbles
      pool = hot;
      traffic_on = 1'b1;
      hammer_start = core_time;
      while (core_time - hammer_start < 190 && value - evicted < planted_ways) begin
        tick(4096);
        read_counter(COUNTER_EVICTED, value);
        // New flows while the pass is behind, so that their learns and the
        // sweep reads both wait for the bank
        if (!fresh_done && core_time - hammer_start > 140) begin
          bit [107:0] keys[$];
          int         first;
          int         later[$];
          for (int i = 0; i < 5 + bank; i++) begin
            keys.push_back(find_key(-1, -1, bank, -1, 1'b1));
            if (i == 0) begin
              first = send_flow(keys[i], 1'b1);
            end else begin
              void'(send_flow(keys[i]));
            end
          end
          for (int round = 0; round < 16; round++) begin
            tick(8);
            foreach (keys[i]) begin
              later.push_back(send_flow(keys[i], 1'b1));
            end
          end
          foreach (later[i]) begin
            wait_for(later[i]);
            if (accepted_at[later[i]] - accepted_at[first] > 96 && result_status[later[i]] != STATUS_HIT) begin
              fail($sformatf("learns into hammered bank %0d still not written %0d cycles on (%s)", bank,
                             accepted_at[later[i]] - accepted_at[first], status_name(result_status[later[i]])));
            end
          end
          foreach (keys[i]) begin
            pool.push_back(keys[i]);
          end
          fresh_done = 1'b1;
        end
      end
      $display("FIGURE sweep_bank%0d_ticks %0d", bank, core_time - hammer_start);
      if (value - evicted != planted_ways) begin
        fail($sformatf("hammered bank %0d: %0d idle entries evicted in %0d ticks, expected %0d", bank,
                       value - evicted, core_time - hammer_start, planted_ways));
      end
      drain();
      evicted = value;
      foreach (planted[i]) begin
        audit(planted[i]);
      end
      audit_flows(hot);
    end
  endtask

  // ERROR INJECTION

  task automatic inject_table(bit [107:0] key, int bit_a, int bit_b, output bit [63:0] original);
    bit [9:0]  set_index = model.set_of(key);
    bit [63:0] read_data;
    bit [63:0] word;
    int        way;
    audit(set_index);
    way = way_of(key);
    if (way < 0) begin
      fail("flow for an injection is not in the table");
      return;
    end
    configure_ok(OP_TABLE_READ, {4'b0, 2'(way), set_index}, '0, original);
    word = original;
    word[bit_a] = ~word[bit_a];
    if (bit_b >= 0) begin
      word[bit_b] = ~word[bit_b];
    end
    configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'(way), set_index}, word, read_data);
  endtask

  task automatic expect_table_word(bit [107:0] key, int way, bit [63:0] want, string what);
    bit [9:0]  set_index = model.set_of(key);
    bit [63:0] read_data;
    configure_ok(OP_TABLE_READ, {4'b0, 2'(way), set_index}, '0, read_data);
    if (read_data != want) begin
      fail($sformatf("%s: way holds %h, expected %h", what, read_data, want));
    end
  endtask

  task automatic inject_ring(bit [3:0] chain, bit [5:0] word, int slot, int bit_a, int bit_b,
                             output bit [63:0] original);
    bit [63:0] value;
    bit [63:0] read_data;
    configure_ok(OP_RING_READ, {6'b0, chain, word}, '0, original);
    value = original;
    value[16 * slot + bit_a] = ~value[16 * slot + bit_a];
    if (bit_b >= 0) begin
      value[16 * slot + bit_b] = ~value[16 * slot + bit_b];
    end
    configure_ok(OP_RING_WRITE_RAW, {6'b0, chain, word}, value, read_data);
    tick(int'(RING_SETTLE));
  endtask

  task automatic test_errors();
    bit [107:0] keys[$];
    bit [107:0] quiet;
    bit [63:0]  original;
    bit [63:0]  read_data;
    bit [9:0]   race_sets[$];
    bit [107:0] race_flows[$];
    longint     value;
    longint     table_single;
    int         way;
    watchdog_limit = 150000;
    start(16'hFFFF);
    make_flows(keys, 64, -1, 2);
    quiet = find_key(-1, -1, -1, -1, 1'b1);
    learn(keys);
    learn_one(quiet);
    pool = keys;

    // Single error in a data bit, then in a check bit, of live flows
    inject_table(keys[0], 20, -1, original);
    way = way_of(keys[0]);
    traffic_on = 1'b1;
    poll_counter(COUNTER_TABLE_SINGLE, 1, 40000, "table single error in a data bit");
    drain();
    expect_table_word(keys[0], way, original, "scrubbed data-bit error");
    inject_table(keys[1], 59, -1, original);
    way = way_of(keys[1]);
    traffic_on = 1'b1;
    poll_counter(COUNTER_TABLE_SINGLE, 2, 40000, "table single error in a check bit");
    drain();
    expect_table_word(keys[1], way, original, "scrubbed check-bit error");

    // Double error in an idle flow's way
    inject_table(quiet, 3, 40, original);
    way = way_of(quiet);
    traffic_on = 1'b1;
    poll_counter(COUNTER_TABLE_DOUBLE, 1, 40000, "table double error");
    drain();
    begin
      bit [63:0] data;
      bit single_error, double_error;
      configure_ok(OP_TABLE_READ, {4'b0, 2'(way), model.set_of(quiet)}, '0, read_data);
      ecc_decode(57, read_data, data, single_error, double_error);
      if (single_error || double_error || data[46:36] != NO_INSTANCE) begin
        fail($sformatf("double-error way not evicted: %h", read_data));
      end
    end
    begin
      int id = send_flow(quiet, 1'b1);
      expect_status(id, STATUS_LEARNED, "flow whose entry had a double error");
    end
    drain();

    // Single error in an empty way that a new flow then takes
    for (int i = 0; i < 8; i++) begin
      bit [9:0] set_index = fresh_set(1);
      for (int w = 0; w < 3; w++) begin
        bit [63:0] word = entry_encode(36'({$urandom(), $urandom()}), 11'((200 + 3 * i + w) % model.num_instances),
                                        10'(core_time));
        configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'(w), set_index}, word, read_data);
      end
      begin
        bit [63:0] word = entry_encode('0, NO_INSTANCE, '0);
        word[7 * i + 1] = ~word[7 * i + 1];
        configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'd3, set_index}, word, read_data);
      end
      race_sets.push_back(set_index);
    end
    traffic_on = 1'b1;
    foreach (race_sets[i]) begin
      bit [107:0] key = flow_in_set(race_sets[i]);
      race_flows.push_back(key);
      tick(37 * i);
      void'(send_flow(key));
      pool.push_back(key);
    end
    tick(3000);
    drain();
    foreach (race_sets[i]) begin
      audit(race_sets[i]);
      if (way_of(race_flows[i]) != 3) begin
        fail($sformatf("new flow in set %0d is in way %0d, not the way that had the error", race_sets[i],
                       way_of(race_flows[i])));
      end
    end
    read_counter(COUNTER_TABLE_SINGLE, table_single);
    traffic_on = 1'b1;
    tick(8000);
    drain();
    read_counter(COUNTER_TABLE_SINGLE, value);
    if (value != table_single) begin
      fail($sformatf("table single errors went from %0d to %0d after the ways were rewritten", table_single, value));
    end
    $display("FIGURE race_errors_counted %0d", table_single - 2);

    // Ring single errors in a data bit and a check bit
    inject_ring(4'd2, 6'd10, 1, 3, -1, original);
    begin
      bit [107:0] key = find_key(2, -1, -1, -1, 1'b0);
      int id;
      while (model.slot_of(key) != 8'd41) begin
        key = random_key(2);
      end
      id = send_flow(key, 1'b1);
      expect_status(id, STATUS_LEARNED, "flow on a ring slot with a single error");
      if (result_instance.exists(id) && result_instance[id] != ring_pattern(2, 41)) begin
        fail($sformatf("flow on a corrected slot bound to %0d, expected %0d", result_instance[id], ring_pattern(2, 41)));
      end
    end
    poll_counter(COUNTER_RING_SINGLE, 1, 20000, "ring single error in a data bit");
    configure_ok(OP_RING_READ, {6'b0, 4'd2, 6'd10}, '0, read_data);
    if (read_data != original) begin
      fail($sformatf("ring word not scrubbed: %h, expected %h", read_data, original));
    end
    inject_ring(4'd6, 6'd33, 2, 12, -1, original);
    poll_counter(COUNTER_RING_SINGLE, 2, 20000, "ring single error in a check bit");
    configure_ok(OP_RING_READ, {6'b0, 4'd6, 6'd33}, '0, read_data);
    if (read_data != original) begin
      fail($sformatf("ring word not scrubbed: %h, expected %h", read_data, original));
    end

    // Ring double error
    inject_ring(4'd3, 6'd20, 3, 0, 5, original);
    begin
      bit [107:0] key = random_key(3);
      int id;
      while (model.slot_of(key) != 8'd83) begin
        key = random_key(3);
      end
      id = send_flow(key, 1'b1);
      expect_status(id, STATUS_NO_HEALTHY, "flow on a ring slot with a double error");
      poll_counter(COUNTER_RING_DOUBLE, 1, 20000, "ring double error");
      read_counter(COUNTER_LAST_BAD_SLOT, value);
      if (value != {16'b0, 1'b1, 3'b0, 4'd3, 8'd83}) begin
        fail($sformatf("last uncorrectable slot reads %h, expected chain 3 slot 83", value));
      end
      configure_ok(OP_RING_READ, {6'b0, 4'd3, 6'd20}, '0, read_data);
      if (read_data[63:48] != slot_encode(NO_INSTANCE) || read_data[47:0] != original[47:0]) begin
        fail($sformatf("double-error slot not rewritten as unprogrammed: %h", read_data));
      end
      id = send_flow(key, 1'b1);
      expect_status(id, STATUS_NO_HEALTHY, "flow on a slot rewritten as unprogrammed");
      program_ring(16'h0008);
      id = send_flow(key, 1'b1);
      expect_status(id, STATUS_LEARNED, "flow on a reprogrammed slot");
    end

    // Double errors in slots 0 and 2 of one word, written together
    begin
      bit [63:0] value_word;
      configure_ok(OP_RING_READ, {6'b0, 4'd5, 6'd7}, '0, original);
      value_word = original;
      value_word[1] = ~value_word[1];
      value_word[9] = ~value_word[9];
      value_word[32 + 4] = ~value_word[32 + 4];
      value_word[32 + 13] = ~value_word[32 + 13];
      configure_ok(OP_RING_WRITE_RAW, {6'b0, 4'd5, 6'd7}, value_word, read_data);
      poll_counter(COUNTER_RING_DOUBLE, 3, 20000, "two ring double errors in one word");
      read_counter(COUNTER_LAST_BAD_SLOT, value);
      if (value != {16'b0, 1'b1, 3'b0, 4'd5, 8'd28} && value != {16'b0, 1'b1, 3'b0, 4'd5, 8'd30}) begin
        fail($sformatf("last uncorrectable slot reads %h, expected chain 5 slot 28 or 30", value));
      end
      configure_ok(OP_RING_READ, {6'b0, 4'd5, 6'd7}, '0, read_data);
      if (read_data != {original[63:48], slot_encode(NO_INSTANCE), original[31:16], slot_encode(NO_INSTANCE)}) begin
        fail($sformatf("double-error slots 28 and 30 not rewritten as unprogrammed: %h", read_data));
      end
      program_ring(16'h0020);
    end

    // Every error counted once
    traffic_on = 1'b1;
    tick(6000);
    drain();
    read_counter(COUNTER_TABLE_SINGLE, value);
    if (value != table_single) begin
      fail("table single errors counted again");
    end
    read_counter(COUNTER_TABLE_DOUBLE, value);
    if (value != 1) begin
      fail($sformatf("table double errors %0d, expected 1", value));
    end
    read_counter(COUNTER_RING_SINGLE, value);
    if (value != 2) begin
      fail($sformatf("ring single errors %0d, expected 2", value));
    end
    read_counter(COUNTER_RING_DOUBLE, value);
    if (value != 3) begin
      fail($sformatf("ring double errors %0d, expected 3", value));
    end
  endtask

  // BIT UPSETS

  // Requests not yet seen to land, with the way they hit
  int       upset_slots[$];
  bit [9:0] upset_set[int];
  bit [1:0] upset_way[int];

  // Bits of a table word flipped in its macro with no write. The stored word
  // picks the macro, so it must be the word the way holds when the flip lands.
  function automatic void request_upset(bit [9:0] set_index, int way, bit [63:0] word, bit [63:0] flips,
                                        bit behind_read);
    for (int slot = 0; slot < upset_requests::SLOTS; slot++) begin
      if (!upset_requests::pending[slot]) begin
        upset_requests::row[slot] = set_index[7:0];
        upset_requests::word[slot] = word;
        upset_requests::flips[slot] = flips;
        upset_requests::behind_read[slot] = behind_read;
        upset_requests::pending[slot] = 1'b1;
        upset_requests::waiting++;
        upset_slots.push_back(slot);
        upset_set[slot] = set_index;
        upset_way[slot] = 2'(way);
        return;
      end
    end
    fail("no free slot for an upset request");
  endfunction

  // Waits until every request has landed and tells the model of each, with
  // the cycle of the falling edge at which it landed
  task automatic settle_upsets(longint limit);
    longint start = cycle;
    while (upset_slots.size() > 0) begin
      int left[$];
      tick();
      foreach (upset_slots[i]) begin
        int slot = upset_slots[i];
        if (upset_requests::pending[slot] && cycle - start > limit) begin
          fail($sformatf("upset of set %0d way %0d found no macro holding %h", upset_set[slot], upset_way[slot],
                         upset_requests::word[slot]));
          upset_requests::pending[slot] = 1'b0;
          upset_requests::waiting--;
        end else if (upset_requests::pending[slot]) begin
          left.push_back(slot);
        end else begin
          model.upset_table(upset_set[slot], upset_way[slot], upset_requests::word[slot],
                            upset_requests::word[slot] ^ upset_requests::flips[slot], cycle - 1);
        end
      end
      upset_slots = left;
    end
  endtask

  // Ways of a set whose stored word holds the flow's signature
  task automatic ways_holding(bit [107:0] key, output int count);
    flow_id_t  id = model.id_of(key);
    bit [63:0] words[4];
    count = 0;
    read_set(model.set_of(key), words);
    foreach (words[w]) begin
      bit [63:0] data;
      bit single_error, double_error;
      ecc_decode(57, words[w], data, single_error, double_error);
      if (!double_error && data[46:36] != NO_INSTANCE && data[35:0] == id[35:0]) begin
        count++;
      end
    end
  endtask

  task automatic expect_packet(int id, bit [2:0] status, bit [10:0] instance_id, string what);
    wait_for(id);
    if (result_status.exists(id) && (result_status[id] != status || result_instance[id] != instance_id)) begin
      fail($sformatf("%s left %s on %0d, expected %s on %0d", what, status_name(result_status[id]),
                     result_instance[id], status_name(status), instance_id));
    end
  endtask

  // DOUBLE ERROR BETWEEN TWO PACKETS

  // A flow alone in one way of an empty set, with the word stored. Way 0 is
  // taken by a learn, the others by a raw write on an instance that the ring
  // does not name.
  task automatic plant_flow(bit [9:0] set_index, int way, output bit [107:0] key, output bit [10:0] bound,
                            output bit [63:0] word, output bit planted);
    bit [63:0] read_data;
    flow_id_t  id;
    key = flow_in_set(set_index);
    id = model.id_of(key);
    if (way == 0) begin
      learn_one(key);
      bound = model.instance_of(key);
    end else begin
      bound = 11'((model.ring_instance_of(key) + 1 + way) % model.num_instances);
      configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'(way), set_index}, entry_encode(id[35:0], bound, 10'(core_time)),
                   read_data);
      drain();
    end
    audit(set_index);
    configure_ok(OP_TABLE_READ, {4'b0, 2'(way), set_index}, '0, word);
    planted = way_of(key) == way;
    if (!planted) begin
      fail($sformatf("set %0d: flow for the upset is in way %0d, not %0d", set_index, way_of(key), way));
    end
  endtask

  // Two packets of a flow back to back. The first samples the bank at the
  // third edge after its transfer and leaves HIT with a refresh, the second
  // samples at the fourth. Two bits of the entry flip between those edges,
  // so the second reads the way as empty while the refresh is queued.
  task automatic upset_between_packets(bit [9:0] set_index, int way, bit [63:0] flips);
    bit [107:0] key;
    bit [10:0]  bound;
    bit [63:0]  word;
    bit         planted;
    int         first;
    int         second;
    int         copies;
    plant_flow(set_index, way, key, bound, word, planted);
    if (!planted) begin
      return;
    end
    wait_ticks(2);

    first = send_flow(key, 1'b1);
    second = send_flow(key, 1'b1);
    while (!accepted_at.exists(first)) begin
      tick();
    end
    tick(3);
    request_upset(set_index, way, word, flips, 1'b0);
    settle_upsets(4);
    drain();

    if (!accepted_at.exists(second) || accepted_at[second] != accepted_at[first] + 1) begin
      fail($sformatf("set %0d way %0d: second packet not taken right behind the first", set_index, way));
    end
    expect_packet(first, STATUS_HIT, bound, $sformatf("set %0d way %0d: packet ahead of the upset", set_index, way));
    expect_packet(second, STATUS_HIT, bound, $sformatf("set %0d way %0d: packet behind the upset", set_index, way));
    ways_holding(key, copies);
    if (copies != 1) begin
      fail($sformatf("set %0d: flow upset in way %0d is held in %0d ways after the drain", set_index, way, copies));
    end
    audit(set_index);
  endtask

  // The sweeper reads a word with a single error and works out a scrub. A
  // second bit flips right behind that read, and a packet of the flow, taken
  // gap cycles after the sweeper's read of the row before, reads the double
  // error while the scrub is on its way. A marker flow in the row before
  // shows when the sweeper reads it.
  task automatic upset_behind_scrub(int bank, int way, int gap, bit [63:0] first_flip, bit [63:0] second_flip);
    bit [9:0]   set_index;
    bit [9:0]   marker_set;
    bit [107:0] key;
    bit [107:0] marker;
    bit [10:0]  bound;
    bit [10:0]  marker_bound;
    bit [63:0]  word;
    bit [63:0]  marker_word;
    bit         planted;
    bit         marker_planted;
    longint     start;
    int         packet;
    int         copies;

    do begin
      set_index = fresh_set(bank);
      marker_set = {set_index[9:8], set_index[7:0] - 8'd1};
    end while (set_taken[marker_set] || model.flows_in_set(marker_set).size() != 0);
    set_taken[marker_set] = 1'b1;
    plant_flow(marker_set, 0, marker, marker_bound, marker_word, marker_planted);
    plant_flow(set_index, way, key, bound, word, planted);
    if (!planted || !marker_planted) begin
      return;
    end

    upset_requests::watch_row = marker_set[7:0];
    upset_requests::watch_word = marker_word;
    upset_requests::watch_reads = 0;
    upset_requests::watch_on = 1'b1;
    start = cycle;
    while (upset_requests::watch_reads == 0 && cycle - start < 3000) begin
      tick();
    end
    upset_requests::watch_on = 1'b0;
    if (upset_requests::watch_reads == 0) begin
      fail($sformatf("bank %0d: the sweeper never read row %0d", bank, marker_set[7:0]));
      return;
    end
    request_upset(set_index, way, word, first_flip, 1'b0);
    request_upset(set_index, way, word ^ first_flip, second_flip, 1'b1);
    idle(gap);
    packet = send_flow(key, 1'b1);
    settle_upsets(40);
    drain();

    expect_packet(packet, STATUS_HIT, bound, $sformatf("set %0d way %0d gap %0d: packet behind a scrub", set_index,
                                                       way, gap));
    ways_holding(key, copies);
    if (copies != 1) begin
      fail($sformatf("set %0d: flow upset behind a scrub in way %0d is held in %0d ways after the drain", set_index,
                     way, copies));
    end
    audit(set_index);
  endtask

  task automatic upset_cases();
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        bit [63:0] flips = '0;
        flips[(5 * bank + 11 * way) % 64] = 1'b1;
        flips[(5 * bank + 11 * way + 29) % 64] = 1'b1;
        upset_between_packets(fresh_set(bank), way, flips);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int gap = 0; gap <= 3; gap++) begin
        int bit_a = (7 * bank + 13 * gap) % 57;
        upset_behind_scrub(bank, 1 + (bank + gap) % 3, gap, 64'd1 << bit_a, 64'd1 << ((bit_a + 23) % 64));
      end
    end
  endtask

  task automatic test_upset();
    watchdog_limit = 60000;
    start(16'hFFFF);
    set_parameter(1, 4);
    upset_cases();
  endtask

  // FLUSH WITH READS IN FLIGHT

  int slipped_behind_flush = 0;

  // A flow with a refresh due, offered once right behind a FLUSH, alone or
  // with a new flow of the same set just ahead of the FLUSH. A hit of the
  // flow ahead would write its way after the read behind and hide the case.
  task automatic flush_then_hit(int bank, bit with_newcomer);
    bit [9:0]   set_index = fresh_set(bank);
    bit [107:0] key = flow_in_set(set_index);
    bit [107:0] newcomer = flow_in_set(set_index);
    bit [63:0]  words[4];
    bit [63:0]  read_data;
    int         ahead;
    int         flush;
    int         behind;
    int         next;
    learn_one(key);
    wait_ticks(2);

    if (with_newcomer) begin
      ahead = send_flow(newcomer, 1'b1);
    end
    flush = send(config_descriptor(OP_FLUSH, '0, '0), 1'b1);
    behind = send_flow(key, 1'b1);
    offer_once = behind;
    wait_for(flush);
    drain();
    if (with_newcomer && accepted_at[flush] != accepted_at[ahead] + 1) begin
      fail($sformatf("bank %0d: FLUSH not taken right behind the new flow ahead of it", bank));
    end
    if (accepted_at.exists(behind)) begin
      slipped_behind_flush++;
    end

    read_set(set_index, words);
    foreach (words[w]) begin
      bit [63:0] data;
      bit single_error, double_error;
      ecc_decode(57, words[w], data, single_error, double_error);
      if (single_error || double_error || data[46:36] != NO_INSTANCE) begin
        fail($sformatf("set %0d way %0d holds %h after a FLUSH%s", set_index, w, words[w],
                       accepted_at.exists(behind) ? " with a hit taken behind it" : ""));
      end
    end
    next = send_flow(key, 1'b1);
    expect_status(next, STATUS_LEARNED, $sformatf("first packet after a FLUSH in bank %0d", bank));
    if (with_newcomer) begin
      next = send_flow(newcomer, 1'b1);
      expect_status(next, STATUS_LEARNED, $sformatf("new flow learned just ahead of a FLUSH in bank %0d", bank));
    end
    drain();
    configure_ok(OP_FLUSH, '0, '0, read_data);
  endtask

  // One flow in way 0 of every row of a bank, each with a single error. With
  // the bank left to the sweeper, the FLUSH meets its reads and scrubs.
  task automatic flush_during_sweep(int bank, bit [107:0] keys[$], int delay);
    int ids[$];
    int left = 0;
    learn(keys);
    foreach (keys[i]) begin
      if (model.residency_of(keys[i]) != LIVE) begin
        fail($sformatf("bank %0d row %0d: flow not learned before the FLUSH", bank, model.set_of(keys[i]) % 256));
      end
    end
    foreach (keys[i]) begin
      ids.push_back(send(config_descriptor(OP_TABLE_READ, {4'b0, 2'd0, model.set_of(keys[i])}, '0), 1'b1));
    end
    drain();
    foreach (keys[i]) begin
      request_upset(model.set_of(keys[i]), 0, response[ids[i]][95:32], 64'd1 << ((i + delay) % 64), 1'b0);
    end
    ids.delete();
    settle_upsets(4);
    tick(delay);
    void'(send(config_descriptor(OP_FLUSH, '0, '0)));
    drain();

    for (int index = 0; index < 1024; index++) begin
      ids.push_back(send(config_descriptor(OP_TABLE_READ, {4'b0, 2'(index / 256), 2'(bank), 8'(index)}, '0), 1'b1));
    end
    drain();
    foreach (ids[i]) begin
      bit [63:0] data;
      bit single_error, double_error;
      ecc_decode(57, response[ids[i]][95:32], data, single_error, double_error);
      if (single_error || double_error || data[46:36] != NO_INSTANCE) begin
        if (left++ < 4) begin
          fail($sformatf("bank %0d row %0d way %0d holds %h after a FLUSH %0d cycles behind the upsets", bank,
                         i % 256, i / 256, response[ids[i]][95:32], delay));
        end
      end
    end
    if (left > 0) begin
      fail($sformatf("FLUSH %0d cycles behind the upsets: %0d ways of bank %0d not empty", delay, left, bank));
    end
    for (int i = 0; i < 4; i++) begin
      int id = send_flow(keys[37 * i + delay % 37], 1'b1);
      expect_status(id, STATUS_LEARNED, $sformatf("flow of bank %0d after a FLUSH", bank));
    end
    drain();
  endtask

  task automatic flush_cases();
    int         delays[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 17, 40, 150};
    bit [107:0] rows[4][$];
    for (int bank = 0; bank < 4; bank++) begin
      flush_then_hit(bank, 1'b0);
      flush_then_hit(bank, 1'b1);
    end
    $display("FIGURE slipped_behind_flush %0d", slipped_behind_flush);

    // A flow for every row of each bank, found by random keys
    for (int bank = 0; bank < 4; bank++) begin
      bit found[256] = '{default: 1'b0};
      int count = 0;
      while (count < 256) begin
        bit [107:0] key = random_key($urandom_range(0, 15));
        bit [9:0]   set_index = model.set_of(key);
        if (set_index[9:8] == bank && !found[set_index[7:0]] && !id_taken.exists(model.id_of(key))) begin
          found[set_index[7:0]] = 1'b1;
          id_taken[model.id_of(key)] = 1'b1;
          rows[bank].push_back(key);
          count++;
        end
      end
    end
    foreach (delays[i]) begin
      flush_during_sweep(i % 4, rows[i % 4], delays[i]);
    end
  endtask

  task automatic test_flushrace();
    watchdog_limit = 80000;
    start(16'hFFFF);
    set_parameter(1, 4);
    flush_cases();
  endtask

  // Both, as one run of the bench
  task automatic test_inflight();
    watchdog_limit = 120000;
    start(16'hFFFF);
    set_parameter(1, 4);
    upset_cases();
    flush_cases();
  endtask

  // RESETS

  // In test mode the reset pin acts on the core directly. in_ready and
  // out_valid then fall with the pin, so the edge monitor is off.
  task automatic core_reset(real assert_at, real release_at, bit [255:0] first_access, bit bypass,
                            output int first_id);
    tick();
    traffic_on = 1'b0;
    send_queue.delete();
    first_id = send(first_access, 1'b1);
    if (bypass) begin
      test_mode = 1'b1;
      reset_latency = 1;
      edge_monitor_on = 1'b0;
    end
    #(2.0 * core_half_period * assert_at);
    rst_core_n = 1'b0;
    repeat (12) @(posedge clk_core);
    #(2.0 * core_half_period * release_at);
    rst_core_n = 1'b1;
    wait_clear();
    if (!presented && send_queue.size() == 0) begin
      fail("nothing offered when the clear ended");
    end
    if (bypass) begin
      test_mode = 1'b0;
      reset_latency = 2;
    end
    tick(2);
  endtask

  task automatic test_resets();
    bit [107:0] keys[$];
    bit [107:0] key_flows[$];
    bit [63:0]  read_data;
    real        offsets[3] = '{0.37, 0.81, 0.13};
    watchdog_limit = 80000;
    start(16'h0003);

    for (int round = 0; round < 4; round++) begin
      bit [255:0] first_access;
      int         first_id;
      keys.delete();
      for (int i = 0; i < 24; i++) begin
        keys.push_back(find_key($urandom_range(0, 1), -1, -1, -1, 1'b0, 4));
      end
      if (round == 0) begin
        drain();
        configure_ok(OP_KEY_WRITE, 16'd0, {$urandom(), $urandom()}, read_data);
        configure_ok(OP_KEY_WRITE, 16'd1, {$urandom(), $urandom()}, read_data);
        configure_ok(OP_KEY_WRITE, 16'd2, {$urandom(), $urandom()}, read_data);
        configure_ok(OP_FLUSH, '0, '0, read_data);
      end
      set_parameter(0, 123);
      set_parameter(1, 9);
      configure_ok(OP_HEALTH_REMOVE, 16'(model.num_instances - 4 + round), '0, read_data);
      learn(keys, 1);

      // New flows into bank 0 at line rate, with a full output buffer
      pool = keys;
      for (int i = 0; i < 8; i++) begin
        pool.push_back(find_key($urandom_range(0, 1), -1, 0, -1, 1'b0, 4));
      end
      new_percent = 30;
      pool_grow = 1'b1;
      traffic_on = 1'b1;
      tick(300);
      out_ready_percent = 0;
      tick(12);
      out_ready_percent = 100;
      case (round)
        0: first_access = data_descriptor(pool[pool.size() - 1]);
        1: first_access = config_descriptor(OP_PARAM_READ, 16'd0, '0);
        default: first_access = config_descriptor(OP_COUNTER_READ, 16'(COUNTER_DATA_OUT), '0);
      endcase
      core_reset(offsets[round % 3], offsets[(round + 1) % 3], first_access, round == 3, first_id);
      new_percent = 0;
      pool_grow = 1'b0;
      wait_for(first_id);
      drain();
      if (!access_at_clear_end) begin
        fail("no descriptor taken in the first cycle after the clear");
      end
      $display("FIGURE clear_cycles %0d", clear_cycles);

      // Nothing programmable survives
      configure_ok(OP_PARAM_READ, 16'd0, '0, read_data);
      configure_ok(OP_PARAM_READ, 16'd1, '0, read_data);
      configure_ok(OP_HEALTH_READ, 16'(model.num_instances - 4 + round), '0, read_data);
      configure_ok(OP_STATUS_READ, '0, '0, read_data);
      read_all_counters();
      foreach (pool[i]) begin
        void'(send_flow(pool[i]));
      end
      drain();
      program_ring(16'h0003);
      key_flows = pool;
      learn(key_flows, 1);
      audit_flows(key_flows[0:7]);
    end

    // Time base reset alone in mid-traffic. It is asserted just after the
    // selected count bit rose, so a count cleared at assertion would tick.
    set_parameter(1, 4);
    pool = keys;
    traffic_on = 1'b1;
    tick(1500);
    begin
      longint     low_before;
      bit [107:0] before_reset = find_key(0, -1, -1, -1, 1'b1);
      bit [107:0] during_reset = find_key(0, -1, -1, -1, 1'b1);
      bit [107:0] after_reset = find_key(0, -1, -1, -1, 1'b1);
      int         seen_before;
      int         seen_during;
      int         seen_after;
      while (((ts_count >> 4) & 1) == 0 || (ts_count & 15) != 1) begin
        tick();
      end
      tick(40);
      void'(send_flow(before_reset));
      tick(20);
      #(0.37 * core_half_period);
      rst_ts_n = 1'b0;
      tick(50);
      low_before = ready_low_since_clear;
      tick(200);
      void'(send_flow(during_reset));
      tick(2800);
      if (ready_low_since_clear != low_before) begin
        fail($sformatf("in_ready low for %0d cycles while only the time base was in reset",
                       ready_low_since_clear - low_before));
      end
      #(0.29 * core_half_period);
      rst_ts_n = 1'b1;
      low_before = accepts_total;
      tick(1);
      if (accepts_total != low_before + 1) begin
        fail("no descriptor taken in the first cycle after rst_ts_n released");
      end
      tick(200);
      void'(send_flow(after_reset));
      tick(1800);
      drain();
      last_seen_of(before_reset, seen_before);
      last_seen_of(during_reset, seen_during);
      last_seen_of(after_reset, seen_after);
      $display("FIGURE time_base_reset_ticks %0d", seen_during - seen_before);
      if (seen_during != seen_before) begin
        fail($sformatf("core time moved from %0d to %0d when rst_ts_n was asserted", seen_before, seen_during));
      end
      if (10'(seen_after - seen_before) > 3) begin
        fail($sformatf("core time moved from %0d to %0d over a time base reset of 3000 cycles",
                       seen_before, seen_after));
      end
      audit_flows(keys[0:7]);
    end
  endtask

  // CONFIGURATION

  task automatic test_config();
    bit [107:0] keys[$];
    bit [63:0]  read_data;
    watchdog_limit = 150000;
    start(16'hFFFF);
    make_flows(keys, 256, -1, 3);
    learn(keys);

    // Each operation once, with its refusals
    configure_expect(OP_NOP, 16'hBEEF, 64'h0123_4567_89AB_CDEF, RESULT_OK);
    configure_expect(OP_PARAM_WRITE, 16'd0, 64'd0, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd0, 64'd768, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd1, 64'd3, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd1, 64'd24, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd0, 64'd767, RESULT_OK);
    configure_expect(OP_PARAM_WRITE, 16'd1, 64'd23, RESULT_OK);
    for (int p = 0; p < 3; p++) begin
      configure_ok(OP_PARAM_READ, 16'(p), '0, read_data);
    end
    configure_expect(OP_PARAM_WRITE, 16'd0, 64'd1, RESULT_OK);
    configure_expect(OP_PARAM_WRITE, 16'd0, 64'(TIMEOUT_RESET), RESULT_OK);
    configure_expect(OP_PARAM_WRITE, 16'd1, 64'(TICK_SELECT_RESET), RESULT_OK);
    configure_expect(OP_HEALTH_ADD, 16'(model.num_instances), '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_REMOVE, 16'(model.num_instances), '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_ADD, 16'd1024, '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_REMOVE, 16'h7FF, '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances), '0, RESULT_ERROR);
    configure_expect(OP_KEY_WRITE, 16'd3, {$urandom(), $urandom()}, RESULT_ERROR);
    configure_expect(OP_KEY_WRITE, 16'hFFF7, {$urandom(), $urandom()}, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd2, 64'd512, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd3, 64'd9, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd0, 64'h1_0000_0064, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd1, 64'h8000_0000_0000_0009, RESULT_ERROR);
    configure_expect(OP_PARAM_WRITE, 16'd1, 64'd4, RESULT_OK);
    configure_expect(OP_PARAM_WRITE, 16'hABC1, 64'(TICK_SELECT_RESET), RESULT_OK);
    configure_expect(OP_PARAM_WRITE, 16'h5550, 64'd321, RESULT_OK);
    configure_expect(OP_PARAM_WRITE, 16'd0, 64'(TIMEOUT_RESET), RESULT_OK);
    configure_expect(OP_PARAM_READ, 16'd3, '0, RESULT_ERROR);
    for (int p = 0; p < 4; p++) begin
      void'(send(config_descriptor(OP_PARAM_READ, {$urandom_range(0, 16383), 2'(p)}, '0)));
    end
    for (int c = 0; c < 32; c++) begin
      void'(send(config_descriptor(OP_COUNTER_READ, {$urandom_range(0, 2047), 5'(c)}, '0)));
    end
    drain();
    foreach (keys[i]) begin
      if (i < 4) begin
        configure_ok(OP_HEALTH_READ, 16'(model.instance_of(keys[i])), '0, read_data);
      end
    end
    configure_ok(OP_HEALTH_READ, 16'(model.num_instances - 1), '0, read_data);
    configure_ok(OP_HEALTH_READ, 16'(model.num_instances), '0, read_data);
    configure_ok(OP_HEALTH_READ, 16'd1024, '0, read_data);
    configure_ok(OP_HEALTH_READ, 16'h7FF, '0, read_data);
    configure_ok(OP_STATUS_READ, '0, '0, read_data);
    read_all_counters();

    // Configuration reads mixed with line-rate traffic
    pool = keys;
    config_percent = 12;
    traffic_on = 1'b1;
    tick(3000);
    drain();
    config_percent = 0;

    // Ring writes and health changes are BUSY during a walk
    begin
      bit [10:0] removed = model.instance_of(keys[0]);
      bit [3:0]  result;
      configure_ok(OP_HEALTH_REMOVE, 16'(removed), '0, read_data);
      configure_expect(OP_RING_WRITE, 16'd5, 64'h0001_0002_0003_0004, RESULT_BUSY);
      configure_expect(OP_RING_WRITE_RAW, 16'd6, '0, RESULT_BUSY);
      configure_expect(OP_HEALTH_ADD, 16'd3, '0, RESULT_BUSY);
      configure_expect(OP_HEALTH_REMOVE, 16'd9, '0, RESULT_BUSY);
      configure(OP_STATUS_READ, '0, '0, result, read_data);
      if (read_data[0] !== 1'b1) begin
        fail("STATUS_READ right after a removal shows no walk");
      end
      pool = keys;
      traffic_on = 1'b1;
      wait_walk_end("walk_cycles_config");
      drain();
      configure_expect(OP_HEALTH_REMOVE, 16'(removed), '0, RESULT_OK);
      configure(OP_STATUS_READ, '0, '0, result, read_data);
      configure_expect(OP_HEALTH_ADD, 16'(removed), '0, RESULT_OK);
      program_ring(16'hFFFF);
    end

    // Health bits of single instances, each removal with its walk
    begin
      int removals[$] = '{1, 2, 4, 8, 16, 32, 64, 128, 256, 274, 37};
      removals.push_back(int'(model.num_instances) - 1);
      foreach (removals[i]) begin
        bit [10:0] removed = 11'(removals[i] % int'(model.num_instances));
        configure_ok(OP_HEALTH_REMOVE, 16'(removed), '0, read_data);
        configure_ok(OP_STATUS_READ, '0, '0, read_data);
        configure_ok(OP_HEALTH_READ, 16'(removed), '0, read_data);
        configure_ok(OP_HEALTH_READ, 16'(removed ^ 11'd1), '0, read_data);
        wait_walk_end("");
        configure_ok(OP_HEALTH_ADD, 16'(removed), '0, read_data);
        configure_ok(OP_HEALTH_READ, 16'(removed), '0, read_data);
      end
      audit_ring();
    end

    // Key change with FLUSH
    begin
      int flush;
      int next;
      bit [107:0] relearned[$];
      configure_ok(OP_KEY_WRITE, 16'd0, {$urandom(), $urandom()}, read_data);
      configure_ok(OP_KEY_WRITE, 16'd1, {$urandom(), $urandom()}, read_data);
      configure_ok(OP_KEY_WRITE, 16'd2, {$urandom(), $urandom()}, read_data);
      flush = send(config_descriptor(OP_FLUSH, '0, '0), 1'b1);
      next = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
      wait_for(next);
      if (accepted_at.exists(flush) && accepted_at.exists(next) && accepted_at[next] - accepted_at[flush] < 256) begin
        fail($sformatf("descriptor behind FLUSH admitted after %0d cycles, during the clear",
                       accepted_at[next] - accepted_at[flush]));
      end
      if (accepted_at.exists(flush) && accepted_at.exists(next)) begin
        $display("FIGURE flush_gap_cycles %0d", accepted_at[next] - accepted_at[flush]);
      end
      foreach (set_load[i]) begin
        set_load[i] = 0;
      end
      for (int i = 0; i < 64; i++) begin
        relearned.push_back(keys[i]);
      end
      learn(relearned);
      audit_flows(relearned[0:15]);
      keys = relearned;
    end

    // Five new flows in one set: the fifth finds every way held
    begin
      bit [9:0] set_index = fresh_set(-1);
      int ids[$];
      for (int i = 0; i < 5; i++) begin
        ids.push_back(send_flow(flow_in_set(set_index), 1'b1));
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        expect_status(ids[i], STATUS_LEARNED, "new flow into a free way");
      end
      expect_status(ids[4], STATUS_RING_ONLY, "fifth new flow into a set whose ways are all pending");
      audit(set_index);
    end

    // Fourteen new flows into one bank: the pending-insert table fills
    begin
      int ids[$];
      int ring_only = 0;
      for (int i = 0; i < 14; i++) begin
        ids.push_back(send_flow(find_key(-1, -1, 0, -1, 1'b1), 1'b1));
      end
      drain();
      foreach (ids[i]) begin
        wait_for(ids[i]);
        if (result_status[ids[i]] == STATUS_RING_ONLY) begin
          ring_only++;
        end else if (result_status[ids[i]] != STATUS_LEARNED) begin
          fail($sformatf("new flow %0d of a burst left %s", i, status_name(result_status[ids[i]])));
        end
      end
      if (ring_only == 0) begin
        fail("fourteen back-to-back new flows in one bank never found the pending-insert table full");
      end
      $display("FIGURE pending_full_ring_only %0d", ring_only);
    end

    // FLUSH in mid-traffic
    pool = keys;
    traffic_on = 1'b1;
    tick(500);
    void'(send(config_descriptor(OP_FLUSH, '0, '0)));
    tick(1500);
    drain();
    read_all_counters();
  endtask

  // WRITES ON A HAMMERED BANK

  // A write that waits for a bank read by a lookup every cycle makes IN
  // insert one bubble once it has waited 16 cycles. The entry is made at the
  // edge that ends DECIDE and in_ready is a register, so in_ready is low at
  // the 18th edge after the DECIDE cycle. The write takes the bank cycle
  // that the bubble leaves free at ISSUE.
  localparam int WRITE_BUBBLE_WAIT = 18;

  task automatic expect_one_bubble(longint decided, longint last, string what);
    longint waited[$];
    string  list = "";
    foreach (ready_low_at[i]) begin
      if (ready_low_at[i] > decided && ready_low_at[i] <= last) begin
        waited.push_back(ready_low_at[i] - decided);
        list = {list, $sformatf(" %0d", ready_low_at[i] - decided)};
      end
    end
    if (waited.size() == 0) begin
      fail($sformatf("%s: no bubble within %0d cycles of its DECIDE", what, last - decided));
    end else if (waited.size() != 1 || waited[0] != WRITE_BUBBLE_WAIT) begin
      fail($sformatf("%s: bubbles at%s cycles after its DECIDE, expected one at %0d", what, list,
                     WRITE_BUBBLE_WAIT));
    end
  endtask

  // A learn into the hammered bank is matched as PENDING until its write
  // has issued and the entry has lingered three cycles, then hits
  task automatic learn_on_hammered_bank(int bank);
    bit [107:0] key = find_key(0, -1, bank, -1, 1'b1);
    int         first;
    int         later[$];
    longint     decided;
    longint     written_by;
    ready_low_at.delete();
    first = send_flow(key, 1'b1);
    for (int i = 0; i < 20; i++) begin
      tick(2);
      later.push_back(send_flow(key, 1'b1));
    end
    wait_for(later[$]);
    decided = accepted_at[first] + 6;
    expect_one_bubble(decided, delivered_at[later[$]], "learn on a hammered bank");
    written_by = decided + WRITE_BUBBLE_WAIT + 1;
    foreach (later[i]) begin
      if (accepted_at[later[i]] <= decided + 16 && result_status[later[i]] != STATUS_PENDING ||
          accepted_at[later[i]] >= written_by && result_status[later[i]] != STATUS_HIT) begin
        fail($sformatf("learn on a hammered bank: %s %0d cycles after its DECIDE",
                       status_name(result_status[later[i]]), accepted_at[later[i]] - decided));
      end
    end
  endtask

  // A raw write into the hammered bank stays queued while a learn elsewhere
  // is decided. Lookups must find the raw word from the cycle after the
  // write, and keep finding it as the newest of its way until the write
  // issues. The first four follow one to four cycles behind the write.
  // The word carries the core time read back from the established flow's
  // entry, because the time base's restart after reset can give the design
  // one tick more than the bench counts, and a stale word would be refreshed.
  task automatic raw_write_on_hammered_bank(int bank, int other_bank, bit [107:0] established);
    bit [107:0] key = find_key(0, -1, bank, -1, 1'b1);
    bit [107:0] newcomer = find_key(0, -1, other_bank, -1, 1'b1);
    flow_id_t   id = model.id_of(key);
    bit [10:0]  bound = 11'((model.ring_instance_of(key) + 2) % model.num_instances);
    int         now;
    int         raw;
    int         later[$];
    longint     decided;
    last_seen_of(established, now);
    ready_low_at.delete();
    raw = send(config_descriptor(OP_TABLE_WRITE_RAW, {4'b0, 2'd1, model.set_of(key)},
                                 entry_encode(id[35:0], bound, 10'(now))), 1'b1);
    for (int i = 0; i < 4; i++) begin
      later.push_back(send_flow(key, 1'b1));
    end
    void'(send_flow(newcomer));
    tick(6);
    for (int i = 0; i < 16; i++) begin
      tick(2);
      later.push_back(send_flow(key, 1'b1));
    end
    wait_for(later[$]);
    if (response[raw][7:4] != RESULT_OK) begin
      fail($sformatf("raw write on a hammered bank answered %0d", response[raw][7:4]));
    end
    decided = accepted_at[raw] + 6;
    expect_one_bubble(decided, delivered_at[later[$]], "raw write on a hammered bank");
    foreach (later[i]) begin
      if (result_status[later[i]] != STATUS_HIT || result_instance[later[i]] != bound) begin
        fail($sformatf("flow written raw on a hammered bank: %s on %0d %0d cycles after the write's DECIDE",
                       status_name(result_status[later[i]]), result_instance[later[i]],
                       accepted_at[later[i]] - decided));
      end
    end
  endtask

  // HIGH ENTRIES ON A HAMMERED BANK

  // Both write tables take their lowest free entry, so a write reaches a high
  // entry only while every lower one is held. The cases below leave such a
  // write waiting for bank 0 once the occupancy bubbles have stopped, so that
  // only its own wait can bring it to the SRAM. They depend on exact spacing:
  // each descriptor must be accepted in the cycle after the one before it.
  function automatic void expect_back_to_back(int ids[$], string what);
    foreach (ids[i]) begin
      if (i > 0 && accepted_at[ids[i]] != accepted_at[ids[0]] + i) begin
        fail($sformatf("%s: descriptor %0d of the series accepted %0d cycles after the first", what, i,
                       accepted_at[ids[i]] - accepted_at[ids[0]]));
        return;
      end
    end
  endfunction

  // Six learns hold pending-insert entries 0 to 5 when a seventh new flow of
  // bank 0 is decided. The learns into banks 1 to 3 issue at once and leave
  // the table within two cycles of that DECIDE. The two bubbles of the full
  // table go to the older learns into bank 0, so the seventh learn then
  // waits in entry 6 behind lookups alone.
  task automatic seventh_learn_on_hammered_bank(bit [107:0] established);
    int         banks[8] = '{0, 0, 1, 2, 3, -1, 0, 0};
    bit [107:0] keys[8];
    int         series[$];
    int         later[$];
    longint     decided;
    longint     written = -1;
    foreach (banks[i]) begin
      keys[i] = banks[i] < 0 ? established : find_key(0, -1, banks[i], -1, 1'b1);
      series.push_back(send_flow(keys[i], 1'b1));
    end
    for (int i = 0; i < 30; i++) begin
      void'(send_flow(established));
      later.push_back(send_flow(keys[7], 1'b1));
    end
    wait_for(later[$]);

    expect_back_to_back(series, "seventh learn on a hammered bank");
    foreach (banks[i]) begin
      if (banks[i] >= 0 && result_status[series[i]] != STATUS_LEARNED) begin
        fail($sformatf("new flow %0d of the seventh-learn series left %s", i, status_name(result_status[series[i]])));
      end
    end
    decided = accepted_at[series[7]] + 6;
    foreach (later[i]) begin
      if (written < 0 && result_status[later[i]] == STATUS_HIT) begin
        written = accepted_at[later[i]] - decided;
      end
      if (accepted_at[later[i]] - decided > 32 && result_status[later[i]] != STATUS_HIT) begin
        fail($sformatf("seventh learn on a hammered bank: %s %0d cycles after its DECIDE",
                       status_name(result_status[later[i]]), accepted_at[later[i]] - decided));
      end
    end
    $display("FIGURE seventh_learn_hit_after_cycles %0d", written);
  endtask

  // Raw writes into banks 1 to 3 hold update-queue entries 0 to 2 when a raw
  // write into bank 0 is decided, and the first of them is freed in the next
  // cycle. The write into bank 0 then waits in entry 3 with never more than
  // three entries in use, so it asks for one bubble, 16 cycles on, and IN
  // inserts no other.
  task automatic fourth_raw_write_on_hammered_bank(bit [107:0] established);
    int         banks[6] = '{1, 2, 3, -1, -1, 0};
    bit [107:0] key;
    bit [10:0]  bound;
    int         series[$];
    int         later[$];
    int         now;
    longint     decided;
    last_seen_of(established, now);
    ready_low_at.delete();
    foreach (banks[i]) begin
      if (banks[i] < 0) begin
        series.push_back(send_flow(established, 1'b1));
      end else begin
        flow_id_t id;
        key = flow_in_set(fresh_set(banks[i]), 0);
        id = model.id_of(key);
        bound = 11'((model.ring_instance_of(key) + 2) % model.num_instances);
        series.push_back(send(config_descriptor(OP_TABLE_WRITE_RAW, {4'b0, 2'd1, model.set_of(key)},
                                                  entry_encode(id[35:0], bound, 10'(now))), 1'b1));
      end
    end
    tick(8);
    for (int i = 0; i < 16; i++) begin
      tick(2);
      later.push_back(send_flow(key, 1'b1));
    end
    wait_for(later[$]);

    expect_back_to_back(series, "fourth raw write on a hammered bank");
    foreach (banks[i]) begin
      if (banks[i] >= 0 && response[series[i]][7:4] != RESULT_OK) begin
        fail($sformatf("raw write %0d ahead of lookups answered %0d", i, response[series[i]][7:4]));
      end
    end
    decided = accepted_at[series[5]] + 6;
    expect_one_bubble(decided, delivered_at[later[$]], "fourth raw write on a hammered bank");
    foreach (later[i]) begin
      if (result_status[later[i]] != STATUS_HIT || result_instance[later[i]] != bound) begin
        fail($sformatf("flow of the fourth raw write: %s on %0d %0d cycles after its DECIDE",
                       status_name(result_status[later[i]]), result_instance[later[i]],
                       accepted_at[later[i]] - decided));
      end
    end
  endtask

  // Twelve flows of bank 0, written raw with a last-seen older than half the
  // timeout, are hit back to back. Their refreshes take update-queue entries
  // up to 11 while the queue is busy and wait there for the bubbles. None may
  // be dropped, and each must land with the new last-seen.
  task automatic old_refresh_burst_on_hammered_bank(bit [107:0] established);
    bit [107:0] keys[$];
    int         ids[$];
    int         now;
    longint     dropped_before;
    longint     dropped_after;
    bit [63:0]  read_data;
    last_seen_of(established, now);
    for (int i = 0; i < 12; i++) begin
      bit [107:0] key = flow_in_set(fresh_set(0), 0);
      flow_id_t   id = model.id_of(key);
      configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'd0, model.set_of(key)},
                   entry_encode(id[35:0], model.ring_instance_of(key), 10'(now - model.timeout * 2 / 3)), read_data);
      keys.push_back(key);
    end
    tick(100);
    read_counter(COUNTER_DROPPED, dropped_before);
    foreach (keys[i]) begin
      ids.push_back(send_flow(keys[i], 1'b1));
    end
    wait_for(ids[$]);
    tick(100);
    foreach (ids[i]) begin
      expect_status(ids[i], STATUS_HIT, "flow of an old refresh burst on a hammered bank");
    end
    read_counter(COUNTER_DROPPED, dropped_after);
    if (dropped_after != dropped_before) begin
      fail($sformatf("%0d refreshes older than half the timeout dropped on a hammered bank",
                     dropped_after - dropped_before));
    end
    foreach (keys[i]) begin
      int last_seen;
      last_seen_of(keys[i], last_seen);
      if (last_seen != now) begin
        fail($sformatf("flow %0d of an old refresh burst on a hammered bank has last-seen %0d, expected %0d", i,
                       last_seen, now));
      end
    end
  endtask

  task automatic high_entries_on_hammered_bank(bit [107:0] established);
    tick(100);
    seventh_learn_on_hammered_bank(established);
    tick(100);
    fourth_raw_write_on_hammered_bank(established);
    tick(100);
    old_refresh_burst_on_hammered_bank(established);
    tick(100);
  endtask

  task automatic test_entries();
    bit [107:0] flow;
    watchdog_limit = 20000;
    start(16'h0001);
    flow = find_key(0, -1, 0, -1, 1'b1);
    learn_one(flow);
    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    high_entries_on_hammered_bank(flow);
  endtask

  // LOOKUPS RIGHT BEHIND A RAW WRITE

  // A lookup accepted one to four cycles behind a raw write to its set reads
  // the set before the raw word is queued, at the latest in the write's
  // DECIDE cycle. It must hit the raw word all the same and never learn the
  // flow a second time. The word goes to way 2, so a second learn would take
  // way 0 and show as a duplicate signature.
  task automatic raw_write_then_lookup(int behind, int bank, bit [107:0] spacer, int now);
    bit [107:0] key = flow_in_set(fresh_set(bank), 0);
    flow_id_t   id = model.id_of(key);
    bit [10:0]  bound = 11'((model.ring_instance_of(key) + 2) % model.num_instances);
    int         raw;
    int         lookups[$];
    raw = send(config_descriptor(OP_TABLE_WRITE_RAW, {4'b0, 2'd2, model.set_of(key)},
                                 entry_encode(id[35:0], bound, 10'(now))), 1'b1);
    for (int i = 1; i < behind; i++) begin
      void'(send_flow(spacer));
    end
    lookups.push_back(send_flow(key, 1'b1));
    idle(12);
    lookups.push_back(send_flow(key, 1'b1));
    drain();

    if (accepted_at[lookups[0]] - accepted_at[raw] != behind) begin
      fail($sformatf("lookup meant for %0d cycles behind a raw write was accepted %0d behind", behind,
                     accepted_at[lookups[0]] - accepted_at[raw]));
    end
    if (response[raw][7:4] != RESULT_OK) begin
      fail($sformatf("raw write ahead of a lookup answered %0d", response[raw][7:4]));
    end
    foreach (lookups[i]) begin
      if (result_status[lookups[i]] != STATUS_HIT || result_instance[lookups[i]] != bound) begin
        fail($sformatf("lookup %0d cycles behind a raw write to its set (bank %0d): %s on %0d, expected HIT on %0d",
                       accepted_at[lookups[i]] - accepted_at[raw], bank, status_name(result_status[lookups[i]]),
                       result_instance[lookups[i]], bound));
      end
    end
    audit(model.set_of(key));
  endtask

  // The spacer is an established flow, so that its hits queue nothing
  task automatic raw_write_probes(bit [107:0] spacer);
    int now;
    last_seen_of(spacer, now);
    for (int round = 0; round < 2; round++) begin
      for (int behind = 1; behind <= 4; behind++) begin
        raw_write_then_lookup(behind, 2 * round, spacer, now);
      end
    end
  endtask

  task automatic test_rawprobe();
    bit [107:0] spacer;
    watchdog_limit = 20000;
    start(16'h0001);
    spacer = find_key(0, -1, 0, -1, 1'b1);
    learn_one(spacer);
    raw_write_probes(spacer);
  endtask

  // ONE FLOW AT LINE RATE

  task automatic test_linerate();
    bit [107:0] flow;
    longint     outputs_before;
    longint     lowest = 1000;
    watchdog_limit = 60000;
    start(16'h0001);
    flow = find_key(0, -1, 0, -1, 1'b1);
    learn_one(flow);
    raw_write_probes(flow);

    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    tick(10);
    learn_on_hammered_bank(0);
    raw_write_on_hammered_bank(0, 1, flow);
    high_entries_on_hammered_bank(flow);
    for (int block = 0; block < 20; block++) begin
      outputs_before = outputs_total;
      tick(1000);
      if (outputs_total - outputs_before < lowest) begin
        lowest = outputs_total - outputs_before;
      end
    end
    if (lowest != 1000) begin
      fail($sformatf("one established flow: %0d outputs in the worst 1000 cycles", lowest));
    end

    // A learn and the sweep both wait for bank 0
    for (int round = 0; round < 8; round++) begin
      bit [107:0] key = find_key(0, -1, 0, -1, 1'b1);
      int         first;
      int         later[$];
      longint     low_before = ready_low_since_clear;
      longint     started = cycle;
      longest_ready_low = 0;
      first = send_flow(key, 1'b1);
      for (int i = 0; i < 12; i++) begin
        tick(6);
        later.push_back(send_flow(key, 1'b1));
      end
      tick(120);
      foreach (later[i]) begin
        wait_for(later[i]);
        if (accepted_at[later[i]] - accepted_at[first] > 48 && result_status[later[i]] != STATUS_HIT) begin
          fail($sformatf("learn waiting on a hammered bank not written after %0d cycles",
                         accepted_at[later[i]] - accepted_at[first]));
        end
      end
      if (longest_ready_low > 4 || ready_low_since_clear - low_before > 8) begin
        fail($sformatf("in_ready low %0d cycles (longest %0d) while one learn waited",
                       ready_low_since_clear - low_before, longest_ready_low));
      end
    end

    // Groups of new flows into the hammered bank fill the pending-insert
    // table, and the newest entry is matched right behind its first packet
    for (int group = 2; group <= 8; group++) begin
      bit [107:0] keys[$];
      int         first[$];
      int         later[$];
      for (int i = 0; i < group; i++) begin
        keys.push_back(find_key(0, -1, 0, -1, 1'b1));
        first.push_back(send_flow(keys[i], 1'b1));
      end
      for (int i = 0; i < 3; i++) begin
        void'(send_flow(keys[group - 1]));
      end
      for (int round = 0; round < 16; round++) begin
        tick(6);
        foreach (keys[i]) begin
          later.push_back(send_flow(keys[i], 1'b1));
        end
      end
      foreach (first[i]) begin
        expect_status(first[i], STATUS_LEARNED, $sformatf("new flow %0d of a group of %0d", i, group));
      end
      foreach (later[i]) begin
        wait_for(later[i]);
        if (accepted_at[later[i]] - accepted_at[first[0]] > 64 + 4 * group &&
            result_status[later[i]] != STATUS_HIT) begin
          fail($sformatf("group of %0d learns on a hammered bank: %s after %0d cycles", group,
                         status_name(result_status[later[i]]), accepted_at[later[i]] - accepted_at[first[0]]));
        end
      end
      tick(100);
    end
    drain();

    // A walk with fifteen chains that hold no healthy slot leaves them as they are
    begin
      bit [63:0] read_data;
      configure_ok(OP_HEALTH_REMOVE, 16'(ring_pattern(0, 200)), '0, read_data);
      wait_walk_end("");
      audit_ring();
      configure_ok(OP_HEALTH_ADD, 16'(ring_pattern(0, 200)), '0, read_data);
    end
    read_all_counters();

    // Drain case 11, after the figures above
    drain_linerate(flow);

    // The flow across tick boundaries, with a refresh due after each
    drain();
    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    young_refreshes_expire();
    tick_phase(4, 16, 1000, "one established flow", lowest);
    tick_phase(8, 3, 1000, "one established flow", lowest);
    drain();
    $display("FIGURE linerate_per_kcycle %0d", lowest);
  endtask

  // YOUNG REFRESHES ON A HAMMERED BANK

  // At tick_select 4 the line-rate flow's first hit after each boundary
  // queues a young refresh, which never finds bank 0 free. Once it has
  // waited 16 cycles as the bank's oldest write it is dropped and counted
  // in counter 14, and the next hit queues another. With at most two
  // refreshes waiting DECIDE drops none, so every count here is an expired
  // refresh.
  task automatic young_refreshes_expire();
    longint dropped_before;
    longint dropped_after;
    set_parameter(1, 4);
    read_counter(COUNTER_DROPPED, dropped_before);
    tick(300);
    read_counter(COUNTER_DROPPED, dropped_after);
    if (dropped_after == dropped_before) begin
      fail("no young refresh dropped in 300 cycles of one flow at line rate on its bank at tick_select 4");
    end
    $display("NOTE young refreshes dropped on a hammered bank: %0d in 300 cycles", dropped_after - dropped_before);
  endtask

  // INSTANCE DRAIN (ECO 1)
  //
  // HEALTH_DRAIN keeps the instance's health bit and walks the ring as a
  // removal does, with the walked instance counting as unhealthy for the
  // walk. The cases below run at the end of the removal, config, errors,
  // resets and linerate runs. +drain_case=N runs case N alone after a plain
  // start.

  int         drain_case = 0;

  // Acceptance during a walk against one line-rate flow on one ring SRAM.
  // A chain's 8 runs of five bubbles are held to one every 52 cycles once
  // four are spent, so a chain takes C = 416 cycles. With n = 8000 / C runs
  // in 1,000 cycles, 1000 - 5 n gives a mean of 903.8, taken as 904. No
  // 1,000 cycles hold more than 24 runs, so the floor is 880.
  localparam longint DRAIN_WALK_WORST_PER_KCYCLE = 880;
  localparam longint DRAIN_WALK_MEAN_PER_KCYCLE  = 904;

  // The same walk's length: 16 chains of C cycles. A poll that grants a
  // waiting read saves at most 21 cycles, and the end is seen by a poll up
  // to 250 cycles late, plus a few cycles at each change of chain.
  localparam longint DRAIN_WALK_CHAIN_CYCLES = 416;
  localparam longint DRAIN_WALK_POLL_SAVING  = 21;
  localparam longint DRAIN_WALK_LATE_CYCLES  = 300;

  // Data outputs recorded while a case watches them
  typedef struct {
    longint     accept_cycle;
    int         id;
    bit [107:0] key;
    bit [2:0]   status;
    bit [10:0]  instance_id;
  } seen_t;

  bit         record_on = 1'b0;
  seen_t      seen_outputs[$];

  // Ring words seen by RING_READ responses, {chain, word}
  bit         capture_ring = 1'b0;
  bit [63:0]  ring_seen[1024];
  bit         ring_seen_valid[1024];

  function automatic void drain_observe(accepted_t item);
    if (record_on && !item.data[108]) begin
      seen_outputs.push_back('{item.accept_cycle, item.id, item.data[107:0], out_status, out_instance});
    end
    if (capture_ring && item.data[108] && item.data[3:0] == OP_RING_READ && out_data[7:4] == RESULT_OK) begin
      ring_seen[item.data[25:16]] = out_data[95:32];
      ring_seen_valid[item.data[25:16]] = 1'b1;
    end
  endfunction

  // A case gets its own cycle budget on top of what the run has used
  function automatic void drain_budget(longint cycles);
    if (watchdog_limit < cycle + cycles) begin
      watchdog_limit = cycle + cycles;
    end
  endfunction

  task automatic health_of(bit [10:0] instance_id, output bit healthy);
    bit [63:0] read_data;
    configure_ok(OP_HEALTH_READ, 16'(instance_id), '0, read_data);
    healthy = read_data[0];
  endtask

  task automatic ensure_healthy(bit [10:0] instance_id);
    bit        healthy;
    bit [63:0] read_data;
    health_of(instance_id, healthy);
    if (!healthy) begin
      configure_ok(OP_HEALTH_ADD, 16'(instance_id), '0, read_data);
    end
  endtask

  task automatic ensure_unhealthy(bit [10:0] instance_id);
    bit        healthy;
    bit [63:0] read_data;
    health_of(instance_id, healthy);
    if (healthy) begin
      configure_ok(OP_HEALTH_REMOVE, 16'(instance_id), '0, read_data);
      wait_walk_end("");
    end
  endtask

  // No walk running and nothing outstanding
  task automatic drain_quiet();
    drain();
    wait_walk_end("");
  endtask

  // All 64 words of a chain, with BUSY retried
  task automatic write_chain(int chain, bit [10:0] slots[256]);
    int words[$];
    for (int w = 0; w < 64; w++) begin
      words.push_back(w);
    end
    while (words.size() > 0) begin
      int ids[$];
      int retry[$];
      foreach (words[i]) begin
        bit [63:0] data = '0;
        for (int k = 0; k < 4; k++) begin
          data[16 * k +: 11] = slots[4 * words[i] + k];
        end
        ids.push_back(send(config_descriptor(OP_RING_WRITE, 16'({4'(chain), 6'(words[i])}), data), 1'b1));
      end
      foreach (ids[i]) begin
        wait_for(ids[i]);
        if (response.exists(ids[i]) && response[ids[i]][7:4] == RESULT_BUSY) begin
          retry.push_back(words[i]);
        end else if (!response.exists(ids[i]) || response[ids[i]][7:4] != RESULT_OK) begin
          fail($sformatf("RING_WRITE of chain %0d word %0d refused", chain, words[i]));
        end
      end
      words = retry;
      if (words.size() > 0) begin
        tick(8);
      end
    end
    tick(int'(RING_SETTLE));
  endtask

  // Reads a chain back; the model checks each word, the caller the slots
  task automatic read_chain(int chain, output bit [10:0] slots[256]);
    int ids[$];
    for (int w = 0; w < 64; w++) begin
      ids.push_back(send(config_descriptor(OP_RING_READ, 16'({4'(chain), 6'(w)}), '0), 1'b1));
    end
    foreach (ids[w]) begin
      wait_for(ids[w]);
      for (int k = 0; k < 4; k++) begin
        slots[4 * w + k] = response.exists(ids[w]) ? slot_instance(response[ids[w]][32 + 16 * k +: 16]) : NO_INSTANCE;
      end
    end
  endtask

  task automatic expect_chain(int chain, bit [10:0] want[256], string what);
    bit [10:0] got[256];
    int        wrong = 0;
    read_chain(chain, got);
    for (int s = 0; s < 256; s++) begin
      if (got[s] != want[s]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: chain %0d slot %0d names %0d, expected %0d", what, chain, s, got[s], want[s]));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: chain %0d has %0d wrong slots", what, chain, wrong));
    end
  endtask

  // Chains in which no slot other than the walked instance's counts as
  // healthy, from the model's ring and health bits before the walk
  function automatic bit [15:0] chains_kept(bit [10:0] walked);
    bit [15:0] kept = '1;
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 256; s++) begin
        bit [10:0] named = slot_instance(model.ring[c][s]);
        if (named != walked && model.healthy(named)) begin
          kept[c] = 1'b0;
          break;
        end
      end
    end
    return kept;
  endfunction

  // Every ring word read back (the model checks each) and then no slot
  // outside the kept chains may name the instance
  task automatic audit_ring_without(bit [10:0] instance_id, bit [15:0] kept, string what);
    int named = 0;
    foreach (ring_seen_valid[i]) begin
      ring_seen_valid[i] = 1'b0;
    end
    capture_ring = 1'b1;
    audit_ring();
    capture_ring = 1'b0;
    for (int word = 0; word < 1024; word++) begin
      if (!ring_seen_valid[word]) begin
        fail($sformatf("%s: RING_READ of word %0d gave no data", what, word));
        continue;
      end
      if (kept[word / 64]) begin
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        if (slot_instance(ring_seen[word][16 * k +: 16]) == instance_id) begin
          named++;
          if (named <= 4) begin
            fail($sformatf("%s: chain %0d slot %0d still names %0d after the walk", what, word / 64,
                           4 * (word % 64) + k, instance_id));
          end
        end
      end
    end
  endtask

  // HEALTH_DRAIN that must be OK, and the STATUS_READ right behind it must
  // show the walk of that instance
  task automatic start_drain(bit [10:0] instance_id, string what);
    int drain_id = send(config_descriptor(OP_HEALTH_DRAIN, 16'(instance_id), '0), 1'b1);
    int status_id = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
    wait_for(status_id);
    if (!response.exists(drain_id) || response[drain_id][7:4] != RESULT_OK) begin
      fail($sformatf("%s: HEALTH_DRAIN %0d answered %0d, expected OK", what, instance_id,
                     response.exists(drain_id) ? response[drain_id][7:4] : 4'hF));
    end else if (!response.exists(status_id) || response[status_id][32] !== 1'b1 ||
                 response[status_id][48 +: 11] != instance_id) begin
      fail($sformatf("%s: STATUS_READ right behind HEALTH_DRAIN %0d gave %h, expected the walk of %0d", what,
                     instance_id, response.exists(status_id) ? response[status_id][95:32] : 64'h0, instance_id));
    end
  endtask

  // Polls STATUS_READ until it shows no walk; gives the accept cycle of that read
  task automatic walk_end_seen(int interval, output longint accepted);
    longint start = cycle;
    bit     running = 1'b1;
    accepted = -1;
    while (running && cycle - start < WALK_MAX_CYCLES + 2000) begin
      int id;
      tick(interval);
      id = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
      wait_for(id);
      running = !response.exists(id) || response[id][32];
      accepted = accepted_at.exists(id) ? accepted_at[id] : -1;
    end
    if (running) begin
      fail($sformatf("ring walk still running after %0d cycles", cycle - start));
    end
  endtask

  task automatic expect_counter(int index, longint want, string what);
    longint value;
    read_counter(index, value);
    if (value != want) begin
      fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, value, want));
    end
  endtask

  task automatic expect_health(bit [10:0] instance_id, bit want, string what);
    bit healthy;
    health_of(instance_id, healthy);
    if (healthy != want) begin
      fail($sformatf("%s: HEALTH_READ %0d gave %0d, expected %0d", what, instance_id, healthy, want));
    end
  endtask

  // A healthy instance of the ring other than those given, from the model
  function automatic bit [10:0] other_healthy(int chain, bit [10:0] not_a, bit [10:0] not_b);
    for (int s = 0; s < 256; s++) begin
      bit [10:0] named = slot_instance(model.ring[chain][s]);
      if (named != not_a && named != not_b && model.healthy(named)) begin
        return named;
      end
    end
    for (int i = 1; i < int'(model.num_instances); i++) begin
      if (11'(i) != not_a && 11'(i) != not_b && model.healthy(11'(i))) begin
        return 11'(i);
      end
    end
    return NO_INSTANCE;
  endfunction

  // A fresh flow of the chain whose slot lies in slots lo to hi
  function automatic bit [107:0] flow_on_slots(int chain, int lo, int hi);
    for (int attempt = 0; attempt < 400000; attempt++) begin
      bit [107:0] key = random_key(chain);
      bit [53:0]  h = model.hash(key);
      bit [9:0]   set_index = {h[1:0], h[9:2]};
      flow_id_t   id = {h[1:0], h[9:2], h[45:10]};
      if (int'(h[53:46]) < lo || int'(h[53:46]) > hi || set_load[set_index] >= 3 || id_taken.exists(id)) begin
        continue;
      end
      id_taken[id] = 1'b1;
      set_load[set_index]++;
      return key;
    end
    fail($sformatf("no flow found on slots %0d to %0d of chain %0d", lo, hi, chain));
    return '0;
  endfunction

  function automatic bit key_in(bit [107:0] key, bit [107:0] keys[$]);
    foreach (keys[i]) begin
      if (keys[i] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CASE 1: a drain in mid-traffic. Flows bound to D stay on D during and
  // after the walk; flows accepted after a STATUS_READ that shows no walk
  // are never bound to D; every ring word is audited.
  task automatic drain_mid_traffic();
    bit [10:0]  d;
    bit [107:0] bound[$];
    bit [107:0] others[$];
    bit [107:0] during[$];
    bit [107:0] late[$];
    bit [15:0]  kept;
    longint     walks_before;
    longint     no_walk_at;
    int         late_seen = 0;
    drain_budget(40000);
    drain_quiet();
    d = slot_instance(model.ring[3][17]);
    ensure_healthy(d);
    for (int i = 0; i < 12; i++) begin
      bound.push_back(find_key(-1, -1, -1, d, 1'b1));
    end
    for (int i = 0; i < 24; i++) begin
      bit [107:0] key = find_key(-1, -1, -1, -1, 1'b1);
      if (model.ring_instance_of(key) != d) begin
        others.push_back(key);
      end
    end
    learn(bound);
    learn(others);
    foreach (bound[i]) begin
      if (model.residency_of(bound[i]) != LIVE || model.instance_of(bound[i]) != d) begin
        fail($sformatf("drain case 1: flow %0d not learned on %0d before the drain", i, d));
      end
    end
    for (int i = 0; i < 24; i++) begin
      during.push_back(find_key(-1, -1, -1, -1, 1'b1));
    end
    for (int i = 0; i < 16; i++) begin
      late.push_back(find_key(-1, -1, -1, d, 1'b1));
    end
    kept = chains_kept(d);
    read_counter(COUNTER_WALKS, walks_before);

    seen_outputs.delete();
    record_on = 1'b1;
    pool = bound;
    foreach (others[i]) begin
      pool.push_back(others[i]);
    end
    traffic_on = 1'b1;
    tick(60);
    start_drain(d, "drain case 1");
    foreach (during[i]) begin
      void'(send_flow(during[i]));
      tick(50);
    end
    walk_end_seen(150, no_walk_at);
    foreach (late[i]) begin
      void'(send_flow(late[i]));
      tick(20);
    end
    tick(200);
    drain();
    record_on = 1'b0;

    foreach (seen_outputs[i]) begin
      seen_t o = seen_outputs[i];
      if (key_in(o.key, bound)) begin
        if (!(o.status inside {STATUS_HIT, STATUS_PENDING}) || o.instance_id != d) begin
          fail($sformatf("drain case 1: flow bound to drained %0d (accepted %0d) left %s on %0d", d,
                         o.accept_cycle, status_name(o.status), o.instance_id));
        end
      end else if (o.accept_cycle > no_walk_at && o.instance_id == d) begin
        fail($sformatf("drain case 1: flow accepted at %0d, after a STATUS_READ at %0d showed no walk, bound to drained %0d (%s)",
                       o.accept_cycle, no_walk_at, d, status_name(o.status)));
      end
      if (key_in(o.key, late)) begin
        late_seen++;
      end
    end
    if (late_seen != late.size()) begin
      fail($sformatf("drain case 1: %0d of %0d late flows seen", late_seen, late.size()));
    end
    expect_health(d, 1'b1, "drain case 1, drained instance");
    expect_counter(COUNTER_WALKS, walks_before + 1, "drain case 1, walks after one drain");
    audit_ring_without(d, kept, "drain case 1");
    audit_flows(bound);
    foreach (bound[i]) begin
      if (model.residency_of(bound[i]) != LIVE || model.instance_of(bound[i]) != d) begin
        fail($sformatf("drain case 1: flow %0d lost its entry on %0d", i, d));
      end
    end
  endtask

  // CASE 2: a drain of an unhealthy instance is OK and starts no walk; at or
  // above NUM_INSTANCES it is ERROR; during a walk it is BUSY (ERROR first).
  task automatic drain_results();
    bit [10:0] u;
    bit [10:0] d;
    bit [63:0] read_data;
    bit [3:0]  result;
    longint    walks;
    drain_budget(30000);
    drain_quiet();
    configure_ok(OP_PARAM_READ, 16'd2, '0, read_data);
    if (read_data != 64'(model.num_instances)) begin
      fail($sformatf("drain case 2: PARAM_READ 2 gave %0d", read_data));
    end
    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances), '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances + 1), '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_DRAIN, 16'd1023, '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_DRAIN, 16'h07FF, '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_DRAIN, 16'hF800 | 16'(model.num_instances), {$urandom(), $urandom()}, RESULT_ERROR);
    configure(OP_STATUS_READ, '0, '0, result, read_data);
    if (read_data[0] !== 1'b0) begin
      fail("drain case 2: STATUS_READ shows a walk after refused drains");
    end

    // Unhealthy: OK and no walk
    u = slot_instance(model.ring[2][40]);
    ensure_unhealthy(u);
    read_counter(COUNTER_WALKS, walks);
    configure_expect(OP_HEALTH_DRAIN, 16'(u), '0, RESULT_OK);
    configure(OP_STATUS_READ, '0, '0, result, read_data);
    if (read_data[0] !== 1'b0 || read_data[26:16] != 0) begin
      fail($sformatf("drain case 2: STATUS_READ after a drain of unhealthy %0d gave %h, expected no walk", u, read_data));
    end
    expect_health(u, 1'b0, "drain case 2, drained unhealthy instance");
    tick(300);
    expect_counter(COUNTER_WALKS, walks, "drain case 2, drain of an unhealthy instance");
    configure_ok(OP_HEALTH_ADD, 16'(u), '0, read_data);

    // During a walk: BUSY, and ERROR before BUSY. Unused address bits are ignored.
    d = slot_instance(model.ring[5][9]);
    ensure_healthy(d);
    start_drain(d, "drain case 2");
    configure_expect(OP_HEALTH_DRAIN, 16'(d), '0, RESULT_BUSY);
    configure_expect(OP_HEALTH_DRAIN, 16'(u), '0, RESULT_BUSY);
    configure_expect(OP_HEALTH_DRAIN, 16'hA000 | 16'(u), '0, RESULT_BUSY);
    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances), '0, RESULT_ERROR);
    configure_expect(OP_HEALTH_REMOVE, 16'(d), '0, RESULT_BUSY);
    configure_expect(OP_HEALTH_ADD, 16'(u), '0, RESULT_BUSY);
    configure_expect(OP_RING_WRITE, 16'd7, 64'h0001_0002_0003_0004, RESULT_BUSY);
    configure(OP_STATUS_READ, '0, '0, result, read_data);
    if (read_data[0] !== 1'b1 || read_data[26:16] != d) begin
      fail($sformatf("drain case 2: STATUS_READ during the drain walk gave %h, expected walk of %0d", read_data, d));
    end
    expect_health(d, 1'b1, "drain case 2, instance during its drain walk");
    wait_walk_end("");
    expect_counter(COUNTER_WALKS, walks + 1, "drain case 2, one drain walk");
    expect_health(d, 1'b1, "drain case 2, drained instance");
    configure(OP_STATUS_READ, '0, '0, result, read_data);
    if (read_data != 0) begin
      fail($sformatf("drain case 2: STATUS_READ after the walk gave %h", read_data));
    end
  endtask

  // CASE 3: D is the only healthy instance of a chain: that chain is left as
  // it is and D still takes its new flows. Other chains lose D.
  task automatic drain_only_healthy();
    int         chain = 6;
    bit [10:0]  d;
    bit [10:0]  slots[256];
    bit [15:0]  kept;
    int         ids[$];
    drain_budget(30000);
    drain_quiet();
    d = slot_instance(model.ring[0][21]);
    ensure_healthy(d);
    for (int s = 0; s < 256; s++) begin
      slots[s] = (s % 3 == 1) ? d : NO_INSTANCE;
    end
    write_chain(chain, slots);
    kept = chains_kept(d);
    if (!kept[chain]) begin
      fail("drain case 3: set-up chain holds another healthy instance");
    end
    start_drain(d, "drain case 3");
    wait_walk_end("");
    expect_chain(chain, slots, "drain case 3, chain whose only healthy instance was drained");
    audit_ring_without(d, kept, "drain case 3");
    for (int i = 0; i < 6; i++) begin
      bit [107:0] key = find_key(chain, -1, -1, d, 1'b1);
      ids.push_back(send_flow(key, 1'b1));
      idle(3);
    end
    foreach (ids[i]) begin
      wait_for(ids[i]);
      if (!(result_status[ids[i]] inside {STATUS_LEARNED, STATUS_RING_ONLY}) || result_instance[ids[i]] != d) begin
        fail($sformatf("drain case 3: new flow %0d of a chain kept for drained %0d left %s on %0d", i, d,
                       status_name(result_status[ids[i]]), result_instance[ids[i]]));
      end
    end
    drain();
  endtask

  // CASE 4: HEALTH_REMOVE of a drained instance ends the drain: its bit
  // clears, the ring is walked again and its flows are rebound.
  task automatic drain_then_remove();
    bit [10:0]  d;
    bit [107:0] bound[$];
    bit [15:0]  kept;
    int         removal;
    bit [63:0]  read_data;
    drain_budget(40000);
    drain_quiet();
    d = slot_instance(model.ring[4][50]);
    ensure_healthy(d);
    for (int i = 0; i < 8; i++) begin
      bound.push_back(find_key(-1, -1, -1, d, 1'b1));
    end
    learn(bound);
    start_drain(d, "drain case 4");
    wait_walk_end("");
    foreach (bound[i]) begin
      expect_packet(send_flow(bound[i], 1'b1), STATUS_HIT, d, "drain case 4, flow on drained instance");
    end
    kept = chains_kept(d);
    seen_outputs.delete();
    record_on = 1'b1;
    removal = send(config_descriptor(OP_HEALTH_REMOVE, 16'(d), '0), 1'b1);
    foreach (bound[i]) begin
      void'(send_flow(bound[i]));
    end
    wait_for(removal);
    if (!response.exists(removal) || response[removal][7:4] != RESULT_OK) begin
      fail("drain case 4: HEALTH_REMOVE of a drained instance not OK");
    end
    drain();
    record_on = 1'b0;
    foreach (seen_outputs[i]) begin
      if (seen_outputs[i].accept_cycle > accepted_at[removal] && seen_outputs[i].instance_id == d) begin
        fail($sformatf("drain case 4: flow behind the removal of drained %0d left %s on it", d,
                       status_name(seen_outputs[i].status)));
      end
    end
    expect_health(d, 1'b0, "drain case 4, removed drained instance");
    wait_walk_end("");
    audit_flows(bound);
    foreach (bound[i]) begin
      if (model.residency_of(bound[i]) == LIVE && model.instance_of(bound[i]) == d) begin
        fail("drain case 4: flow still bound to the removed drained instance");
      end
    end
    audit_ring_without(d, kept, "drain case 4");
    configure_ok(OP_HEALTH_ADD, 16'(d), '0, read_data);
  endtask

  // CASE 5: a removal of another instance X after a drain of D. The removal
  // walk must not bring D back, and D's flows stay on D.
  task automatic drain_then_remove_other();
    int         chain = 9;
    bit [10:0]  d;
    bit [10:0]  x;
    bit [10:0]  e;
    bit [10:0]  slots[256];
    bit [10:0]  want[256];
    bit [107:0] bound[$];
    bit [15:0]  kept;
    bit [63:0]  read_data;
    drain_budget(40000);
    drain_quiet();
    d = slot_instance(model.ring[1][33]);
    ensure_healthy(d);
    x = other_healthy(2, d, d);
    e = other_healthy(3, d, x);
    ensure_healthy(x);
    // X right below D right below E, several times
    for (int s = 0; s < 256; s++) begin
      slots[s] = (s % 4 == 0) ? x : (s % 4 == 1) ? d : e;
      want[s] = e;
    end
    write_chain(chain, slots);
    for (int i = 0; i < 6; i++) begin
      bound.push_back(find_key(-1, -1, -1, d, 1'b1));
    end
    learn(bound);
    kept = chains_kept(d);
    start_drain(d, "drain case 5");
    wait_walk_end("");
    configure_ok(OP_HEALTH_REMOVE, 16'(x), '0, read_data);
    wait_walk_end("");
    expect_chain(chain, want, "drain case 5, removal after a drain");
    audit_ring_without(d, kept, "drain case 5, drained instance after a removal of another");
    foreach (bound[i]) begin
      expect_packet(send_flow(bound[i], 1'b1), STATUS_HIT, d, "drain case 5, flow on drained instance");
    end
    configure_ok(OP_HEALTH_ADD, 16'(x), '0, read_data);
  endtask

  // CASE 6: a pending-insert entry on D at the drain. The learn waits on a
  // bank read every cycle; the flow's later packets leave PENDING (or HIT
  // once written) on D.
  task automatic drain_pending();
    bit [10:0]  d;
    bit [107:0] flow;
    int         first;
    int         later[$];
    drain_budget(30000);
    drain_quiet();
    d = slot_instance(model.ring[7][77]);
    ensure_healthy(d);
    flow = find_key(-1, -1, -1, d, 1'b1);
    first = send_flow(flow, 1'b1);
    void'(send(config_descriptor(OP_HEALTH_DRAIN, 16'(d), '0), 1'b1));
    for (int i = 0; i < 10; i++) begin
      later.push_back(send_flow(flow, 1'b1));
    end
    expect_packet(first, STATUS_LEARNED, d, "drain case 6, first packet ahead of the drain");
    expect_packet(later[0], STATUS_PENDING, d, "drain case 6, packet behind the drain matching the pending-insert entry");
    foreach (later[i]) begin
      wait_for(later[i]);
      if (!(result_status[later[i]] inside {STATUS_PENDING, STATUS_HIT}) || result_instance[later[i]] != d) begin
        fail($sformatf("drain case 6: packet %0d behind the drain left %s on %0d, expected PENDING or HIT on %0d",
                       i, status_name(result_status[later[i]]), result_instance[later[i]], d));
      end
    end
    wait_walk_end("");
    expect_packet(send_flow(flow, 1'b1), STATUS_HIT, d, "drain case 6, flow after the walk");
    drain();
  endtask

  // CASE 9: D at the lowest healthy slot of a chain, and D above slot 200
  // of the next chain, below which nothing is healthy. The first pass, the
  // carry and the test for an empty chain all skip D.
  task automatic drain_lowest_slot();
    bit [10:0] d;
    bit [10:0] e;
    bit [10:0] f;
    bit [10:0] a_slots[256];
    bit [10:0] b_slots[256];
    bit [10:0] a_want[256];
    bit [10:0] b_want[256];
    drain_budget(30000);
    drain_quiet();
    d = slot_instance(model.ring[8][3]);
    ensure_healthy(d);
    e = other_healthy(10, d, d);
    f = other_healthy(11, d, e);
    ensure_healthy(e);
    ensure_healthy(f);
    // Chain 12: D in slot 0, 128 and 255, otherwise F and E alternating
    for (int s = 0; s < 256; s++) begin
      a_slots[s] = (s % 2 == 1) ? f : e;
    end
    a_slots[0] = d;
    a_slots[128] = d;
    a_slots[255] = d;
    a_want = a_slots;
    a_want[0] = a_slots[1];
    a_want[128] = a_slots[129];
    a_want[255] = a_slots[1];
    // Chain 13: nothing healthy up to slot 200, D in 201 and 240 to 255, E between
    for (int s = 0; s < 256; s++) begin
      b_slots[s] = s <= 200 ? NO_INSTANCE : (s == 201 || s >= 240) ? d : e;
      b_want[s] = s <= 200 ? NO_INSTANCE : e;
    end
    write_chain(12, a_slots);
    write_chain(13, b_slots);
    start_drain(d, "drain case 9");
    wait_walk_end("");
    expect_chain(12, a_want, "drain case 9, D at the lowest healthy slot");
    expect_chain(13, b_want, "drain case 9, D above slot 200 with nothing healthy below");
  endtask

  // CASE 10: a chain holding only D and X, X unhealthy at the drain, so the
  // drain keeps the chain. X re-added and removed: its slots take D.
  task automatic drain_keep_then_remove();
    int        chain = 14;
    bit [10:0] d;
    bit [10:0] x;
    bit [10:0] slots[256];
    bit [10:0] want[256];
    bit [63:0] read_data;
    drain_budget(40000);
    drain_quiet();
    d = slot_instance(model.ring[9][100]);
    x = other_healthy(10, d, d);
    ensure_healthy(d);
    ensure_unhealthy(x);
    for (int s = 0; s < 256; s++) begin
      slots[s] = s < 192 ? d : x;
      want[s] = d;
    end
    write_chain(chain, slots);
    start_drain(d, "drain case 10");
    wait_walk_end("");
    expect_chain(chain, slots, "drain case 10, chain of D and unhealthy X after the drain");
    configure_ok(OP_HEALTH_ADD, 16'(x), '0, read_data);
    configure_ok(OP_HEALTH_REMOVE, 16'(x), '0, read_data);
    wait_walk_end("");
    expect_chain(chain, want, "drain case 10, removal of X in a chain kept for drained D");
    configure_ok(OP_HEALTH_ADD, 16'(x), '0, read_data);
  endtask

  // CASES 8 AND 12: the descriptor right behind a STATUS_READ that shows no
  // walk reads the walk's last ring write. Chain 15 word 0 names W in all
  // four slots, so it is the walk's last written word. Once word 63 of
  // chain 15 has been rewritten, STATUS_READs go back to back with a new
  // flow on word 0 right behind each, so that the lookups hold the last
  // write off that SRAM. Case 8 drains W, case 12 removes it.
  task automatic status_race(bit removal, string what);
    bit [10:0]  w;
    bit [10:0]  carry;
    bit [10:0]  slots[256];
    bit [107:0] keys[$];
    bit [63:0]  read_data;
    bit [3:0]   result;
    int         s_ids[$];
    int         n_ids[$];
    int         next = 0;
    int         scanned = 0;
    int         first_clear = -1;
    int         extra = 0;
    int         on_w = 0;
    longint     start;
    drain_budget(40000);
    drain_quiet();
    w = slot_instance(model.ring[11][5]);
    carry = other_healthy(12, w, w);
    ensure_healthy(w);
    ensure_healthy(carry);
    for (int s = 0; s < 256; s++) begin
      slots[s] = (s < 4 || s >= 252) ? w : (s == 4) ? carry : other_healthy(s % 16, w, w);
    end
    write_chain(15, slots);
    for (int i = 0; i < 600; i++) begin
      keys.push_back(flow_on_slots(15, 0, 3));
    end
    if (removal) begin
      configure_ok(OP_HEALTH_REMOVE, 16'(w), '0, read_data);
    end else begin
      configure_ok(OP_HEALTH_DRAIN, 16'(w), '0, read_data);
    end

    // Chain 15 is the last chain walked; word 63 is its first rewrite
    start = cycle;
    do begin
      tick(12);
      configure(OP_RING_READ, {6'b0, 4'd15, 6'd63}, '0, result, read_data);
    end while (slot_instance(read_data[15:0]) == w && cycle - start < WALK_MAX_CYCLES);

    while (next < keys.size()) begin
      while (send_queue.size() < 6 && next < keys.size() && (first_clear < 0 || extra < 4)) begin
        s_ids.push_back(send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1));
        n_ids.push_back(send_flow(keys[next++], 1'b1));
        if (first_clear >= 0) begin
          extra++;
        end
      end
      tick();
      while (first_clear < 0 && scanned < s_ids.size() && delivered_at.exists(s_ids[scanned])) begin
        if (response[s_ids[scanned]][32] == 1'b0) begin
          first_clear = scanned;
        end else begin
          scanned++;
        end
      end
      if (first_clear >= 0 && extra >= 4) begin
        break;
      end
    end
    drain();
    if (first_clear < 0) begin
      fail($sformatf("%s: no STATUS_READ of %0d showed the walk ended", what, s_ids.size()));
      return;
    end
    for (int i = 0; i < first_clear; i++) begin
      if (result_instance[n_ids[i]] == w || result_status[n_ids[i]] == STATUS_NO_HEALTHY) begin
        on_w++;
      end
    end
    if (removal) begin
      $display("FIGURE removal_race_pairs %0d", first_clear);
    end else begin
      $display("FIGURE drain_race_pairs %0d", first_clear);
    end
    if (on_w == 0) begin
      fail($sformatf("%s: no new flow read the old ring word during the %0d pairs before the walk ended",
                     what, first_clear));
    end
    if (accepted_at[n_ids[first_clear]] != accepted_at[s_ids[first_clear]] + 1) begin
      $display("NOTE %s: new flow taken %0d cycles behind the first STATUS_READ that showed no walk", what,
               accepted_at[n_ids[first_clear]] - accepted_at[s_ids[first_clear]]);
    end
    for (int i = first_clear; i < n_ids.size(); i++) begin
      if (result_instance[n_ids[i]] != carry ||
          !(result_status[n_ids[i]] inside {STATUS_LEARNED, STATUS_RING_ONLY})) begin
        fail($sformatf("%s: new flow accepted at %0d, right behind a STATUS_READ at %0d that showed no walk, left %s on %0d; expected %0d from the final ring",
                       what, accepted_at[n_ids[i]], accepted_at[s_ids[i]], status_name(result_status[n_ids[i]]),
                       result_instance[n_ids[i]], carry));
        break;
      end
    end
    if (removal) begin
      configure_ok(OP_HEALTH_ADD, 16'(w), '0, read_data);
    end
  endtask

  // CASE 7: a core reset during a drain walk ends the walk. The first
  // access after the clear is a drain, which must be taken (OK).
  task automatic drain_reset();
    bit [10:0] d;
    bit [63:0] read_data;
    bit [3:0]  result;
    int        first_id;
    drain_budget(40000);
    drain_quiet();
    d = slot_instance(model.ring[0][10]);
    ensure_healthy(d);
    start_drain(d, "drain case 7");
    tick(100);
    // Nine descriptors fill the output credits and a tenth is offered, so
    // it waits through the reset and is taken in the first cycle after the
    // clear, with the drain right behind it
    out_ready_percent = 0;
    for (int i = 0; i <= OUTPUT_CREDITS; i++) begin
      void'(send(config_descriptor(OP_NOP, '0, '0)));
    end
    while (send_queue.size() > 0 || expected.size() < OUTPUT_CREDITS) begin
      tick();
    end
    tick(4);
    core_reset(0.37, 0.81, config_descriptor(OP_HEALTH_DRAIN, 16'(d), '0), 1'b0, first_id);
    out_ready_percent = 100;
    wait_for(first_id);
    if (!access_at_clear_end) begin
      fail("drain case 7: no descriptor taken in the first cycle after the clear");
    end
    if (!response.exists(first_id) || response[first_id][7:4] != RESULT_OK) begin
      fail($sformatf("drain case 7: HEALTH_DRAIN right after the clear answered %0d, expected OK",
                     response.exists(first_id) ? response[first_id][7:4] : 4'hF));
    end
    configure(OP_STATUS_READ, '0, '0, result, read_data);
    if (read_data[0] !== 1'b1 || read_data[26:16] != d) begin
      fail($sformatf("drain case 7: STATUS_READ after the drain behind the reset gave %h", read_data));
    end
    expect_counter(COUNTER_WALKS, 0, "drain case 7, walks after a core reset during a walk");
    wait_walk_end("");
    expect_counter(COUNTER_WALKS, 1, "drain case 7, the drain walk after the reset");
    expect_health(d, 1'b1, "drain case 7");
    audit_ring();
  endtask

  // CASE 11: a drain while one flow at line rate reads one ring SRAM every
  // cycle. Descriptors accepted per 1,000 cycles during the walk.
  task automatic drain_linerate(bit [107:0] flow, bit removal = 1'b0);
    bit [10:0] d;
    int        drain_id;
    int        polls[$];
    longint    poll_cycle[$];
    longint    poll_accepts[$];
    longint    drain_accept;
    longint    end_accept = -1;
    longint    lowest = 1000;
    longint    lowest_bubbles = 0;
    int        windows = 0;
    bit        running = 1'b1;
    drain_budget(60000);
    drain_quiet();
    d = slot_instance(model.ring[0][3]);
    if (d == model.instance_of(flow) || d == NO_INSTANCE) begin
      d = slot_instance(model.ring[0][4]);
    end
    ensure_healthy(d);
    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    tick(100);
    ready_low_at.delete();
    drain_id = send(config_descriptor(removal ? OP_HEALTH_REMOVE : OP_HEALTH_DRAIN, 16'(d), '0), 1'b1);
    wait_for(drain_id);
    if (!response.exists(drain_id) || response[drain_id][7:4] != RESULT_OK) begin
      fail($sformatf("drain case 11: HEALTH_DRAIN %0d answered %0d, expected OK", d,
                     response.exists(drain_id) ? response[drain_id][7:4] : 4'hF));
      traffic_on = 1'b0;
      return;
    end
    drain_accept = accepted_at[drain_id];
    // A STATUS_READ every 250 cycles; a window is four of them
    while (running && cycle - drain_accept < WALK_MAX_CYCLES + 2000) begin
      int id = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
      polls.push_back(id);
      poll_cycle.push_back(cycle);
      poll_accepts.push_back(accepts_total);
      tick(250);
      if (delivered_at.exists(id)) begin
        running = response[id][32];
        if (!running) begin
          end_accept = accepted_at[id];
        end
      end
    end
    traffic_on = 1'b0;
    drain();
    if (running) begin
      fail("drain case 11: walk still running");
      return;
    end
    for (int i = 0; i + 4 < polls.size(); i++) begin
      if (response[polls[i + 4]][32] !== 1'b1) begin
        break;
      end
      windows++;
      begin
        longint rate = (poll_accepts[i + 4] - poll_accepts[i]) * 1000 / (poll_cycle[i + 4] - poll_cycle[i]);
        if (rate < lowest) begin
          lowest = rate;
        end
      end
    end
    // Bubble runs during the walk. Each run of five lets two reads of the
    // flow's SRAM through, and a STATUS_READ at ISSUE can grant a waiting
    // read early, which shortens or saves a run.
    begin
      int     flow_sram = int'(model.slot_of(flow)) / 64;
      int     expected_runs = 16 * 8 + (flow_sram == 0 ? 2 : 0);
      int     fives = 0;
      int     shorter = 0;
      int     run = 0;
      int     walk_polls = 0;
      longint previous = -1000;
      foreach (poll_cycle[i]) begin
        if (poll_cycle[i] > drain_accept && poll_cycle[i] <= end_accept) begin
          walk_polls++;
        end
      end
      for (int i = 0; i <= ready_low_at.size(); i++) begin
        bit inside_walk = i < ready_low_at.size() && ready_low_at[i] > drain_accept && ready_low_at[i] <= end_accept;
        if (inside_walk && ready_low_at[i] == previous + 1) begin
          run++;
        end else if (run > 0 || inside_walk) begin
          if (run == 5) begin
            fives++;
          end else if (run > 5) begin
            fail($sformatf("drain case 11: %0d bubbles in a row up to cycle %0d, expected five per waiting ring read",
                           run, previous));
          end else if (run > 0) begin
            shorter++;
          end
          run = inside_walk ? 1 : 0;
        end
        if (inside_walk) begin
          previous = ready_low_at[i];
        end
      end
      $display("NOTE drain case 11: %0d runs of five bubbles and %0d shorter ones in %0d walk cycles, %0d polls",
               fives, shorter, end_accept - drain_accept, walk_polls);
      if (shorter > walk_polls || fives + shorter > expected_runs || fives + shorter < expected_runs - walk_polls) begin
        fail($sformatf("drain case 11: %0d runs of five bubbles and %0d shorter ones; expected %0d runs of five, less one for each of the %0d polls that grants a read",
                       fives, shorter, expected_runs, walk_polls));
      end
    end
    if (removal) begin
      $display("FIGURE removal_walk_per_kcycle %0d", lowest);
      $display("FIGURE removal_walk_cycles %0d", end_accept - drain_accept);
      traffic_on = 1'b0;
      return;
    end
    $display("FIGURE drain_walk_per_kcycle %0d", lowest);
    $display("FIGURE drain_walk_cycles %0d", end_accept - drain_accept);
    if (windows == 0) begin
      fail("drain case 11: no full window of 1000 cycles during the walk");
    end
    if (lowest >= 1000) begin
      fail("drain case 11: the walk against a line-rate flow on one ring SRAM made no bubble");
    end
    if (lowest < DRAIN_WALK_WORST_PER_KCYCLE || lowest > DRAIN_WALK_MEAN_PER_KCYCLE) begin
      fail($sformatf("drain case 11: %0d descriptors in 1000 cycles during the walk, expected %0d to %0d",
                     lowest, DRAIN_WALK_WORST_PER_KCYCLE, DRAIN_WALK_MEAN_PER_KCYCLE));
    end
    if (end_accept - drain_accept > WALK_MAX_CYCLES) begin
      fail($sformatf("drain case 11: walk took %0d cycles", end_accept - drain_accept));
    end
    begin
      int     walk_polls = 0;
      longint shortest;
      longint longest = 16 * DRAIN_WALK_CHAIN_CYCLES + DRAIN_WALK_LATE_CYCLES;
      foreach (poll_cycle[i]) begin
        if (poll_cycle[i] > drain_accept && poll_cycle[i] <= end_accept) begin
          walk_polls++;
        end
      end
      shortest = 16 * DRAIN_WALK_CHAIN_CYCLES - DRAIN_WALK_POLL_SAVING * walk_polls;
      if (end_accept - drain_accept < shortest || end_accept - drain_accept > longest) begin
        fail($sformatf("drain case 11: walk seen to end after %0d cycles with %0d polls, expected %0d to %0d",
                       end_accept - drain_accept, walk_polls, shortest, longest));
      end
    end
    expect_health(d, 1'b1, "drain case 11");
  endtask

  // A new flow bound by the ring to the instance given, learned or not
  task automatic expect_ring_bound(int id, bit [10:0] instance_id, string what);
    wait_for(id);
    if (!(result_status[id] inside {STATUS_LEARNED, STATUS_RING_ONLY}) || result_instance[id] != instance_id) begin
      fail($sformatf("%s left %s on %0d, expected LEARNED or RING_ONLY on %0d", what, status_name(result_status[id]),
                     result_instance[id], instance_id));
    end
  endtask

  // CASE 14: ring writes around the end of a walk. W names slot 0 of chain
  // 15, which the walk rewrites last, and slot 40, whose rewrite shows that
  // the end is near. From then on writes and STATUS_READs go in groups of
  // four with one idle cycle, so that the walk moves on only in the idle
  // cycles and its end falls on the third descriptor of a group. A write
  // must be BUSY exactly when the STATUS_READ right behind it still shows
  // the walk.
  task automatic walk_end_writes(bit write_first, string what);
    bit [10:0] w;
    bit [10:0] carry;
    bit [10:0] slots[256];
    bit [63:0] probe = '0;
    bit [63:0] read_data;
    bit [3:0]  result;
    int        writes[$];
    int        reads[$];
    int        busy = 0;
    int        taken = 0;
    longint    start;
    drain_budget(30000);
    drain_quiet();
    w = slot_instance(model.ring[11][5]);
    carry = other_healthy(12, w, w);
    ensure_healthy(w);
    ensure_healthy(carry);
    for (int s = 0; s < 256; s++) begin
      slots[s] = (s == 0 || s == 40) ? w : carry;
    end
    write_chain(15, slots);

    // The probe word keeps its content when written
    for (int k = 0; k < 4; k++) begin
      probe[16 * k +: 11] = slot_instance(model.ring[14][20 + k]);
    end
    start_drain(w, what);
    start = cycle;
    do begin
      tick(2);
      configure(OP_RING_READ, {6'b0, 4'd15, 6'd10}, '0, result, read_data);
    end while (slot_instance(read_data[15:0]) == w && cycle - start < WALK_MAX_CYCLES);

    for (int group = 0; group < 80; group++) begin
      for (int i = 0; i < 2; i++) begin
        if (write_first) begin
          writes.push_back(send(config_descriptor(OP_RING_WRITE, {6'b0, 4'd14, 6'd5}, probe), 1'b1));
          reads.push_back(send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1));
        end else begin
          reads.push_back(send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1));
          writes.push_back(send(config_descriptor(OP_RING_WRITE, {6'b0, 4'd14, 6'd5}, probe), 1'b1));
        end
      end
      idle(1);
    end
    drain();

    // Pairs of a write and the STATUS_READ in the next cycle
    foreach (writes[i]) begin
      int next_read = write_first ? i : i + 1;
      bit shows;
      if (!delivered_at.exists(writes[i]) || !(response[writes[i]][7:4] inside {RESULT_OK, RESULT_BUSY})) begin
        fail($sformatf("%s: RING_WRITE %0d near the walk end answered neither OK nor BUSY", what, i));
        continue;
      end
      if (response[writes[i]][7:4] == RESULT_BUSY) begin
        busy++;
      end else begin
        taken++;
      end
      if (next_read >= reads.size() || accepted_at[reads[next_read]] != accepted_at[writes[i]] + 1) begin
        continue;
      end
      shows = response[reads[next_read]][32];
      if (shows != (response[writes[i]][7:4] == RESULT_BUSY)) begin
        string answer = response[writes[i]][7:4] == RESULT_BUSY ? "BUSY" : "OK";
        string status = shows ? "the walk" : "no walk";
        fail($sformatf("%s: RING_WRITE accepted at %0d answered %s, but the STATUS_READ accepted right behind it shows %s",
                       what, accepted_at[writes[i]], answer, status));
      end
    end
    if (busy == 0 || taken == 0) begin
      fail($sformatf("%s: the walk did not end inside the stream (%0d writes BUSY, %0d taken)", what, busy, taken));
    end
  endtask

  // CASE 15: ring writes naming D during and after its drain walk. During
  // the walk they are BUSY. After it they are taken, start no walk, and new
  // flows on those slots are LEARNED on D. A second drain of D walks again
  // and rewrites them, while the flows learned in between stay on D.
  task automatic ring_write_drained();
    int         chain = 10;
    bit [10:0]  d;
    bit [10:0]  e;
    bit [10:0]  f;
    bit [10:0]  slots[256];
    bit [10:0]  want[256];
    bit [63:0]  word;
    bit [63:0]  read_data;
    bit [107:0] on_d;
    bit [107:0] after;
    bit [3:0]   result;
    longint     walks;
    drain_budget(40000);
    drain_quiet();
    d = slot_instance(model.ring[2][60]);
    ensure_healthy(d);
    e = other_healthy(5, d, d);
    f = other_healthy(6, d, e);
    ensure_healthy(e);
    ensure_healthy(f);
    for (int s = 0; s < 256; s++) begin
      slots[s] = (s % 4 == 0) ? d : (s % 4 == 1) ? e : f;
      want[s] = (s % 4 == 0) ? e : slots[s];
    end
    write_chain(chain, slots);
    word = {5'b0, d, 5'b0, e, 5'b0, d, 5'b0, d};
    read_counter(COUNTER_WALKS, walks);

    start_drain(d, "drain case 15");
    configure_expect(OP_RING_WRITE, {6'b0, 4'(chain), 6'd7}, word, RESULT_BUSY);
    configure_expect(OP_RING_WRITE_RAW, {6'b0, 4'(chain), 6'd7}, {slot_encode(d), slot_encode(e), slot_encode(d),
                     slot_encode(d)}, RESULT_BUSY);
    wait_walk_end("");
    expect_counter(COUNTER_WALKS, walks + 1, "drain case 15, first drain walk");
    expect_chain(chain, want, "drain case 15, chain after the drain");

    // D named again after the walk
    configure_expect(OP_RING_WRITE, {6'b0, 4'(chain), 6'd7}, word, RESULT_OK);
    tick(int'(RING_SETTLE));
    for (int k = 0; k < 4; k++) begin
      want[28 + k] = word[16 * k +: 11];
    end
    expect_chain(chain, want, "drain case 15, D written back after its drain");
    configure(OP_STATUS_READ, '0, '0, result, read_data);
    if (read_data != 0) begin
      fail($sformatf("drain case 15: STATUS_READ after a ring write naming drained %0d gave %h, expected 0", d, read_data));
    end
    expect_counter(COUNTER_WALKS, walks + 1, "drain case 15, ring write naming a drained instance");
    on_d = flow_on_slots(chain, 28, 28);
    expect_ring_bound(send_flow(on_d, 1'b1), d, "drain case 15, new flow on a slot written with drained D");
    drain();

    // Second drain of D
    for (int s = 28; s < 32; s++) begin
      want[s] = e;
    end
    start_drain(d, "drain case 15, second drain");
    wait_walk_end("");
    expect_counter(COUNTER_WALKS, walks + 2, "drain case 15, second drain walk");
    expect_chain(chain, want, "drain case 15, chain after the second drain");
    expect_health(d, 1'b1, "drain case 15, instance drained twice");
    expect_packet(send_flow(on_d, 1'b1), STATUS_HIT, d, "drain case 15, flow learned on D between the drains");
    after = flow_on_slots(chain, 29, 29);
    expect_ring_bound(send_flow(after, 1'b1), e, "drain case 15, new flow after the second drain");
    drain();
  endtask

  // CASE 16: a drain walk over a chain with a double error in every fourth
  // slot, its data naming X or D. Such a slot names 0x7FF for the walk, so
  // it is skipped by the first pass and the carry, is not rewritten and
  // goes back as it was. The scrubber then finds each one once.
  task automatic drain_double_errors();
    int         chain = 7;
    bit [10:0]  d;
    bit [10:0]  e;
    bit [10:0]  x;
    bit [15:0]  raw[256];
    bit [10:0]  want[256];
    bit [10:0]  got[256];
    bit [107:0] key;
    longint     doubles;
    longint     value;
    int         ids[$];
    drain_budget(50000);
    drain_quiet();
    d = slot_instance(model.ring[0][10]);
    ensure_healthy(d);
    e = other_healthy(1, d, d);
    x = other_healthy(4, d, e);
    ensure_healthy(e);
    ensure_healthy(x);

    // Slot 4w: double error naming X (even w) or D (odd w); 4w+1 and 4w+3: D; 4w+2: E
    for (int s = 0; s < 256; s++) begin
      case (s % 4)
        0: begin
          raw[s] = slot_encode((s / 4) % 2 == 0 ? x : d) ^ 16'h1800;
          want[s] = NO_INSTANCE;
        end
        2: begin
          raw[s] = slot_encode(e);
          want[s] = e;
        end
        default: begin
          raw[s] = slot_encode(d);
          want[s] = e;
        end
      endcase
    end
    read_counter(COUNTER_RING_DOUBLE, doubles);

    // The raw words and the drain go back to back, so the scrubber sees few of them first
    for (int w = 0; w < 64; w++) begin
      ids.push_back(send(config_descriptor(OP_RING_WRITE_RAW, {6'b0, 4'(chain), 6'(w)},
                                           {raw[4 * w + 3], raw[4 * w + 2], raw[4 * w + 1], raw[4 * w]}), 1'b1));
    end
    start_drain(d, "drain case 16");
    foreach (ids[i]) begin
      if (!response.exists(ids[i]) || response[ids[i]][7:4] != RESULT_OK) begin
        fail($sformatf("drain case 16: RING_WRITE_RAW of word %0d not taken", i));
      end
    end
    key = flow_on_slots(chain, 8, 8);
    expect_packet(send_flow(key, 1'b1), STATUS_NO_HEALTHY, NO_INSTANCE, "drain case 16, flow on a double-error slot");
    wait_walk_end("");
    expect_health(d, 1'b1, "drain case 16");

    // Every double error counted once, then each reads as unprogrammed
    poll_counter(COUNTER_RING_DOUBLE, doubles + 64, 20000, "drain case 16, double errors after the walk");
    read_counter(COUNTER_LAST_BAD_SLOT, value);
    if (value[15] != 1'b1 || value[11:8] != 4'(chain) || value[1:0] != 2'd0 || value[14:12] != 0) begin
      fail($sformatf("drain case 16: last uncorrectable slot reads %h, expected a slot 4w of chain %0d", value, chain));
    end
    expect_chain(chain, want, "drain case 16, chain after the walk and the scrub");
    key = flow_on_slots(chain, 9, 9);
    expect_ring_bound(send_flow(key, 1'b1), e, "drain case 16, new flow on a rewritten slot");
    key = flow_on_slots(chain, 12, 12);
    expect_packet(send_flow(key, 1'b1), STATUS_NO_HEALTHY, NO_INSTANCE, "drain case 16, flow on a scrubbed slot");
    drain();
  endtask

  // The drain cases of each run, or one alone
  task automatic drain_cases(string run);
    case (run)
      "removal": begin
        drain_mid_traffic();
        drain_then_remove();
        drain_then_remove_other();
        drain_pending();
        drain_lowest_slot();
        drain_keep_then_remove();
        ring_write_drained();
      end
      "config": begin
        drain_results();
        drain_only_healthy();
        status_race(1'b0, "drain case 8");
        status_race(1'b1, "drain case 12");
        walk_end_writes(1'b1, "drain case 14, write at the walk end");
        walk_end_writes(1'b0, "drain case 14, STATUS_READ at the walk end");
      end
      "errors": begin
        drain_double_errors();
      end
      "resets": begin
        drain_reset();
      end
      default: ;
    endcase
  endtask

  task automatic test_drain_case(int number);
    watchdog_limit = 20000;
    if (number == 1 || (number >= 4 && number <= 6) || number == 9 || number == 10) begin
      ring_modulus = 48;
      ring_base = 1;
    end
    if (number == 11 || number == 13) begin
      bit [107:0] flow;
      start(16'h0001);
      flow = find_key(0, -1, 0, -1, 1'b1);
      learn_one(flow);
      drain_linerate(flow, number == 13);
      return;
    end
    start(number == 7 ? 16'h0003 : 16'hFFFF);
    case (number)
      1:  drain_mid_traffic();
      2:  drain_results();
      3:  drain_only_healthy();
      4:  drain_then_remove();
      5:  drain_then_remove_other();
      6:  drain_pending();
      7:  drain_reset();
      8:  status_race(1'b0, "drain case 8");
      9:  drain_lowest_slot();
      10: drain_keep_then_remove();
      12: status_race(1'b1, "drain case 12");
      14: begin
        walk_end_writes(1'b1, "drain case 14, write at the walk end");
        walk_end_writes(1'b0, "drain case 14, STATUS_READ at the walk end");
      end
      15: ring_write_drained();
      16: drain_double_errors();
      default: fail($sformatf("unknown drain case %0d", number));
    endcase
  endtask

  // WALK UNDER CONFIGURATION IN EVERY CYCLE

  // Configuration descriptors can lengthen a walk by a bounded amount but
  // must never hold it for good
  localparam longint    WALK_BOUND_CYCLES = 13000;
  localparam bit [10:0] POLLED_WALK_INSTANCE = 11'd200;

  // Slot k of chain c names the walked instance where k mod 5 = 0
  task automatic program_polled_rings(bit [10:0] walked);
    bit [10:0] slots[256];
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 256; k++) begin
        slots[k] = k % 5 == 0 ? walked : 11'(100 + (k + c) % 9);
      end
      write_chain(c, slots);
    end
  endtask

  // A removal followed from the next cycle by one read in every cycle, for
  // WALK_BOUND_CYCLES, and a STATUS_READ right behind them that must show
  // the walk ended
  task automatic walk_under_polling(bit [3:0] poll_op, string what);
    bit [10:0] walked = POLLED_WALK_INSTANCE;
    longint    walks_before;
    int        removal;
    int        polls[$];
    int        closing;
    longint    ended = -1;
    drain_budget(2 * WALK_BOUND_CYCLES + WALK_MAX_CYCLES + 40000);
    ensure_healthy(walked);
    program_polled_rings(walked);
    read_counter(COUNTER_WALKS, walks_before);
    drain();

    idle(300);
    removal = send(config_descriptor(OP_HEALTH_REMOVE, 16'(walked), '0), 1'b1);
    for (longint i = 0; i < WALK_BOUND_CYCLES; i++) begin
      bit [15:0] address = poll_op == OP_HEALTH_READ ? 16'(100 + i % 9) : '0;
      polls.push_back(send(config_descriptor(poll_op, address, '0), 1'b1));
    end
    closing = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
    wait_for(closing);
    if (!response.exists(removal) || response[removal][7:4] != RESULT_OK) begin
      fail($sformatf("%s: HEALTH_REMOVE %0d not answered OK", what, walked));
      return;
    end
    if (poll_op == OP_STATUS_READ) begin
      foreach (polls[i]) begin
        if (response.exists(polls[i]) && !response[polls[i]][32]) begin
          ended = accepted_at[polls[i]] - accepted_at[removal];
          break;
        end
      end
    end
    if (ended < 0 && response.exists(closing) && !response[closing][32]) begin
      ended = accepted_at[closing] - accepted_at[removal];
    end
    $display("NOTE %s: %0d reads accepted in %0d cycles after the removal, %s", what, polls.size(),
             accepted_at[closing] - accepted_at[removal],
             ended < 0 ? "walk still shown" : $sformatf("walk seen to end after %0d cycles", ended));
    if (ended < 0) begin
      fail($sformatf("%s: walk still shown %0d cycles after the removal, bound %0d", what,
                     accepted_at[closing] - accepted_at[removal], WALK_BOUND_CYCLES));
      wait_walk_end("");
    end
    expect_counter(COUNTER_WALKS, walks_before + 1, $sformatf("%s, walks completed", what));
    audit_ring_without(walked, '0, what);
    ensure_healthy(walked);
  endtask

  task automatic test_walkpoll();
    watchdog_limit = 20000;
    start(16'h0000);
    walk_under_polling(OP_STATUS_READ, "walk under STATUS_READ in every cycle");
    walk_under_polling(OP_HEALTH_READ, "walk under HEALTH_READ in every cycle");
  endtask

  // IDLE ENTRIES OF A HAMMERED BANK

  // Entries planted raw, one in each of the rows given, with the last-seen
  // time given. Traffic goes on around the writes.
  task automatic plant_rows(int bank, int rows[$], longint last_seen, ref bit [9:0] planted[$]);
    bit [63:0] read_data;
    foreach (rows[i]) begin
      bit [9:0]  set_index = {2'(bank), 8'(rows[i])};
      bit [63:0] word = entry_encode(36'({$urandom(), $urandom()}), 11'(100 + i % 9), 10'(last_seen));
      configure_ok(OP_TABLE_WRITE_RAW, {4'b0, 2'd0, set_index}, word, read_data);
      set_taken[set_index] = 1'b1;
      planted.push_back(set_index);
    end
  endtask

  // One established flow of the bank in every cycle while the planted
  // entries go idle, with a COUNTER_READ of counter 13 after every interval
  // descriptors, until the core time given. Gives the core time at which
  // counter 13 was first seen at the target, -1 if never.
  task automatic hammer_until(bit [107:0] flow, longint end_time, int interval, longint evicted_before,
                              longint target, output longint reached);
    int     reads[$];
    longint next_read = accepts_total + interval;
    longint read_time[int];
    reached = -1;
    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    while (core_time < end_time) begin
      tick();
      if (accepts_total >= next_read) begin
        int id = send(config_descriptor(OP_COUNTER_READ, 16'(COUNTER_EVICTED), '0), 1'b1);
        reads.push_back(id);
        read_time[id] = core_time;
        next_read = accepts_total + interval;
      end
    end
    traffic_on = 1'b0;
    drain();
    foreach (reads[i]) begin
      if (response.exists(reads[i]) && longint'(response[reads[i]][63:32]) - evicted_before >= target) begin
        reached = read_time[reads[i]];
        break;
      end
    end
    if (reads.size() > 0 && response.exists(reads[$])) begin
      $display("NOTE counter 13 rose by %0d of %0d while the bank was hammered up to tick %0d",
               longint'(response[reads[$]][63:32]) - evicted_before, target, read_time[reads[$]]);
    end
  endtask

  task automatic expect_planted_gone(bit [9:0] planted[$], longint evicted_before, string what);
    longint evicted;
    int     left = 0;
    read_counter(COUNTER_EVICTED, evicted);
    foreach (planted[i]) begin
      bit [63:0] words[4];
      read_set(planted[i], words);
      if (words[0][46:36] != NO_INSTANCE) begin
        left++;
      end
    end
    $display("NOTE %s: counter 13 rose by %0d for %0d idle entries, %0d still stored", what,
             evicted - evicted_before, planted.size(), left);
    if (evicted - evicted_before != planted.size() || left != 0) begin
      fail($sformatf("%s: counter 13 rose by %0d for %0d idle entries, and %0d of them are still stored", what,
                     evicted - evicted_before, planted.size(), left));
    end
  endtask

  // 128 entries at timeout 767 go idle while their bank is read by lookups
  // in every cycle. Each must be evicted before its age wraps at 1,024
  // ticks, so none is left once every age has passed 1,024 by 40.
  task automatic idle_entries_wrap(int bank);
    bit [107:0] flow;
    bit [9:0]   planted[$];
    int         rows[$];
    longint     evicted_before;
    longint     last_seen;
    longint     reached;
    set_parameter(0, 767);
    flow = find_key(0, -1, bank, -1, 1'b1);
    learn_one(flow);
    for (int row = 0; row < 256; row++) begin
      if (10'({2'(bank), 8'(row)}) != model.set_of(flow) && rows.size() < 128) begin
        rows.push_back(row);
      end
    end
    read_counter(COUNTER_EVICTED, evicted_before);

    // Idle 40 ticks from now, after all are planted under traffic
    last_seen = core_time - 767 + 40;
    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    plant_rows(bank, rows, last_seen, planted);
    hammer_until(flow, last_seen + 1024 + 40, 1000, evicted_before, longint'(planted.size()), reached);
    tick(6000);
    $display("NOTE timeout 767: %s", reached < 0 ? "idle entries left while the bank was hammered" :
             $sformatf("all %0d idle entries evicted by age %0d", planted.size(), reached - last_seen));
    expect_planted_gone(planted, evicted_before, "timeout 767, bank hammered until every age passed 1064");
    foreach (planted[i]) begin
      audit(planted[i]);
    end
  endtask

  // 40 entries at timeout 3 go idle while their bank is hammered. Each must
  // be evicted within a full sweep of going idle.
  task automatic idle_entries_swept(int bank);
    bit [107:0] flow;
    bit [9:0]   planted[$];
    int         rows[$];
    longint     evicted_before;
    longint     last_seen;
    longint     reached;
    longint     idle_from;
    longint     deadline;
    set_parameter(0, 3);
    flow = find_key(0, -1, bank, -1, 1'b1);
    learn_one(flow);
    for (int row = 1; row < 256 && rows.size() < 40; row += 6) begin
      if (10'({2'(bank), 8'(row)}) != model.set_of(flow)) begin
        rows.push_back(row);
      end
    end
    read_counter(COUNTER_EVICTED, evicted_before);
    last_seen = core_time;
    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    plant_rows(bank, rows, last_seen, planted);

    // The last planted is idle from here at the latest. Counter 13 is read
    // every 200 descriptors, about two ticks apart.
    idle_from = core_time > last_seen + 4 ? core_time : last_seen + 4;
    deadline = idle_from + SWEEP_TICKS + TIME_MARGIN;
    hammer_until(flow, deadline + 20, 200, evicted_before, longint'(planted.size()), reached);
    $display("NOTE timeout 3: %s", reached < 0 ? "idle entries left while the bank was hammered" :
             $sformatf("all %0d idle entries evicted by tick %0d after the last went idle", planted.size(),
                       reached - idle_from));
    if (reached < 0 || reached > deadline + 3) begin
      fail($sformatf("timeout 3: %0d idle entries of a hammered bank not all evicted within %0d ticks of going idle",
                     planted.size(), SWEEP_TICKS));
    end
    expect_planted_gone(planted, evicted_before, "timeout 3, bank hammered");
  endtask

  task automatic test_agewrap();
    watchdog_limit = 20000;
    start(16'h0001);
    set_parameter(1, 4);
    drain_budget(90000);
    idle_entries_swept(2);
    drain_budget(60000);
    idle_entries_wrap(1);
  endtask

  // RATE ACROSS TICK BOUNDARIES, HELD TO THE GOALS

  task automatic test_tickrate();
    bit [107:0] keys[$];
    longint     worst = RATE_WINDOW;
    rate_hard = 1'b1;
    watchdog_limit = 40000;
    start(16'hFFFF);
    make_flows(keys, 1024, -1, 4);
    learn(keys);

    // One flow at line rate, and established flows
    pool.delete();
    pool.push_back(keys[0]);
    traffic_on = 1'b1;
    tick_phase(8, 3, 1000, "one established flow", worst);
    pool = keys[0:255];
    tick_phase(4, 16, 1000, "256 established flows", worst);
    pool = keys;
    tick_phase(10, 2, 1000, "1024 established flows", worst);

    // 10% first packets
    new_percent = 10;
    pool = keys[0:255];
    tick_phase(4, 16, 900, "10% first packets, 256 established flows", worst);
    pool = keys;
    tick_phase(7, 3, 900, "10% first packets, 1024 established flows", worst);
    new_percent = 0;
    drain();
    $display("NOTE lowest over all phases: %0d descriptors in %0d cycles", worst, RATE_WINDOW);
  endtask

  // BUBBLE RUNS DURING A WALK

  // One flow at line rate on chain 0, whose every ring word names the walked
  // instance in its slot 1, so the walk reads and writes every word
  task automatic test_walkruns();
    bit [10:0]  walked = 11'd200;
    bit [10:0]  slots[256];
    bit [107:0] flow;
    int         removal;
    longint     next_poll;
    longint     removal_cycle;
    longint     end_cycle = -1;
    longint     log_start;
    longint     worst = -1;
    int         longest = 0;
    int         runs = 0;
    int         long_runs = 0;
    int         run = 0;
    bit         log_window[$];
    watchdog_limit = 20000;
    start(16'h0000);
    for (int k = 0; k < 256; k++) begin
      slots[k] = k % 4 == 1 ? walked : 11'(300 + k % 50);
    end
    write_chain(0, slots);
    do begin
      flow = find_key(0, -1, -1, -1, 1'b1);
    end while (model.ring_instance_of(flow) == walked);
    learn_one(flow);
    drain_budget(WALK_MAX_CYCLES + 20000);

    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    tick(100);
    ready_low_at.delete();
    accept_log.delete();
    accept_log_on = 1'b1;
    log_start = cycle + 1;
    removal = send(config_descriptor(OP_HEALTH_REMOVE, 16'(walked), '0), 1'b1);
    wait_for(removal);
    if (!response.exists(removal) || response[removal][7:4] != RESULT_OK) begin
      fail($sformatf("HEALTH_REMOVE %0d not answered OK", walked));
      return;
    end
    removal_cycle = accepted_at[removal];

    // A STATUS_READ after every 512 descriptors until one shows no walk
    next_poll = accepts_total + 512;
    while (end_cycle < 0 && cycle - removal_cycle < WALK_MAX_CYCLES + 2000) begin
      tick();
      if (accepts_total >= next_poll) begin
        int id = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
        wait_for(id);
        if (response.exists(id) && !response[id][32]) begin
          end_cycle = accepted_at[id];
        end
        next_poll = accepts_total + 512;
      end
    end
    accept_log_on = 1'b0;
    traffic_on = 1'b0;
    drain();
    if (end_cycle < 0) begin
      fail("walk still running");
      return;
    end

    // Runs of bubbles and the worst window, during the walk
    foreach (ready_low_at[i]) begin
      if (ready_low_at[i] <= removal_cycle || ready_low_at[i] > end_cycle) begin
        continue;
      end
      if (i > 0 && ready_low_at[i] == ready_low_at[i - 1] + 1 && run > 0) begin
        run++;
      end else begin
        run = 1;
        runs++;
      end
      if (run == 6) begin
        long_runs++;
      end
      if (run > longest) begin
        longest = run;
      end
    end
    for (longint c = removal_cycle + 1; c <= end_cycle; c++) begin
      log_window.push_back(accept_log[c - log_start]);
    end
    worst = worst_window(log_window);
    $display("NOTE walk of %0d cycles: %0d runs of bubbles, %0d of them longer than five, longest %0d, %0d descriptors in the worst %0d cycles",
             end_cycle - removal_cycle, runs, long_runs, longest, worst, RATE_WINDOW);
    if (longest > 5) begin
      fail($sformatf("%0d runs of more than five bubbles during the walk, longest %0d", long_runs, longest));
    end
    if (worst < DRAIN_WALK_WORST_PER_KCYCLE) begin
      fail($sformatf("%0d descriptors in the worst %0d cycles of the walk, expected at least %0d", worst,
                     RATE_WINDOW, DRAIN_WALK_WORST_PER_KCYCLE));
    end
    audit_ring_without(walked, '0, "walk against one flow at line rate");
  endtask

  // SWEEP SHARED WITH A HAMMERED BANK

  // 64 idle entries in a bank whose other 192 rows hold flows offered in
  // turn, one a cycle, and 64 in a bank that no lookup reads. At timeout 767
  // each must be evicted within 256 ticks of going idle, so none is left once
  // every age has passed 1,024 by 40 ticks.
  task automatic test_sweepshare();
    int         hammered = 1;
    int         quiet = 2;
    bit [107:0] idle_flows[$];
    bit [107:0] hot[$];
    longint     idle_low[$];
    longint     idle_high[$];
    longint     last_high = 0;
    longint     end_time;
    longint     evicted_before;
    longint     evicted;
    int         reads[$];
    longint     read_time[int];
    longint     counts[$];
    longint     times[$];
    longint     sent = 0;
    int         next = 0;
    int         left[4] = '{default: 0};
    longint     at_least = 0;
    longint     at_most = -1;
    watchdog_limit = 200000;
    start(16'h0001);
    set_parameter(1, 4);
    set_parameter(0, 767);

    // Idle entries in 64 rows of each bank, the quiet bank's learned last,
    // and the rest of the hammered bank
    for (int i = 0; i < 128; i++) begin
      idle_flows.push_back(find_key(0, -1, i < 64 ? hammered : quiet, -1, 1'b0, 1));
    end
    for (int i = 0; i < 192; i++) begin
      hot.push_back(find_key(0, -1, hammered, -1, 1'b0, 1));
    end

    read_counter(COUNTER_EVICTED, evicted_before);
    learn(idle_flows, 3);
    foreach (idle_flows[i]) begin
      flow_record record = model.flow(model.id_of(idle_flows[i]));
      if (record.residency != LIVE) begin
        fail($sformatf("flow of set %0d was not learned", model.set_of(idle_flows[i])));
      end
      idle_low.push_back(record.last_seen_low + 768);
      idle_high.push_back(record.last_seen_high + 768);
      if (record.last_seen_high > last_high) begin
        last_high = record.last_seen_high;
      end
    end

    // No traffic until every entry is idle
    while (core_time < last_high + 768) begin
      tick(16);
    end
    $display("NOTE every entry idle by tick %0d, hot flows learned from tick %0d", last_high + 768, core_time);

    learn(hot, 3);
    foreach (hot[i]) begin
      if (model.residency_of(hot[i]) != LIVE) begin
        fail($sformatf("flow of set %0d in the hammered bank was not learned", model.set_of(hot[i])));
      end
    end

    // Hot flows in turn, one a cycle, with counter 13 read after every
    // 1,000. Only the latest read can still wait for its transfer.
    end_time = last_high + 1024 + 40;
    while (core_time < end_time || (reads.size() > 0 && !read_time.exists(reads[$]))) begin
      while (core_time < end_time && send_queue.size() < 2) begin
        void'(send_flow(hot[next]));
        next = (next + 1) % hot.size();
        sent++;
        if (sent % 1000 == 0) begin
          reads.push_back(send(config_descriptor(OP_COUNTER_READ, 16'(COUNTER_EVICTED), '0), 1'b1));
        end
      end
      tick();
      if (reads.size() > 0 && accepted_at.exists(reads[$]) && !read_time.exists(reads[$])) begin
        read_time[reads[$]] = core_time;
      end
    end
    drain();
    foreach (reads[i]) begin
      if (response.exists(reads[i])) begin
        counts.push_back(longint'(response[reads[i]][63:32]) - evicted_before);
        times.push_back(read_time[reads[i]]);
      end
    end
    $display("NOTE %0d descriptors of %0d hot flows up to tick %0d, %0d counter reads", sent, hot.size(),
             core_time, reads.size());
    if (counts.size() > 0) begin
      $display("NOTE counter 13 rose by %0d at the first read (tick %0d) and by %0d at the last (tick %0d)",
               counts[0], times[0], counts[$], times[$]);
    end

    tick(6000);
    read_counter(COUNTER_EVICTED, evicted);
    counts.push_back(evicted - evicted_before);
    times.push_back(core_time);

    // Every way of the 128 sets
    foreach (idle_flows[i]) begin
      bit [9:0]  set_index = model.set_of(idle_flows[i]);
      bit [63:0] words[4];
      string     why;
      read_set(set_index, words);
      why = model.audit_set(set_index, words, core_time);
      if (why != "") begin
        fail({"table audit ", why});
      end
      foreach (words[w]) begin
        if (words[w][46:36] != NO_INSTANCE) begin
          left[set_index[9:8]]++;
        end
      end
    end

    // Bounds on the latest eviction. A read that shows n evictions leaves
    // 128 - n entries stored, and one of them went idle no later than the
    // (128 - n)th latest idle time.
    idle_high.rsort();
    idle_low.sort();
    foreach (counts[i]) begin
      if (counts[i] < 128) begin
        longint waited = times[i] - idle_high[127 - counts[i]];
        if (waited > at_least) begin
          at_least = waited;
        end
      end else if (at_most < 0) begin
        at_most = times[i] + TIME_MARGIN - idle_low[0];
      end
    end

    $display("NOTE counter 13 rose by %0d; %0d idle entries left in hammered bank %0d, %0d in bank %0d",
             evicted - evicted_before, left[hammered], hammered, left[quiet], quiet);
    $display("FIGURE idle_left %0d", left[hammered] + left[quiet]);
    $display("FIGURE eviction_ticks_at_least %0d", at_least);
    if (at_most >= 0) begin
      $display("FIGURE eviction_ticks_at_most %0d", at_most);
    end
    if (left[hammered] + left[quiet] != 0) begin
      fail($sformatf("%0d of 128 idle entries never evicted, their ages wrapped: %0d in bank %0d %s, %0d in bank %0d %s",
                     left[hammered] + left[quiet], left[hammered], hammered, "(read by lookups in every cycle)",
                     left[quiet], quiet, "(read by no lookup)"));
    end
    if (evicted - evicted_before < 128) begin
      fail($sformatf("counter 13 rose by %0d, expected at least 128 for the idle entries", evicted - evicted_before));
    end
    if (at_least > 256 + TIME_MARGIN) begin
      fail($sformatf("an idle entry was still stored %0d ticks after going idle, later than 256", at_least));
    end
  endtask

  // FULL BANK HAMMERED

  // 992 idle entries fill every way of one bank but one way in each of 32
  // rows. Those free ways then take 32 flows, offered in turn, one a cycle,
  // from just before the first entry goes idle. At timeout 767 each idle
  // entry must be evicted within 256 ticks of going idle, so none is left
  // once every age has passed 1,024 by 40 ticks.
  task automatic test_fullsweep();
    full_bank_sweep(32);
  endtask

  // The same with one hot flow, whose one young refresh at a time leaves
  // the shared entries open, so the sweep's evictions take shared entries.
  task automatic test_singlesweep();
    full_bank_sweep(1);
  endtask

  task automatic full_bank_sweep(int hot_rows);
    int         bank = 1;
    bit [107:0] idle_flows[$];
    bit [107:0] hot[$];
    bit         hot_id[flow_id_t];
    longint     idle_low[$];
    longint     idle_high[$];
    longint     first_idle;
    longint     last_high = 0;
    longint     end_time;
    longint     evicted_before;
    longint     evicted;
    int         reads[$];
    longint     read_time[int];
    longint     counts[$];
    longint     times[$];
    longint     taken_at[$];
    longint     sent = 0;
    int         next = 0;
    int         idle_count;
    int         left = 0;
    longint     at_least = 0;
    longint     at_most = -1;
    int         cadence_intervals = 0;
    longint     cadence_cycles = 0;
    longint     cadence_evictions = 0;
    real        worst_cadence = 0.0;
    longint     worst_from = 0;
    longint     worst_to = 0;
    real        tick_cycles;
    bit [63:0]  read_data;
    watchdog_limit = 40000;
    start(16'h0001);
    configure_ok(OP_FLUSH, '0, '0, read_data);
    set_parameter(1, 4);
    set_parameter(0, 767);

    // One tick is 16 clk_ts cycles at tick_select 4
    tick_cycles = 16 * 6.4 / (2.0 * core_half_period);

    // Three idle flows and one hot flow in every eighth row, four idle
    // flows in each other row. The hot flows' rows are marked taken, which
    // keeps the search for the other rows out of them.
    for (int row = 4; row < 256; row += 256 / hot_rows) begin
      bit [9:0] set_index = {2'(bank), 8'(row)};
      for (int way = 0; way < 3; way++) begin
        idle_flows.push_back(find_key(0, set_index, -1, -1, 1'b0, 3));
      end
      hot.push_back(find_key(0, set_index, -1, -1, 1'b0, 4));
      set_taken[set_index] = 1'b1;
    end
    for (int i = 0; i < (256 - hot_rows) * 4; i++) begin
      idle_flows.push_back(find_key(0, -1, bank, -1, 1'b1, 4));
    end
    idle_flows.shuffle();
    idle_count = idle_flows.size();
    foreach (hot[i]) begin
      hot_id[model.id_of(hot[i])] = 1'b1;
    end

    read_counter(COUNTER_EVICTED, evicted_before);
    learn(idle_flows, 3);
    foreach (idle_flows[i]) begin
      flow_record record = model.flow(model.id_of(idle_flows[i]));
      if (record.residency != LIVE) begin
        fail($sformatf("flow of set %0d was not learned", model.set_of(idle_flows[i])));
      end
      idle_low.push_back(record.last_seen_low + 768);
      idle_high.push_back(record.last_seen_high + 768);
      if (record.last_seen_high > last_high) begin
        last_high = record.last_seen_high;
      end
    end
    idle_low.sort();
    first_idle = idle_low[0];
    end_time = last_high + 1024 + 40;
    drain_budget(longint'((end_time - core_time) * tick_cycles) + 40000);

    // No traffic until just before the first entry goes idle. The hot
    // flows' learn takes under three ticks.
    while (core_time < first_idle - 3) begin
      tick(16);
    end
    learn(hot, 3);
    foreach (hot[i]) begin
      if (model.residency_of(hot[i]) != LIVE) begin
        fail($sformatf("hot flow of set %0d was not learned", model.set_of(hot[i])));
      end
    end
    $display("NOTE %0d idle entries going idle from tick %0d to %0d, hot flows offered from tick %0d", idle_count,
             first_idle, last_high + 768, core_time);

    // Hot flows in turn, one a cycle, with counter 13 read after every
    // 1,000. Only the latest read can still wait for its transfer.
    while (core_time < end_time || (reads.size() > 0 && !read_time.exists(reads[$]))) begin
      while (core_time < end_time && send_queue.size() < 2) begin
        void'(send_flow(hot[next]));
        next = (next + 1) % hot.size();
        sent++;
        if (sent % 1000 == 0) begin
          reads.push_back(send(config_descriptor(OP_COUNTER_READ, 16'(COUNTER_EVICTED), '0), 1'b1));
        end
      end
      tick();
      if (reads.size() > 0 && accepted_at.exists(reads[$]) && !read_time.exists(reads[$])) begin
        read_time[reads[$]] = core_time;
      end
    end
    drain();
    foreach (reads[i]) begin
      if (response.exists(reads[i])) begin
        counts.push_back(longint'(response[reads[i]][63:32]) - evicted_before);
        times.push_back(read_time[reads[i]]);
        taken_at.push_back(accepted_at[reads[i]] + 6);   // value taken at DECIDE
      end
    end
    $display("NOTE %0d descriptors of %0d hot flows up to tick %0d, %0d counter reads", sent, hot.size(),
             core_time, reads.size());
    if (counts.size() > 0) begin
      $display("NOTE counter 13 rose by %0d at the first read (tick %0d) and by %0d at the last (tick %0d)",
               counts[0], times[0], counts[$], times[$]);
    end

    // Sweep cadence between counter reads. An interval counts only when the
    // counter also rose in the intervals on either side, which leaves out
    // the intervals in which the evictions start and end.
    for (int i = 1; i + 1 < counts.size(); i++) begin
      longint rise_before = i > 1 ? counts[i - 1] - counts[i - 2] : counts[0];
      longint rise = counts[i] - counts[i - 1];
      longint rise_after = counts[i + 1] - counts[i];
      if (rise_before > 0 && rise > 0 && rise_after > 0) begin
        real per_eviction = real'(taken_at[i] - taken_at[i - 1]) / real'(rise);
        cadence_intervals++;
        cadence_cycles += taken_at[i] - taken_at[i - 1];
        cadence_evictions += rise;
        if (per_eviction > worst_cadence) begin
          worst_cadence = per_eviction;
          worst_from = taken_at[i - 1];
          worst_to = taken_at[i];
        end
      end
    end
    if (cadence_intervals > 0) begin
      $display("NOTE %0d evictions in %0d cycles over %0d counter-read intervals inside the evictions",
               cadence_evictions, cadence_cycles, cadence_intervals);
    end

    tick(6000);
    read_counter(COUNTER_EVICTED, evicted);
    counts.push_back(evicted - evicted_before);
    times.push_back(core_time);

    // Every way of the bank
    for (int row = 0; row < 256; row++) begin
      bit [9:0]  set_index = {2'(bank), 8'(row)};
      bit [63:0] words[4];
      string     why;
      read_set(set_index, words);
      why = model.audit_set(set_index, words, core_time);
      if (why != "") begin
        fail({"table audit ", why});
      end
      foreach (words[w]) begin
        if (words[w][46:36] != NO_INSTANCE && !hot_id.exists({set_index, words[w][35:0]})) begin
          left++;
        end
      end
    end

    // Bounds on the latest eviction from the counter reads
    idle_high.rsort();
    foreach (counts[i]) begin
      if (counts[i] < idle_count) begin
        longint waited = times[i] - idle_high[idle_count - 1 - counts[i]];
        if (waited > at_least) begin
          at_least = waited;
        end
      end else if (at_most < 0) begin
        at_most = times[i] + TIME_MARGIN - idle_low[0];
      end
    end

    $display("NOTE counter 13 rose by %0d; %0d idle entries left in bank %0d", evicted - evicted_before, left, bank);
    $display("FIGURE idle_left %0d", left);
    $display("FIGURE eviction_ticks_at_least %0d", at_least);
    if (at_most >= 0) begin
      $display("FIGURE eviction_ticks_at_most %0d", at_most);
    end
    if (cadence_intervals > 0) begin
      $display("FIGURE cycles_per_eviction_worst %0.1f", worst_cadence);
      $display("FIGURE cycles_per_eviction_mean %0.1f", real'(cadence_cycles) / real'(cadence_evictions));
    end
    if (left != 0) begin
      fail($sformatf("%0d of %0d idle entries never evicted, their ages wrapped, in bank %0d %s", left, idle_count,
                     bank, "(full, read by lookups in every cycle)"));
    end
    if (evicted - evicted_before < idle_count) begin
      fail($sformatf("counter 13 rose by %0d, expected at least %0d for the idle entries", evicted - evicted_before,
                     idle_count));
    end
    if (at_least > 256 + TIME_MARGIN) begin
      fail($sformatf("an idle entry was still stored %0d ticks after going idle, later than 256", at_least));
    end

    // Allow one cycle over the sweep's 16 per eviction. The counter reads
    // fall anywhere in a row's 16 cycles, so an interval of about 1,100
    // cycles can show one eviction fewer than the sweep made in it.
    if (cadence_intervals < 3) begin
      fail($sformatf("cadence of bank %0d's sweep not checked, %0d counter-read intervals inside the evictions, %s",
                     bank, cadence_intervals, "at least 3 needed"));
    end else if (worst_cadence > 17.0) begin
      fail($sformatf("bank %0d evicted one idle entry every %0.1f cycles from cycle %0d to %0d, expected at most 17",
                     bank, worst_cadence, worst_from, worst_to));
    end
  endtask

  // RUN SELECTION

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("drain_case=%d", drain_case));
    if (drain_case != 0) begin
      test_name = $sformatf("drain_case_%0d", drain_case);
    end
    case (test_name)
      "workload":     test_workload();
      "new10":        test_new10();
      "collide":      test_collide();
      "backpressure": test_backpressure();
      "removal":      test_removal();
      "aging":        test_aging();
      "errors":       test_errors();
      "resets":       test_resets();
      "config":       test_config();
      "linerate":     test_linerate();
      "sweep":        test_sweep();
      "upset":        test_upset();
      "flushrace":    test_flushrace();
      "inflight":     test_inflight();
      "rawprobe":     test_rawprobe();
      "entries":      test_entries();
      "srams":        test_srams();
      "walkpoll":     test_walkpoll();
      "agewrap":      test_agewrap();
      "tickrate":     test_tickrate();
      "walkruns":     test_walkruns();
      "sweepshare":   test_sweepshare();
      "fullsweep":    test_fullsweep();
      "singlesweep":  test_singlesweep();
      default: begin
        if (drain_case != 0) begin
          test_drain_case(drain_case);
        end else begin
          fail($sformatf("unknown test %s", test_name));
        end
      end
    endcase
    // The drain cases of ECO 1 come after each run's own checks
    if (drain_case == 0) begin
      drain_cases(test_name);
    end
    drain();
    if (expected.size() != 0) begin
      fail("descriptors outstanding at the end");
    end
    finish_run();
  end

endmodule
