// Output buffer before and after the port rule, side by side.
module egress_miter #(
  parameter int DATA_BITS = 256
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 s6_valid,
  input  logic                 s7_valid,
  input  logic [DATA_BITS-1:0] s7_out_data,
  input  logic [10:0]          s7_out_instance,
  input  logic [2:0]           s7_out_status,
  input  logic                 out_ready
);

  localparam int OUTPUT_CREDITS = 9;    // as slb sets it

  logic                 prev_out_valid, next_out_valid;
  logic [DATA_BITS-1:0] prev_out_data, next_out_data;
  logic [10:0]          prev_out_instance, next_out_instance;
  logic [2:0]           prev_out_status, next_out_status;
  logic                 prev_credit_return, next_credit_return;

  // BOTH VERSIONS
  // The previous version has no width parameter, so the run script narrows
  // its copy to DATA_BITS.
  slb_egress_prev #(.OUTPUT_CREDITS(OUTPUT_CREDITS)) u_prev (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .s6_valid(s6_valid), .s7_valid(s7_valid),
    .s7_out_data(s7_out_data), .s7_out_instance(s7_out_instance), .s7_out_status(s7_out_status),
    .out_valid(prev_out_valid), .out_ready(out_ready),
    .out_data(prev_out_data), .out_instance(prev_out_instance), .out_status(prev_out_status),
    .credit_return(prev_credit_return)
  );

  slb_egress #(.OUTPUT_CREDITS(OUTPUT_CREDITS), .DATA_BITS(DATA_BITS)) u_next (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .s6_valid(s6_valid), .s7_valid(s7_valid),
    .s7_out_data(s7_out_data), .s7_out_instance(s7_out_instance), .s7_out_status(s7_out_status),
    .out_valid(next_out_valid), .out_ready(out_ready),
    .out_data(next_out_data), .out_instance(next_out_instance), .out_status(next_out_status),
    .credit_return(next_credit_return)
  );

  // RESET CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // INPUTS AND PORTS
  // test_enable is scan_en and is held low. With it high the new head
  // register holds through its D mux while the old one loads at every edge.
  always_comb begin
    if (!started) begin
      a_reset: assume (rst);
    end
    a_mission_mode: assume (!test_enable);

    if (started) begin
      c_out_valid: assert (prev_out_valid == next_out_valid);
      c_out_data: assert (prev_out_data == next_out_data);
      c_out_instance: assert (prev_out_instance == next_out_instance);
      c_out_status: assert (prev_out_status == next_out_status);
      c_credit_return: assert (prev_credit_return == next_credit_return);
    end
  end

endmodule
