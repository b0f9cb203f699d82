module timebase_restart_tb;

  import slb_sync_skew_pkg::*;

  // CLOCKS AND RESETS
  realtime     core_half_period = 0.5;
  logic        clk_core = 1'b0;
  logic        clk_ts = 1'b0;
  logic        rst_ts_n = 1'b0;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic [4:0]  tick_select = 5'd4;
  logic [9:0]  core_time;

  slb_timebase dut (
    .clk_ts      (clk_ts),
    .rst_ts_n    (rst_ts_n),
    .clk_core    (clk_core),
    .rst         (rst),
    .test_mode   (test_mode),
    .tick_select (tick_select),
    .core_time   (core_time)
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

  // STEP COUNT
  longint steps = 0;
  logic [9:0] previous_time;
  bit         time_known = 1'b0;

  always @(posedge clk_core) begin
    if (!rst && !$isunknown(core_time)) begin
      if (time_known) begin
        steps += longint'(10'(core_time - previous_time));
      end
      previous_time = core_time;
      time_known = 1'b1;
    end
  end

  // CASES
  int errors = 0;
  int cases = 0;
  longint worst_restart_steps = 0;

  function automatic int gray_bits_from(longint count, int low);
    longint gray = count ^ (count >> 1);
    int     bits = 0;
    for (int i = low; i < 24; i++) begin
      bits += int'((gray >> i) & 1);
    end
    return bits;
  endfunction

  // The count leaves reset as 0 at the fourth clk_ts edge after rst_ts_n
  // rises (two synchroniser stages, the registered reset and the restart
  // flag), and holds the value reached at the first edge after it falls.
  localparam int RESTART_EDGES = 4;

  // Counts up to held with the skew given, then an rst_ts_n pulse. Gives
  // the core time steps seen across the restart.
  task automatic restart_case(int select, longint held, logic [255:0] one, logic [255:0] two, bit randomly,
                              output longint restart_steps);
    longint start_steps;
    longint counted;
    longint expected;

    // Count from zero up to the held value, with no skew
    late_one = '0;
    late_two = '0;
    random_skew = 1'b0;
    tick_select = 5'(select);
    repeat (4) @(posedge clk_ts);
    #0.7 rst_ts_n = 1'b1;
    repeat (RESTART_EDGES + 1) @(posedge clk_ts);
    start_steps = steps;
    repeat (int'(held) - 1) @(posedge clk_ts);

    // Skew on for the restart only, so every tick before it is counted exactly
    late_one = one;
    late_two = two;
    random_skew = randomly;
    #0.7 rst_ts_n = 1'b0;
    repeat (12) @(posedge clk_ts);
    counted = steps - start_steps;
    expected = held >> select;
    if (counted < expected - 1 || counted > expected + 1) begin
      errors++;
      $display("ERROR tick_select %0d: %0d core time steps counting from 0 to %0d, expected %0d",
               select, counted, held, expected);
    end

    // The restart, measured until the new count is well below its first tick
    start_steps = steps;
    #0.7 rst_ts_n = 1'b1;
    repeat (RESTART_EDGES + 8) @(posedge clk_ts);
    restart_steps = steps - start_steps;
    cases++;
    if (restart_steps > worst_restart_steps) begin
      worst_restart_steps = restart_steps;
    end
    if (restart_steps > 1) begin
      errors++;
      $display("ERROR tick_select %0d, held count %06h (%0d Gray bits set at and above it), late bits %h/%h%s: %0d ticks at the restart, at most one allowed",
               select, held, gray_bits_from(held, select), one[23:0], two[23:0], randomly ? " random" : "",
               restart_steps);
    end

    late_one = '0;
    late_two = '0;
    random_skew = 1'b0;
    #0.7 rst_ts_n = 1'b0;
  endtask

  // Each set Gray bit at and above tick_select in turn lands late, then a
  // spread of the set bits over the edges allowed at this period
  task automatic held_count_cases(int select, longint held, int spread);
    longint       gray = held ^ (held >> 1);
    int           set_bits[$];
    logic [255:0] one;
    logic [255:0] two;
    longint       result;
    for (int i = select; i < 24; i++) begin
      if (((gray >> i) & 1) != 0) begin
        set_bits.push_back(i);
      end
    end
    restart_case(select, held, '0, '0, 1'b0, result);
    foreach (set_bits[k]) begin
      one = '0;
      one[set_bits[k]] = 1'b1;
      restart_case(select, held, one, '0, 1'b0, result);
    end
    if (spread > 1 && set_bits.size() >= 3) begin
      one = '0;
      two = '0;
      foreach (set_bits[k]) begin
        if (k % 3 == 1) begin
          one[set_bits[k]] = 1'b1;
        end else if (k % 3 == 2) begin
          two[set_bits[k]] = 1'b1;
        end
      end
      restart_case(select, held, one, two, 1'b0, result);
    end
  endtask

  initial begin
    int     spread;
    int     seed;
    int     selects[3];
    int     select;
    longint upper;
    longint result;
    spread = 1;
    seed = 1;
    selects = '{4, 5, 7};
    if ($value$plusargs("spread=%d", spread)) begin
      spread = spread < 1 ? 1 : spread > 2 ? 2 : spread;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_late = spread;

    // The count is unknown until its first restart, so the core time
    // leaves reset only after that
    repeat (4) @(posedge clk_ts);
    #0.7 rst_ts_n = 1'b1;
    repeat (RESTART_EDGES + 4) @(posedge clk_ts);
    #0.7 rst_ts_n = 1'b0;
    repeat (4) @(posedge clk_ts);
    @(posedge clk_core);
    rst = 1'b0;

    // Held counts in the middle of a tick, so the stop's two-edge doubt
    // leaves the bits at and above tick_select as chosen
    foreach (selects[n]) begin
      for (longint upper = 1; upper < 16; upper++) begin
        held_count_cases(selects[n], (upper << selects[n]) + (longint'(1) << (selects[n] - 1)), spread);
      end
    end

    // Random upper bits, each changed bit late by zero to spread edges
    for (int i = 0; i < 40; i++) begin
      select = $urandom_range(4, 6);
      upper = longint'($urandom_range(1, 63));
      restart_case(select, (upper << select) + (longint'(1) << (select - 1)), '0, '0, 1'b1, result);
    end

    $display("FIGURE timebase_restart_cases %0d", cases);
    $display("FIGURE timebase_restart_worst_ticks %0d", worst_restart_steps);
    if (cases == 0 || steps == 0) begin
      errors++;
      $display("ERROR no restart case ran or no tick was seen");
    end
    if (errors == 0) begin
      $display("TIMEBASE PASS");
      $finish;
    end else begin
      $display("TIMEBASE FAIL %0d errors", errors);
      $fatal(1, "time base restart failed");
    end
  end

endmodule
