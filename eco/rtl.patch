diff -Nru a/rtl/slb_config.sv b/rtl/slb_config.sv
--- a/rtl/slb_config.sv
+++ b/rtl/slb_config.sv
@@ -74,6 +74,7 @@
   logic                timeout_in_range;
   logic                tick_select_in_range;
   logic [31:0]         status_word;
+  logic                status_walk;
   logic [COUNTERS-1:0] counter_increment;
   logic [31:0]         counter_value [0:COUNTERS-1];
   logic [31:0]         counter_selected;
@@ -98,6 +99,7 @@
     case (s6_cfg_op)
       OP_HEALTH_ADD,
       OP_HEALTH_REMOVE,
+      OP_HEALTH_DRAIN,
       OP_RING_WRITE,
       OP_RING_WRITE_RAW: begin
         ring_op = 1'b1;
@@ -133,11 +135,15 @@
                               & (s6_cfg_data[4:0] >= TICK_SELECT_MIN)
                               & (s6_cfg_data[4:0] <= TICK_SELECT_MAX);
 
+  // A walk shows until the cycle after it ends, so that every descriptor
+  // behind a STATUS_READ that shows none reads the walk's last ring write.
+  assign status_walk = walk_busy | event_walk_done;
+
   assign status_word = {5'd0,
-                        walk_instance & {11{walk_busy}},
+                        walk_instance & {11{status_walk}},
                         14'd0,
                         table_clear_busy | ring_clear_busy,
-                        walk_busy};
+                        status_walk};
 
   // Table and ring codes take their result from those units, so only the
   // unknown code reaches the default here.
@@ -186,6 +192,7 @@
       end
       OP_HEALTH_ADD,
       OP_HEALTH_REMOVE,
+      OP_HEALTH_DRAIN,
       OP_HEALTH_READ,
       OP_RING_WRITE,
       OP_RING_WRITE_RAW,
diff -Nru a/rtl/slb_pkg.sv b/rtl/slb_pkg.sv
--- a/rtl/slb_pkg.sv
+++ b/rtl/slb_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [3:0] OP_COUNTER_READ    = 4'hC;
   localparam logic [3:0] OP_FLUSH           = 4'hD;
   localparam logic [3:0] OP_STATUS_READ     = 4'hE;
+  localparam logic [3:0] OP_HEALTH_DRAIN    = 4'hF;
 
   // CONFIGURATION RESULTS
   localparam logic [3:0] RESULT_OK    = 4'h0;
diff -Nru a/rtl/slb_ring.sv b/rtl/slb_ring.sv
--- a/rtl/slb_ring.sv
+++ b/rtl/slb_ring.sv
@@ -21,7 +21,8 @@
   input  logic [10:0]  s6_hit_instance,
   output logic         s6_hit_healthy,
 
-  // INSTANCE REMOVAL, in the DECIDE cycle of an accepted HEALTH_REMOVE
+  // INSTANCE REMOVAL, in the DECIDE cycle of an accepted HEALTH_REMOVE (not
+  // of a HEALTH_DRAIN, which keeps the instance healthy)
   output logic         remove_valid,
   output logic [10:0]  remove_instance,
 
@@ -208,6 +209,9 @@
 
   // CONFIGURATION DECODE
   logic         cfg_remove;
+  logic         cfg_drain;
+  logic         cfg_health_change;
+  logic         drain_valid;
   logic         cfg_health_read;
   logic         cfg_ring_write;
   logic         cfg_ring_read;
@@ -216,6 +220,7 @@
   logic [63:0]  ring_write_word;
   logic         walk_running;
   logic         walk_healthy;
+  logic         walk_eligible;
   logic [10:0]  walk_read_instance;
   logic [10:0]  p0_instance;
 
@@ -224,6 +229,7 @@
 
   assign cfg_add         = s6_cfg_valid && s6_cfg_op == OP_HEALTH_ADD;
   assign cfg_remove      = s6_cfg_valid && s6_cfg_op == OP_HEALTH_REMOVE;
+  assign cfg_drain       = s6_cfg_valid && s6_cfg_op == OP_HEALTH_DRAIN;
   assign cfg_health_read = s6_cfg_valid && s6_cfg_op == OP_HEALTH_READ;
   assign cfg_ring_write  = s6_cfg_valid && (s6_cfg_op == OP_RING_WRITE || s6_cfg_op == OP_RING_WRITE_RAW);
   assign cfg_ring_read   = s6_cfg_valid && s6_cfg_op == OP_RING_READ;
@@ -238,6 +244,11 @@
   assign remove_valid    = cfg_remove && cfg_instance_valid && !walk_running && walk_healthy;
   assign remove_instance = cfg_instance;
 
+  // A drain walks the ring as a removal does, and leaves the health bit set
+  assign drain_valid = cfg_drain && cfg_instance_valid && !walk_running && walk_healthy;
+
+  assign cfg_health_change = cfg_add || cfg_remove || cfg_drain;
+
   assign ring_write_accept = cfg_ring_write && !walk_running && !(wb_valid && wb_config && !wb_granted);
 
   for (genvar k = 0; k < 4; k++) begin : g_ring_write_encode
@@ -252,9 +263,9 @@
 
   // CONFIGURATION RESULT
   always_ff @(posedge clk) begin
-    if ((cfg_add || cfg_remove) && !cfg_instance_valid) begin
+    if (cfg_health_change && !cfg_instance_valid) begin
       s7_cfg_result <= RESULT_ERROR;
-    end else if ((cfg_add || cfg_remove) && walk_running) begin
+    end else if (cfg_health_change && walk_running) begin
       s7_cfg_result <= RESULT_BUSY;
     end else if (cfg_ring_write && !ring_write_accept) begin
       s7_cfg_result <= RESULT_BUSY;
@@ -312,7 +323,7 @@
   logic [5:0]   p0_word;
   logic         hold;
 
-  assign walk_start = remove_valid;
+  assign walk_start = remove_valid || drain_valid;
   assign abort      = walk_start || ring_write_accept;
 
   assign walk_busy = walk_running;
@@ -532,16 +543,22 @@
                 && ((last && word_changed && wb_valid) || (walk_running && s6_cfg_valid));
   assign act  = p0_valid && !hold;
 
-  assign search_found = act && walk_running && p0_search && walk_healthy;
-  assign search_empty = act && walk_running && p0_search && !walk_healthy
+  // A slot counts as healthy for the walk when its instance is healthy and
+  // is not the walked one: in the search, in the carry and in the test for a
+  // chain with none. For a removal the walked instance is already unhealthy.
+  assign walk_eligible = walk_healthy && !p0_removed;
+
+  assign search_found = act && walk_running && p0_search && walk_eligible;
+  assign search_empty = act && walk_running && p0_search && !walk_eligible
                         && p0_word == 6'd63 && p0_position == 2'd3;
 
   assign wb_load    = act && last && word_changed && !abort;
   assign scrub_done = (act && last && !word_changed && !walk_running) || (wb_granted && wb_scrub);
 
-  // The carry is the nearest healthy instance above the slot
+  // The carry is the nearest healthy instance above the slot, other than the
+  // walked one
   always_ff @(posedge clk) begin
-    if (act && walk_running && walk_healthy) begin
+    if (act && walk_running && walk_eligible) begin
       carry <= p0_instance;
     end
   end
