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
        return config_descriptor(4'hF, address, data);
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
    $display("FIGURE established_per_kcycle %0d", (outputs_total - outputs_before) * 1000 / window);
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
  endtask

  // TEN PERCENT NEW FLOWS

  task automatic test_new10();
    bit [107:0] keys[$];
    longint     outputs_before;
    longint     window = 10000;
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
    $display("FIGURE new10_per_kcycle %0d", (outputs_total - outputs_before) * 1000 / window);
    if ((outputs_total - outputs_before) * 1000 / window < 900) begin
      fail("fewer than 900 descriptors in 1000 cycles with 10% new flows");
    end
    drain();
    read_all_counters();
    $display("FIGURE new10_latency_cycles %0d", max_latency);
    if (max_latency > 10) begin
      fail($sformatf("latency %0d cycles without contention", max_latency));
    end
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

      // The pass falls 128 ticks behind, then takes a bubble every 17 cycles
      // and ends within about 171 ticks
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
    configure_expect(4'hF, '0, '0, RESULT_ERROR);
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
  // is decided. Lookups must keep finding the queued word as the newest of
  // its way until the write issues. The first lookup follows four cycles
  // behind the write, so that its overlay comes after the write's DECIDE.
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
    void'(send_flow(newcomer));
    tick(2);
    for (int i = 0; i < 20; i++) begin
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

  // ONE FLOW AT LINE RATE

  task automatic test_linerate();
    bit [107:0] flow;
    longint     outputs_before;
    longint     lowest = 1000;
    watchdog_limit = 60000;
    start(16'h0001);
    flow = find_key(0, -1, 0, -1, 1'b1);
    learn_one(flow);

    pool.delete();
    pool.push_back(flow);
    traffic_on = 1'b1;
    tick(10);
    learn_on_hammered_bank(0);
    raw_write_on_hammered_bank(0, 1, flow);
    tick(10);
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
    $display("FIGURE linerate_per_kcycle %0d", lowest);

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
  endtask

  // RUN SELECTION

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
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
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (expected.size() != 0) begin
      fail("descriptors outstanding at the end");
    end
    finish_run();
  end

endmodule
