// Key, parameters, counters and the assembly of every response.
module slb_config
  import slb_pkg::*;
#(
  parameter int NUM_INSTANCES = 1024
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // CONFIGURATION IN DECIDE (cycle 6)
  input  logic         s6_cfg_valid,
  input  logic [3:0]   s6_cfg_op,
  input  logic [4:0]   s6_cfg_address,
  input  logic [63:0]  s6_cfg_data,

  // OUT STAGE (cycle 7)
  input  logic         s7_valid,
  input  logic         s7_config,
  input  logic [255:0] s7_data,
  input  logic [10:0]  s7_table_instance,
  input  logic [2:0]   s7_table_status,
  input  logic [3:0]   s7_table_result,
  input  logic [63:0]  s7_table_data,
  input  logic [3:0]   s7_ring_result,
  input  logic [63:0]  s7_ring_data,

  // OUTPUT REGISTER CONTENTS (cycle 7)
  output logic [255:0] s7_out_data,
  output logic [10:0]  s7_out_instance,
  output logic [2:0]   s7_out_status,

  // PROGRAMMED STATE
  output logic [160:0] key,
  output logic [9:0]   timeout,
  output logic [4:0]   tick_select,

  // STATUS
  input  logic         walk_busy,
  input  logic [10:0]  walk_instance,
  input  logic         table_clear_busy,
  input  logic         ring_clear_busy,

  // EVENTS
  input  logic         event_table_single,
  input  logic         event_table_double,
  input  logic         event_ring_single,
  input  logic         event_ring_double,
  input  logic [11:0]  uncorrectable_slot,
  input  logic         event_eviction,
  input  logic         event_refresh_dropped,
  input  logic         event_bubble,
  input  logic         event_walk_done
);

  // Default key: the first 161 bits of the usual RSS test key
  localparam logic [160:0] KEY_RESET = 161'h0_dab4adb4_4ab61d84_82ce4a7a_87471f61_a1945797;
  localparam logic [9:0]   TIMEOUT_MAX = 10'd767;
  localparam logic [4:0]   TICK_SELECT_MIN = 5'd4;
  localparam logic [4:0]   TICK_SELECT_MAX = 5'd23;
  localparam int           COUNTERS = 17;
  localparam int           SLOT_COUNTER = 12;

  logic                table_op;
  logic                ring_op;
  logic                read_op;
  logic                own_error;
  logic [31:0]         own_data;
  logic [2:0]          key_write;
  logic                timeout_write;
  logic                tick_select_write;
  logic                timeout_clk;
  logic                tick_select_clk;
  logic                timeout_in_range;
  logic                tick_select_in_range;
  logic [31:0]         status_word;
  logic                status_walk;
  logic [COUNTERS-1:0] counter_increment;
  logic [31:0]         counter_value [0:COUNTERS-1];
  logic [31:0]         counter_selected;
  logic                increment_selected;
  logic [31:0]         counter_read;
  logic                slot_valid_q;
  logic                data_out;
  logic                response_clk;
  logic                s7_from_table;
  logic                s7_from_ring;
  logic                s7_read_response;
  logic                s7_own_error;
  logic [31:0]         s7_own_data;
  logic [3:0]          response_result;
  logic [63:0]         response_data;

  // OPERATION DECODE
  always_comb begin
    table_op = 1'b0;
    ring_op = 1'b0;
    read_op = 1'b0;
    case (s6_cfg_op)
      OP_HEALTH_ADD,
      OP_HEALTH_REMOVE,
      OP_HEALTH_DRAIN,
      OP_RING_WRITE,
      OP_RING_WRITE_RAW: begin
        ring_op = 1'b1;
      end
      OP_HEALTH_READ,
      OP_RING_READ: begin
        ring_op = 1'b1;
        read_op = 1'b1;
      end
      OP_TABLE_WRITE_RAW,
      OP_FLUSH: begin
        table_op = 1'b1;
      end
      OP_TABLE_READ: begin
        table_op = 1'b1;
        read_op = 1'b1;
      end
      OP_PARAM_READ,
      OP_COUNTER_READ,
      OP_STATUS_READ: begin
        read_op = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // OWN OPERATIONS
  assign timeout_in_range = (s6_cfg_data[63:10] == '0)
                          & (s6_cfg_data[9:0] != '0)
                          & (s6_cfg_data[9:0] <= TIMEOUT_MAX);
  assign tick_select_in_range = (s6_cfg_data[63:5] == '0)
                              & (s6_cfg_data[4:0] >= TICK_SELECT_MIN)
                              & (s6_cfg_data[4:0] <= TICK_SELECT_MAX);

  // A walk shows until the cycle after it ends, so that every descriptor
  // behind a STATUS_READ that shows none reads the walk's last ring write.
  assign status_walk = walk_busy | event_walk_done;

  assign status_word = {5'd0,
                        walk_instance & {11{status_walk}},
                        14'd0,
                        table_clear_busy | ring_clear_busy,
                        status_walk};

  // Table and ring codes take their result from those units, so only the
  // unknown code reaches the default here.
  always_comb begin
    own_error = 1'b0;
    own_data = '0;
    key_write = '0;
    timeout_write = 1'b0;
    tick_select_write = 1'b0;
    case (s6_cfg_op)
      OP_NOP: begin
      end
      OP_KEY_WRITE: begin
        if (s6_cfg_address[1:0] == 2'd3) begin
          own_error = 1'b1;
        end else begin
          key_write[s6_cfg_address[1:0]] = s6_cfg_valid;
        end
      end
      OP_PARAM_WRITE: begin
        if ((s6_cfg_address[1:0] == 2'd0) & timeout_in_range) begin
          timeout_write = s6_cfg_valid;
        end else if ((s6_cfg_address[1:0] == 2'd1) & tick_select_in_range) begin
          tick_select_write = s6_cfg_valid;
        end else begin
          own_error = 1'b1;
        end
      end
      OP_PARAM_READ: begin
        case (s6_cfg_address[1:0])
          2'd0: own_data = 32'(timeout);
          2'd1: own_data = 32'(tick_select);
          2'd2: own_data = 32'(NUM_INSTANCES);
          default: own_error = 1'b1;
        endcase
      end
      OP_COUNTER_READ: begin
        if (s6_cfg_address < 5'(COUNTERS)) begin
          own_data = counter_read;
        end else begin
          own_error = 1'b1;
        end
      end
      OP_STATUS_READ: begin
        own_data = status_word;
      end
      OP_HEALTH_ADD,
      OP_HEALTH_REMOVE,
      OP_HEALTH_DRAIN,
      OP_HEALTH_READ,
      OP_RING_WRITE,
      OP_RING_WRITE_RAW,
      OP_RING_READ,
      OP_TABLE_WRITE_RAW,
      OP_TABLE_READ,
      OP_FLUSH: begin
      end
      default: begin
        own_error = 1'b1;
      end
    endcase
  end

  // KEY
  for (genvar w = 0; w < 3; w++) begin : g_key_word
    localparam int LOW = 64 * w;
    localparam int WIDTH = (w == 2) ? 33 : 64;

    logic             key_clk;
    logic [WIDTH-1:0] word_q;

    slb_clock_gate u_gate (
      .clk         (clk),
      .enable      (key_write[w] | rst),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst) begin
        word_q <= KEY_RESET[LOW +: WIDTH];
      end else begin
        word_q <= s6_cfg_data[WIDTH-1:0];
      end
    end

    assign key[LOW +: WIDTH] = word_q;
  end

  // PARAMETERS
  slb_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_write | rst),
    .test_enable (test_enable),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= s6_cfg_data[9:0];
    end
  end

  slb_clock_gate u_tick_select_gate (
    .clk         (clk),
    .enable      (tick_select_write | rst),
    .test_enable (test_enable),
    .gated_clk   (tick_select_clk)
  );

  always_ff @(posedge tick_select_clk) begin
    if (rst) begin
      tick_select <= TICK_SELECT_RESET;
    end else begin
      tick_select <= s6_cfg_data[4:0];
    end
  end

  // COUNTERS
  // Output counters step with the descriptor in OUT, one edge after it
  // entered. A read adds the step still pending at its own DECIDE edge, so
  // it counts exactly the descriptors ahead of it in the stream.
  assign data_out = s7_valid & ~s7_config;

  assign counter_increment = {
    event_walk_done,
    event_bubble,
    event_refresh_dropped,
    event_eviction,
    1'b0,                                                 // slot register
    event_ring_double,
    event_ring_single,
    event_table_double,
    event_table_single,
    s7_config,
    data_out & (s7_table_status == STATUS_NO_HEALTHY),
    data_out & (s7_table_status == STATUS_RING_ONLY),
    data_out & (s7_table_status == STATUS_REBOUND),
    data_out & (s7_table_status == STATUS_PENDING),
    data_out & (s7_table_status == STATUS_LEARNED),
    data_out & (s7_table_status == STATUS_HIT),
    data_out
  };

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    if (k == SLOT_COUNTER) begin : g_slot
      assign counter_value[k] = {16'd0, slot_valid_q, 3'd0, uncorrectable_slot};
    end else begin : g_count
      logic        count_clk;
      logic [31:0] count_q;

      slb_clock_gate u_gate (
        .clk         (clk),
        .enable      (counter_increment[k] | rst),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (rst) begin
          count_q <= '0;
        end else begin
          count_q <= count_q + 32'd1;
        end
      end

      assign counter_value[k] = count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= 1'b0;
    end else if (event_ring_double) begin
      slot_valid_q <= 1'b1;
    end
  end

  always_comb begin
    counter_selected = '0;
    increment_selected = 1'b0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (s6_cfg_address == 5'(k)) begin
        counter_selected = counter_value[k];
        increment_selected = counter_increment[k];
      end
    end
  end

  assign counter_read = counter_selected + 32'(increment_selected);

  // RESPONSE REGISTER
  slb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (s6_cfg_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    s7_from_table <= table_op;
    s7_from_ring <= ring_op;
    s7_own_error <= own_error;
    s7_own_data <= own_data;
  end

  // The data insert is kept off the clock gate and needs no s7_config term,
  // which shortens the path from OUT to the ports.
  always_ff @(posedge clk) begin
    if (rst) begin
      s7_read_response <= 1'b0;
    end else begin
      s7_read_response <= s6_cfg_valid & read_op;
    end
  end

  // RESPONSE ASSEMBLY
  always_comb begin
    if (s7_from_table) begin
      response_result = s7_table_result;
      response_data = s7_table_data;
    end else if (s7_from_ring) begin
      response_result = s7_ring_result;
      response_data = s7_ring_data;
    end else begin
      response_result = s7_own_error ? RESULT_ERROR : RESULT_OK;
      response_data = 64'(s7_own_data);
    end
  end

  always_comb begin
    s7_out_data = s7_data;
    s7_out_instance = s7_table_instance;
    s7_out_status = s7_table_status;
    if (s7_config) begin
      s7_out_data[7:4] = response_result;
      s7_out_instance = INSTANCE_NONE;
      s7_out_status = STATUS_CONFIG;
    end
    if (s7_read_response) begin
      s7_out_data[95:32] = response_data;
    end
  end

endmodule
