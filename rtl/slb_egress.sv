// Output buffer and output handshake.
module slb_egress #(
  parameter int OUTPUT_CREDITS = 9,
  parameter int DATA_BITS = 256
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // OUT STAGE (cycle 7)
  input  logic         s6_valid,             // enters OUT at this edge
  input  logic         s7_valid,
  input  logic [DATA_BITS-1:0] s7_out_data,
  input  logic [10:0]  s7_out_instance,
  input  logic [2:0]   s7_out_status,

  // DESCRIPTOR OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [DATA_BITS-1:0] out_data,
  output logic [10:0]  out_instance,
  output logic [2:0]   out_status,

  // ADMISSION
  output logic         credit_return         // output transfer at this edge
);

  // Every admitted descriptor holds a credit, so the buffer has one place
  // per credit to take them all when out_ready stays low. The head of the
  // buffer is a register of its own, so that a port sees no more than one
  // multiplexer behind a register.
  localparam int QUEUE = OUTPUT_CREDITS - 1;
  localparam int COUNT_BITS = $clog2(QUEUE + 1);
  localparam int WORD_BITS = DATA_BITS + 11 + 3;

  logic                  valid_q;
  logic                  head_valid_q;
  logic [WORD_BITS-1:0]  head_q;
  logic                  head_clk;
  logic                  head_open;
  logic                  head_load;
  logic [WORD_BITS-1:0]  head_next;
  logic                  pop;
  logic                  arrive;
  logic                  queue_empty;
  logic                  queue_push;
  logic                  queue_pop;
  logic [COUNT_BITS-1:0] queue_count_q;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic [QUEUE-1:0]      write_pointer_q;
  logic [QUEUE-1:0]      read_pointer_q;
  logic [WORD_BITS-1:0]  stage_word;
  logic [WORD_BITS-1:0]  queue_word [0:QUEUE-1];
  logic [WORD_BITS-1:0]  queue_head;

  // HANDSHAKE
  // The port is cut by rst so that it falls at the edge at which rst rises,
  // which the valid register alone would only follow one edge later.
  assign out_valid = valid_q & ~rst;
  assign credit_return = out_valid & out_ready;

  // BUFFER CONTROL
  // A word from OUT is kept only when it cannot leave at once. It goes to
  // the head when the queue behind the head is empty and the head is free.
  assign stage_word = {s7_out_status, s7_out_instance, s7_out_data};
  assign pop = head_valid_q & out_ready;
  assign arrive = s7_valid & (head_valid_q | ~out_ready);
  assign queue_empty = (queue_count_q == '0);
  assign head_load = (~head_valid_q & arrive) | (pop & (~queue_empty | s7_valid));
  assign queue_push = arrive & ~(head_load & queue_empty);
  assign queue_pop = pop & ~queue_empty;

  always_comb begin
    queue_count_next = queue_count_q;
    if (queue_push & ~queue_pop) begin
      queue_count_next = queue_count_q + COUNT_BITS'(1);
    end else if (~queue_push & queue_pop) begin
      queue_count_next = queue_count_q - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      queue_count_q <= '0;
      write_pointer_q <= QUEUE'(1);
      read_pointer_q <= QUEUE'(1);
    end else begin
      valid_q <= s6_valid | head_load | (head_valid_q & ~pop);
      head_valid_q <= head_load | (head_valid_q & ~pop);
      queue_count_q <= queue_count_next;
      if (queue_push) begin
        write_pointer_q <= {write_pointer_q[QUEUE-2:0], write_pointer_q[QUEUE-1]};
      end
      if (queue_pop) begin
        read_pointer_q <= {read_pointer_q[QUEUE-2:0], read_pointer_q[QUEUE-1]};
      end
    end
  end

  // QUEUE ENTRIES
  // Every word from OUT is written to the entry at the write pointer, so
  // the entry gates open on registered state and out_ready reaches none of
  // them. A word that goes to the head or the port instead lands while the
  // queue is empty, and the next push writes the same entry again.
  for (genvar e = 0; e < QUEUE; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word_q;

    slb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((s7_valid & write_pointer_q[e]) | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= stage_word;
    end

    assign queue_word[e] = word_q;
  end

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE; e++) begin
      queue_head = queue_head | (queue_word[e] & {WORD_BITS{read_pointer_q[e]}});
    end
  end

  // HEAD REGISTER
  // The gate opens whenever a load is possible, from registered state, and
  // the register holds through its input mux, which out_ready selects.
  assign head_next = queue_empty ? stage_word : queue_head;
  assign head_open = s7_valid | (head_valid_q & ~queue_empty);

  slb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open | rst),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load | rst) begin
      head_q <= head_next;
    end
  end

  // PORTS, straight from OUT while the buffer is empty
  assign {out_status, out_instance, out_data} = head_valid_q ? head_q : stage_word;

endmodule
