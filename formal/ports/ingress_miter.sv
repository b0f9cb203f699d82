// Input stage before and after the port rule, side by side.
module ingress_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         credit_return,
  input  logic         table_bubble_request,
  input  logic         ring_bubble_request,
  input  logic         table_clear_busy,
  input  logic         ring_clear_busy
);

  localparam int OUTPUT_CREDITS = 9;    // as slb sets it

  logic         prev_in_ready, next_in_ready;
  logic         prev_s0_valid, next_s0_valid;
  logic         prev_s0_config, next_s0_config;
  logic         prev_s0_table_read, next_s0_table_read;
  logic         prev_s0_ring_read, next_s0_ring_read;
  logic [255:0] prev_s0_data, next_s0_data;
  logic         prev_event_bubble, next_event_bubble;

  // BOTH VERSIONS
  slb_ingress_prev #(.OUTPUT_CREDITS(OUTPUT_CREDITS)) u_prev (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .in_valid(in_valid), .in_ready(prev_in_ready), .in_data(in_data),
    .s0_valid(prev_s0_valid), .s0_config(prev_s0_config),
    .s0_table_read(prev_s0_table_read), .s0_ring_read(prev_s0_ring_read),
    .s0_data(prev_s0_data),
    .credit_return(credit_return),
    .table_bubble_request(table_bubble_request), .ring_bubble_request(ring_bubble_request),
    .table_clear_busy(table_clear_busy), .ring_clear_busy(ring_clear_busy),
    .event_bubble(prev_event_bubble)
  );

  slb_ingress #(.OUTPUT_CREDITS(OUTPUT_CREDITS)) u_next (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .in_valid(in_valid), .in_ready(next_in_ready), .in_data(in_data),
    .s0_valid(next_s0_valid), .s0_config(next_s0_config),
    .s0_table_read(next_s0_table_read), .s0_ring_read(next_s0_ring_read),
    .s0_data(next_s0_data),
    .credit_return(credit_return),
    .table_bubble_request(table_bubble_request), .ring_bubble_request(ring_bubble_request),
    .table_clear_busy(table_clear_busy), .ring_clear_busy(ring_clear_busy),
    .event_bubble(next_event_bubble)
  );

  // RESET CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // INPUTS AND PORTS
  // test_enable is scan_en, which opens every gate during shift. Both
  // versions are compared in mission mode only, because the new registers
  // hold through their D mux while the old ones load at every open edge.
  always_comb begin
    if (!started) begin
      a_reset: assume (rst);
    end
    a_mission_mode: assume (!test_enable);

    if (started) begin
      c_in_ready: assert (prev_in_ready == next_in_ready);
      c_s0_valid: assert (prev_s0_valid == next_s0_valid);
      c_s0_config: assert (prev_s0_config == next_s0_config);
      c_s0_table_read: assert (prev_s0_table_read == next_s0_table_read);
      c_s0_ring_read: assert (prev_s0_ring_read == next_s0_ring_read);
      c_s0_data: assert (prev_s0_data == next_s0_data);
      c_event_bubble: assert (prev_event_bubble == next_event_bubble);
    end
  end

endmodule
