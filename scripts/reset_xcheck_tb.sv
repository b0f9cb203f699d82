// Four-state testbench that watches the control outputs after the resets and the SRAM clear.
module reset_xcheck_tb;

  localparam int CLEAR_LIMIT = 600;          // cycles from release to in_ready, against 256 for the clear
  localparam int WATCH_CYCLES = 300;
  localparam int DESCRIPTORS = 40;

  // CLOCKS AND PORTS
  logic         clk_core = 1'b0;
  logic         clk_ts = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ts_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = 'x;
  logic         out_valid;
  logic         out_ready = 1'b1;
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

  always #0.5 clk_core = !clk_core;
  always #3.2 clk_ts = !clk_ts;

  // CONTROL OUTPUT WATCH
  bit watching = 1'b0;
  int watched = 0;
  int unknown = 0;
  realtime last_unknown = 0;
  int sent = 0;
  int delivered = 0;

  // scan_out is held low outside test mode, so any other value counts.
  int scan_out_high = 0;

  task automatic report_unknown(string name, string value);
    unknown++;
    last_unknown = $realtime;
    if (unknown <= 10) begin
      $display("unknown: %s = %s at %0.1f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      watched++;
      if ($isunknown(in_ready)) report_unknown("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_status)) report_unknown("out_status", $sformatf("%b", out_status));
      if ($isunknown(scan_out)) begin
        report_unknown("scan_out", $sformatf("%b", scan_out));
      end else if (scan_out !== '0) begin
        scan_out_high++;
        if (scan_out_high <= 10) begin
          $display("scan_out not low: %b at %0.1f ns", scan_out, $realtime);
        end
      end
      if (out_valid === 1'b1 && $isunknown(out_instance)) begin
        report_unknown("out_instance", $sformatf("%b", out_instance));
      end
    end
  end

  always @(posedge clk_core) begin
    if (watching && in_valid === 1'b1 && in_ready === 1'b1) begin
      sent++;
    end
    if (watching && out_valid === 1'b1 && out_ready === 1'b1) begin
      delivered++;
    end
  end

  // STIMULUS
  // Data is unknown whenever in_valid is low, so that no control output may
  // lean on an idle data bus.
  task automatic wait_for_clear(string phase);
    int cycles = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > CLEAR_LIMIT) begin
        $error("%s: in_ready not high %0d cycles after release (now %b)", phase, CLEAR_LIMIT, in_ready);
        $finish;
      end
    end
    $display("%s: in_ready high %0d cycles after release", phase, cycles);
  endtask

  task automatic send_traffic();
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk_core);
      in_valid = (cycle < 2 * DESCRIPTORS) && cycle[0];
      in_data = in_valid ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : 'x;
      if (in_valid) begin
        in_data[108] = 1'b0;
      end
      out_ready = (cycle % 7) != 3;
    end
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  initial begin
    // BOTH RESETS
    repeat (40) @(negedge clk_core);
    rst_ts_n = 1'b1;
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_for_clear("both resets");
    watching = 1'b1;
    send_traffic();

    // CORE RESET WITH DESCRIPTORS IN FLIGHT
    watching = 1'b0;
    in_valid = 1'b1;
    in_data = '0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    in_valid = 1'b0;
    in_data = 'x;
    rst_core_n = 1'b1;
    wait_for_clear("core reset");
    watching = 1'b1;
    send_traffic();

    $display("watched %0d cycles, %0d descriptors sent, %0d delivered, %0d unknown control outputs, scan_out high in %0d",
             watched, sent, delivered, unknown, scan_out_high);
    if (unknown > 0) begin
      $display("last unknown control output at %0.1f ns", last_unknown);
    end
    if (unknown > 0 || scan_out_high > 0 || delivered == 0) begin
      $error("reset xcheck: FAIL");
    end else begin
      $display("reset xcheck: pass");
    end
    $finish;
  end

endmodule
