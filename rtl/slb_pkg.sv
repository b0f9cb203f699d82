// Shared constants of the load balancer slice.
package slb_pkg;

  // OUTPUT STATUS
  localparam logic [2:0] STATUS_HIT        = 3'd0;
  localparam logic [2:0] STATUS_LEARNED    = 3'd1;
  localparam logic [2:0] STATUS_PENDING    = 3'd2;
  localparam logic [2:0] STATUS_REBOUND    = 3'd3;
  localparam logic [2:0] STATUS_RING_ONLY  = 3'd4;
  localparam logic [2:0] STATUS_NO_HEALTHY = 3'd5;
  localparam logic [2:0] STATUS_CONFIG     = 3'd6;

  localparam logic [10:0] INSTANCE_NONE = 11'h7FF;

  // CONFIGURATION OPERATIONS
  localparam logic [3:0] OP_NOP             = 4'h0;
  localparam logic [3:0] OP_HEALTH_ADD      = 4'h1;
  localparam logic [3:0] OP_HEALTH_REMOVE   = 4'h2;
  localparam logic [3:0] OP_HEALTH_READ     = 4'h3;
  localparam logic [3:0] OP_RING_WRITE      = 4'h4;
  localparam logic [3:0] OP_RING_WRITE_RAW  = 4'h5;
  localparam logic [3:0] OP_RING_READ       = 4'h6;
  localparam logic [3:0] OP_TABLE_WRITE_RAW = 4'h7;
  localparam logic [3:0] OP_TABLE_READ      = 4'h8;
  localparam logic [3:0] OP_KEY_WRITE       = 4'h9;
  localparam logic [3:0] OP_PARAM_WRITE     = 4'hA;
  localparam logic [3:0] OP_PARAM_READ      = 4'hB;
  localparam logic [3:0] OP_COUNTER_READ    = 4'hC;
  localparam logic [3:0] OP_FLUSH           = 4'hD;
  localparam logic [3:0] OP_STATUS_READ     = 4'hE;
  localparam logic [3:0] OP_HEALTH_DRAIN    = 4'hF;

  // CONFIGURATION RESULTS
  localparam logic [3:0] RESULT_OK    = 4'h0;
  localparam logic [3:0] RESULT_BUSY  = 4'h1;
  localparam logic [3:0] RESULT_ERROR = 4'h2;

  // TABLE ENTRY FIELDS
  localparam int SIGNATURE_BITS = 36;
  localparam int INSTANCE_BITS  = 11;
  localparam int TIME_BITS      = 10;
  localparam int ENTRY_DATA_BITS = 57;

  // PARAMETER RESET VALUES
  localparam logic [9:0] TIMEOUT_RESET     = 10'd600;
  localparam logic [4:0] TICK_SELECT_RESET = 5'd17;

endpackage
