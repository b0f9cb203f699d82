// Descriptor delay line from HASH to OUT.
module slb_payload
  import slb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // IN STAGE (cycle 0)
  input  logic         s0_valid,
  input  logic         s0_config,
  input  logic         s0_table_read,
  input  logic         s0_ring_read,
  input  logic [255:0] s0_data,

  // HASH STAGE (cycle 1)
  output logic         s1_valid,
  output logic         s1_config,
  output logic [107:0] s1_flow_key,

  // ISSUE STAGE (cycle 2)
  output logic         s2_valid,
  output logic         s2_lookup,
  output logic         s2_table_read,
  output logic         s2_ring_read,
  output logic [1:0]   s2_way,

  // ECC STAGE (cycle 4)
  output logic         s4_table_write,       // TABLE_WRITE_RAW
  output logic [63:0]  s4_cfg_data,
  output logic         s4_config,
  output logic [10:0]  s4_cfg_instance,

  // DECIDE STAGE (cycle 6)
  output logic         s6_valid,
  output logic         s6_cfg_valid,
  output logic [3:0]   s6_cfg_op,
  output logic [15:0]  s6_cfg_address,
  output logic [63:0]  s6_cfg_data,

  // OUT STAGE (cycle 7)
  output logic         s7_valid,
  output logic         s7_config,
  output logic [255:0] s7_data
);

  localparam int LAST = 7;

  logic [255:0]  stage_data [0:LAST];
  logic [LAST:1] stage_valid;
  logic [LAST:1] valid_in;
  logic [LAST:1] stage_config;          // a valid configuration request
  logic          s1_table_read;
  logic          s1_ring_read;

  assign stage_data[0] = s0_data;
  assign valid_in = {stage_valid[LAST-1:1], s0_valid};

  // STAGE DATA
  for (genvar n = 1; n <= LAST; n++) begin : g_stage
    logic         stage_clk;
    logic [255:0] data_q;

    slb_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_in[n] | rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= stage_data[n-1];
    end

    assign stage_data[n] = data_q;
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_config <= '0;
    end else begin
      stage_valid <= valid_in;
      stage_config <= {stage_config[LAST-1:1], s0_valid & s0_config};
    end
  end

  // ISSUE REQUEST FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_table_read <= 1'b0;
      s1_ring_read <= 1'b0;
      s2_lookup <= 1'b0;
      s2_table_read <= 1'b0;
      s2_ring_read <= 1'b0;
    end else begin
      s1_table_read <= s0_valid & s0_table_read;
      s1_ring_read <= s0_valid & s0_ring_read;
      s2_lookup <= stage_valid[1] & ~stage_config[1];
      s2_table_read <= s1_table_read;
      s2_ring_read <= s1_ring_read;
    end
  end

  // RAW TABLE WRITE IN ECC
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_table_write <= 1'b0;
    end else begin
      s4_table_write <= stage_config[3] & (stage_data[3][3:0] == OP_TABLE_WRITE_RAW);
    end
  end

  // TAPS
  assign s1_valid = stage_valid[1];
  assign s1_config = stage_config[1];
  assign s1_flow_key = stage_data[1][107:0];

  assign s2_valid = stage_valid[2];
  assign s2_way = stage_data[2][27:26];

  assign s4_cfg_data = stage_data[4][95:32];
  assign s4_config = stage_config[4];
  assign s4_cfg_instance = stage_data[4][26:16];

  assign s6_valid = stage_valid[6];
  assign s6_cfg_valid = stage_config[6];
  assign s6_cfg_op = stage_data[6][3:0];
  assign s6_cfg_address = stage_data[6][31:16];
  assign s6_cfg_data = stage_data[6][95:32];

  assign s7_valid = stage_valid[LAST];
  assign s7_config = stage_config[LAST];
  assign s7_data = stage_data[LAST];

endmodule
