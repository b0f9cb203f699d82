// Flow-affinity service load balancer slice, top level.
module slb #(
  parameter int NUM_INSTANCES = 512
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ts,
  input  logic         rst_ts_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // DESCRIPTOR INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,

  // DESCRIPTOR OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [10:0]  out_instance,
  output logic [2:0]   out_status
);

  // A credit is taken at the input transfer and returns with the output
  // transfer eight edges later, in time for the ready register to offer it
  // again at the next edge. The loop is nine edges, so nine credits and
  // nine places in the output buffer keep one descriptor a cycle flowing.
  localparam int OUTPUT_CREDITS = 9;

  logic         rst;
  logic [9:0]   core_time;
  logic [160:0] key;
  logic [9:0]   timeout;
  logic [4:0]   tick_select;

  logic         s0_valid;
  logic         s0_config;
  logic         s0_table_read;
  logic         s0_ring_read;
  logic [255:0] s0_data;

  logic         s1_valid;
  logic         s1_config;
  logic [107:0] s1_flow_key;

  logic         s2_valid;
  logic         s2_lookup;
  logic         s2_table_read;
  logic         s2_ring_read;
  logic [1:0]   s2_way;
  logic [1:0]   s2_bank;
  logic [7:0]   s2_row;
  logic [35:0]  s2_signature;
  logic [7:0]   s2_slot;
  logic [3:0]   s2_chain;

  logic         s4_table_write;
  logic [63:0]  s4_cfg_data;
  logic         s4_config;
  logic [10:0]  s4_cfg_instance;

  logic         s6_valid;
  logic         s6_cfg_valid;
  logic [3:0]   s6_cfg_op;
  logic [15:0]  s6_cfg_address;
  logic [63:0]  s6_cfg_data;
  logic [10:0]  s6_ring_instance;
  logic         s6_ring_healthy;
  logic [10:0]  s6_hit_instance;
  logic         s6_hit_healthy;
  logic         remove_valid;
  logic [10:0]  remove_instance;

  logic         s7_valid;
  logic         s7_config;
  logic [255:0] s7_data;
  logic [10:0]  s7_table_instance;
  logic [2:0]   s7_table_status;
  logic [3:0]   s7_table_result;
  logic [63:0]  s7_table_data;
  logic [3:0]   s7_ring_result;
  logic [63:0]  s7_ring_data;
  logic [255:0] s7_out_data;
  logic [10:0]  s7_out_instance;
  logic [2:0]   s7_out_status;

  logic         credit_return;
  logic         table_bubble_request;
  logic         table_clear_busy;
  logic         ring_bubble_request;
  logic         ring_clear_busy;
  logic         walk_busy;
  logic [10:0]  walk_instance;

  logic         event_table_single;
  logic         event_table_double;
  logic         event_eviction;
  logic         event_refresh_dropped;
  logic         event_ring_single;
  logic         event_ring_double;
  logic [11:0]  uncorrectable_slot;
  logic         event_walk_done;
  logic         event_bubble;

  // SCAN OUTPUTS
  // The chain ends are tied low here and stitched to the last flop of each chain
  // in layout, so scan_out stays low outside test mode in both views.
  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    slb_scan_gate u_scan_gate (
      .chain_end (1'b0),
      .test_mode (test_mode),
      .scan_out  (scan_out[chain])
    );
  end

  // RESET
  slb_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  // IN
  slb_ingress #(
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_ingress (
    .clk                  (clk_core),
    .rst                  (rst),
    .test_enable          (scan_en),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .s0_valid             (s0_valid),
    .s0_config            (s0_config),
    .s0_table_read        (s0_table_read),
    .s0_ring_read         (s0_ring_read),
    .s0_data              (s0_data),
    .credit_return        (credit_return),
    .table_bubble_request (table_bubble_request),
    .ring_bubble_request  (ring_bubble_request),
    .table_clear_busy     (table_clear_busy),
    .ring_clear_busy      (ring_clear_busy),
    .event_bubble         (event_bubble)
  );

  // HASH
  slb_hash u_hash (
    .clk          (clk_core),
    .rst          (rst),
    .test_enable  (scan_en),
    .s1_valid     (s1_valid),
    .s1_config    (s1_config),
    .s1_flow_key  (s1_flow_key),
    .key          (key),
    .s2_bank      (s2_bank),
    .s2_row       (s2_row),
    .s2_signature (s2_signature),
    .s2_slot      (s2_slot),
    .s2_chain     (s2_chain)
  );

  // PAYLOAD
  slb_payload u_payload (
    .clk            (clk_core),
    .rst            (rst),
    .test_enable    (scan_en),
    .s0_valid       (s0_valid),
    .s0_config      (s0_config),
    .s0_table_read  (s0_table_read),
    .s0_ring_read   (s0_ring_read),
    .s0_data        (s0_data),
    .s1_valid       (s1_valid),
    .s1_config      (s1_config),
    .s1_flow_key    (s1_flow_key),
    .s2_valid       (s2_valid),
    .s2_lookup      (s2_lookup),
    .s2_table_read  (s2_table_read),
    .s2_ring_read   (s2_ring_read),
    .s2_way         (s2_way),
    .s4_table_write (s4_table_write),
    .s4_cfg_data    (s4_cfg_data),
    .s4_config      (s4_config),
    .s4_cfg_instance (s4_cfg_instance),
    .s6_valid       (s6_valid),
    .s6_cfg_valid   (s6_cfg_valid),
    .s6_cfg_op      (s6_cfg_op),
    .s6_cfg_address (s6_cfg_address),
    .s6_cfg_data    (s6_cfg_data),
    .s7_valid       (s7_valid),
    .s7_config      (s7_config),
    .s7_data        (s7_data)
  );

  // TABLE
  slb_table u_table (
    .clk                   (clk_core),
    .rst                   (rst),
    .test_enable           (scan_en),
    .s2_valid              (s2_valid),
    .s2_lookup             (s2_lookup),
    .s2_table_read         (s2_table_read),
    .s2_bank               (s2_bank),
    .s2_row                (s2_row),
    .s2_signature          (s2_signature),
    .s2_way                (s2_way),
    .s4_table_write        (s4_table_write),
    .s4_cfg_data           (s4_cfg_data),
    .core_time             (core_time),
    .timeout               (timeout),
    .s6_ring_instance      (s6_ring_instance),
    .s6_ring_healthy       (s6_ring_healthy),
    .s6_hit_instance       (s6_hit_instance),
    .s6_hit_healthy        (s6_hit_healthy),
    .remove_valid          (remove_valid),
    .remove_instance       (remove_instance),
    .s6_cfg_valid          (s6_cfg_valid),
    .s6_cfg_op             (s6_cfg_op),
    .s6_cfg_address        (s6_cfg_address),
    .s6_cfg_data           (s6_cfg_data),
    .s7_instance           (s7_table_instance),
    .s7_status             (s7_table_status),
    .s7_cfg_result         (s7_table_result),
    .s7_cfg_data           (s7_table_data),
    .bubble_request        (table_bubble_request),
    .clear_busy            (table_clear_busy),
    .event_table_single    (event_table_single),
    .event_table_double    (event_table_double),
    .event_eviction        (event_eviction),
    .event_refresh_dropped (event_refresh_dropped)
  );

  // RING AND HEALTH
  slb_ring #(
    .NUM_INSTANCES (NUM_INSTANCES)
  ) u_ring (
    .clk                (clk_core),
    .rst                (rst),
    .test_enable        (scan_en),
    .s2_valid           (s2_valid),
    .s2_lookup          (s2_lookup),
    .s2_ring_read       (s2_ring_read),
    .s2_chain           (s2_chain),
    .s2_slot            (s2_slot),
    .s4_config          (s4_config),
    .s4_cfg_instance    (s4_cfg_instance),
    .s6_ring_instance   (s6_ring_instance),
    .s6_ring_healthy    (s6_ring_healthy),
    .s6_hit_instance    (s6_hit_instance),
    .s6_hit_healthy     (s6_hit_healthy),
    .remove_valid       (remove_valid),
    .remove_instance    (remove_instance),
    .s6_cfg_valid       (s6_cfg_valid),
    .s6_cfg_op          (s6_cfg_op),
    .s6_cfg_address     (s6_cfg_address),
    .s6_cfg_data        (s6_cfg_data),
    .s7_cfg_result      (s7_ring_result),
    .s7_cfg_data        (s7_ring_data),
    .walk_busy          (walk_busy),
    .walk_instance      (walk_instance),
    .bubble_request     (ring_bubble_request),
    .clear_busy         (ring_clear_busy),
    .event_ring_single  (event_ring_single),
    .event_ring_double  (event_ring_double),
    .uncorrectable_slot (uncorrectable_slot),
    .event_walk_done    (event_walk_done)
  );

  // TIME BASE
  slb_timebase u_timebase (
    .clk_ts      (clk_ts),
    .rst_ts_n    (rst_ts_n),
    .clk_core    (clk_core),
    .rst         (rst),
    .test_mode   (test_mode),
    .tick_select (tick_select),
    .core_time   (core_time)
  );

  // CONFIGURATION AND RESPONSES
  slb_config #(
    .NUM_INSTANCES (NUM_INSTANCES)
  ) u_config (
    .clk                   (clk_core),
    .rst                   (rst),
    .test_enable           (scan_en),
    .s6_cfg_valid          (s6_cfg_valid),
    .s6_cfg_op             (s6_cfg_op),
    .s6_cfg_address        (s6_cfg_address[4:0]),
    .s6_cfg_data           (s6_cfg_data),
    .s7_valid              (s7_valid),
    .s7_config             (s7_config),
    .s7_data               (s7_data),
    .s7_table_instance     (s7_table_instance),
    .s7_table_status       (s7_table_status),
    .s7_table_result       (s7_table_result),
    .s7_table_data         (s7_table_data),
    .s7_ring_result        (s7_ring_result),
    .s7_ring_data          (s7_ring_data),
    .s7_out_data           (s7_out_data),
    .s7_out_instance       (s7_out_instance),
    .s7_out_status         (s7_out_status),
    .key                   (key),
    .timeout               (timeout),
    .tick_select           (tick_select),
    .walk_busy             (walk_busy),
    .walk_instance         (walk_instance),
    .table_clear_busy      (table_clear_busy),
    .ring_clear_busy       (ring_clear_busy),
    .event_table_single    (event_table_single),
    .event_table_double    (event_table_double),
    .event_ring_single     (event_ring_single),
    .event_ring_double     (event_ring_double),
    .uncorrectable_slot    (uncorrectable_slot),
    .event_eviction        (event_eviction),
    .event_refresh_dropped (event_refresh_dropped),
    .event_bubble          (event_bubble),
    .event_walk_done       (event_walk_done)
  );

  // OUT
  slb_egress #(
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_egress (
    .clk             (clk_core),
    .rst             (rst),
    .test_enable     (scan_en),
    .s6_valid        (s6_valid),
    .s7_valid        (s7_valid),
    .s7_out_data     (s7_out_data),
    .s7_out_instance (s7_out_instance),
    .s7_out_status   (s7_out_status),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_instance    (out_instance),
    .out_status      (out_status),
    .credit_return   (credit_return)
  );

endmodule
