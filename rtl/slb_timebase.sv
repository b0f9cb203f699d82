// Time base: Gray-coded clk_ts count and the core's 10-bit time.
module slb_timebase (
  input  logic        clk_ts,
  input  logic        rst_ts_n,            // raw pin, asynchronous
  input  logic        clk_core,
  input  logic        rst,                 // registered core reset, active high
  input  logic        test_mode,
  input  logic [4:0]  tick_select,
  output logic [9:0]  core_time
);

  // CLK_TS COUNTER
  logic        rst_ts;
  logic [23:0] count_gray;
  logic [23:0] count_binary;
  logic        prefix_parity;
  logic [23:0] count_next;
  logic        restart;
  logic        restarting;          // from reset until the count has stood at zero for a cycle

  slb_reset_sync u_reset_ts (
    .clk         (clk_ts),
    .rst_n_async (rst_ts_n),
    .test_mode   (test_mode),
    .rst         (rst_ts)
  );

  always_comb begin
    prefix_parity = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      prefix_parity   = prefix_parity ^ count_gray[i];
      count_binary[i] = prefix_parity;
    end
  end

  assign count_next = count_binary + 24'd1;

  // The count holds through a reset and restarts from zero after it, so the
  // core time cannot step while rst_ts_n is low. The jump to zero changes
  // several bits at once, so restarting stays set for one more clk_ts cycle
  // with the count at zero, and the core counts no tick while it is set.
  always_ff @(posedge clk_ts) begin
    if (rst_ts) begin
      restart    <= 1'b1;
      restarting <= 1'b1;
    end else if (restart) begin
      restart    <= 1'b0;
      count_gray <= '0;
    end else if (restarting) begin
      restarting <= 1'b0;
    end else begin
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // CORE SIDE
  logic [23:0] synced_gray;
  logic [23:0] select_mask;
  logic        selected_bit;
  logic        selected_previous;
  logic        synced_restarting;
  logic        restarting_core;
  logic        restarting_previous;
  logic        tick;

  slb_sync #(
    .WIDTH (24)
  ) u_sync (
    .clk (clk_core),
    .d   (count_gray),
    .q   (synced_gray)
  );

  slb_sync #(
    .WIDTH (1)
  ) u_sync_restart (
    .clk (clk_core),
    .d   (restarting),
    .q   (synced_restarting)
  );

  // Binary bit n of a Gray count is the XOR of Gray bits n and up, so only
  // the selected bit is converted.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      select_mask[i] = 5'(i) >= tick_select;
    end
  end

  // restarting falls a whole clk_ts cycle after the jump, so both samples of
  // a change that it spares have every bit of the jump settled.
  always_ff @(posedge clk_core) begin
    selected_bit        <= ^(synced_gray & select_mask);
    selected_previous   <= selected_bit;
    restarting_core     <= synced_restarting;
    restarting_previous <= restarting_core;
  end

  assign tick = (selected_bit ^ selected_previous) && !restarting_core && !restarting_previous;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      core_time <= '0;
    end else if (tick) begin
      core_time <= core_time + 10'd1;
    end
  end

endmodule
