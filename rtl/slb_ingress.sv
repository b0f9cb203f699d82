// Input register, request decode and admission.
module slb_ingress
  import slb_pkg::*;
#(
  parameter int OUTPUT_CREDITS = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // DESCRIPTOR INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,

  // IN STAGE (cycle 0)
  output logic         s0_valid,
  output logic         s0_config,
  output logic         s0_table_read,
  output logic         s0_ring_read,
  output logic [255:0] s0_data,

  // ADMISSION
  input  logic         credit_return,        // output transfer at this edge
  input  logic         table_bubble_request,
  input  logic         ring_bubble_request,
  input  logic         table_clear_busy,
  input  logic         ring_clear_busy,

  // COUNTER EVENT
  output logic         event_bubble
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_CREDITS + 1);

  // A FLUSH leaves DECIDE at the seventh edge after its input transfer
  localparam logic [2:0] FLUSH_TO_OUT = 3'd7;

  logic                   ready_q;
  logic                   take;
  logic                   input_clk;
  logic                   flush_word;
  logic                   flush_accept;
  logic                   flush_held;
  logic                   flush_hold_q;
  logic                   flush_hold_next;
  logic                   flush_release;
  logic [2:0]             flush_countdown_q;
  logic [CREDIT_BITS-1:0] occupancy_q;
  logic [CREDIT_BITS-1:0] occupancy_next;
  logic                   credit_room_hold;
  logic                   credit_room_up;
  logic                   credit_room_down;
  logic                   credit_room;
  logic                   bubble_request;
  logic                   admission_open;
  logic                   ready_next;

  // HANDSHAKE
  // The port is cut by rst so that it falls at the edge at which rst rises,
  // which the ready register alone would only follow one edge later.
  assign in_ready = ready_q & ~rst;
  assign take = in_valid & in_ready;

  // INPUT REGISTER
  // The gate opens on the registered ready, so in_valid reaches only the D
  // pins: the register holds through its input mux when nothing is taken.
  slb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q | rst),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (in_valid | rst) begin
      s0_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= take;
    end
  end

  // REQUEST DECODE
  assign s0_config = s0_data[108];
  assign s0_table_read = s0_config & (s0_data[3:0] == OP_TABLE_READ);
  assign s0_ring_read = s0_config & (s0_data[3:0] == OP_RING_READ);

  // FLUSH HOLD
  assign flush_word = in_data[108] & (in_data[3:0] == OP_FLUSH);
  assign flush_accept = take & flush_word;
  assign flush_release = (flush_countdown_q == 3'd0) & ~table_clear_busy;
  assign flush_held = flush_hold_q & ~flush_release;
  assign flush_hold_next = flush_accept | flush_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_hold_q <= 1'b0;
      flush_countdown_q <= 3'd0;
    end else begin
      flush_hold_q <= flush_hold_next;
      if (flush_accept) begin
        flush_countdown_q <= FLUSH_TO_OUT;
      end else if (flush_countdown_q != 3'd0) begin
        flush_countdown_q <= flush_countdown_q - 3'd1;
      end
    end
  end

  // OUTPUT CREDITS
  always_comb begin
    occupancy_next = occupancy_q;
    if (take & ~credit_return) begin
      occupancy_next = occupancy_q + CREDIT_BITS'(1);
    end else if (~take & credit_return) begin
      occupancy_next = occupancy_q - CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_next;
    end
  end

  // ADMISSION
  // The credit test is made on the registered occupancy for each of the
  // three moves, so that take and credit_return only select its result.
  assign credit_room_hold = occupancy_q < CREDIT_BITS'(OUTPUT_CREDITS);
  assign credit_room_up = (occupancy_q + CREDIT_BITS'(1)) < CREDIT_BITS'(OUTPUT_CREDITS);
  assign credit_room_down = (occupancy_q - CREDIT_BITS'(1)) < CREDIT_BITS'(OUTPUT_CREDITS);

  always_comb begin
    credit_room = credit_room_hold;
    if (take & ~credit_return) begin
      credit_room = credit_room_up;
    end else if (~take & credit_return) begin
      credit_room = credit_room_down;
    end
  end

  assign bubble_request = table_bubble_request | ring_bubble_request;
  assign admission_open = ~table_clear_busy
                        & ~ring_clear_busy
                        & ~flush_held
                        & ~flush_accept
                        & credit_room;
  assign ready_next = admission_open & ~bubble_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      event_bubble <= 1'b0;
    end else begin
      ready_q <= ready_next;
      event_bubble <= admission_open & bubble_request;
    end
  end

endmodule
