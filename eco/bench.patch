diff -Nru base/tb/slb_tb.sv work/tb/slb_tb.sv
--- a/tb/slb_tb.sv
+++ b/tb/slb_tb.sv
@@ -416,6 +416,7 @@
     if (why != "") begin
       fail($sformatf("descriptor %0d accepted at %0d: %s", item.id, item.accept_cycle, why));
     end
+    drain_observe(item);
     status_seen[out_status]++;
     if (watched.exists(item.id)) begin
       response[item.id] = out_data;
@@ -564,7 +565,9 @@
         return config_descriptor(OP_PARAM_WRITE, address, data);
       end
       4: begin
-        return config_descriptor(4'hF, address, data);
+        // HEALTH_DRAIN of an instance at or above NUM_INSTANCES
+        address[10:0] = 11'(int'(model.num_instances) + int'(address[10:0]) % (2048 - int'(model.num_instances)));
+        return config_descriptor(OP_HEALTH_DRAIN, address, data);
       end
       default: begin
         address[10:0] = 11'($urandom_range(int'(model.num_instances), 2047));
@@ -2688,7 +2691,7 @@
     configure_expect(OP_HEALTH_REMOVE, 16'(model.num_instances), '0, RESULT_ERROR);
     configure_expect(OP_HEALTH_ADD, 16'd1024, '0, RESULT_ERROR);
     configure_expect(OP_HEALTH_REMOVE, 16'h7FF, '0, RESULT_ERROR);
-    configure_expect(4'hF, '0, '0, RESULT_ERROR);
+    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances), '0, RESULT_ERROR);
     configure_expect(OP_KEY_WRITE, 16'd3, {$urandom(), $urandom()}, RESULT_ERROR);
     configure_expect(OP_KEY_WRITE, 16'hFFF7, {$urandom(), $urandom()}, RESULT_ERROR);
     configure_expect(OP_PARAM_WRITE, 16'd2, 64'd512, RESULT_ERROR);
@@ -3276,6 +3279,1022 @@
       configure_ok(OP_HEALTH_ADD, 16'(ring_pattern(0, 200)), '0, read_data);
     end
     read_all_counters();
+
+    // Drain case 11, after the figures above
+    drain_linerate(flow);
+  endtask
+
+  // INSTANCE DRAIN (ECO 1)
+  //
+  // HEALTH_DRAIN keeps the instance's health bit and walks the ring as a
+  // removal does, with the walked instance counting as unhealthy for the
+  // walk. The cases below run at the end of the removal, config, resets and
+  // linerate runs. +drain_case=N runs case N alone after a plain start.
+
+  int         drain_case = 0;
+
+  // Data outputs recorded while a case watches them
+  typedef struct {
+    longint     accept_cycle;
+    int         id;
+    bit [107:0] key;
+    bit [2:0]   status;
+    bit [10:0]  instance_id;
+  } seen_t;
+
+  bit         record_on = 1'b0;
+  seen_t      seen_outputs[$];
+
+  // Ring words seen by RING_READ responses, {chain, word}
+  bit         capture_ring = 1'b0;
+  bit [63:0]  ring_seen[1024];
+  bit         ring_seen_valid[1024];
+
+  function automatic void drain_observe(accepted_t item);
+    if (record_on && !item.data[108]) begin
+      seen_outputs.push_back('{item.accept_cycle, item.id, item.data[107:0], out_status, out_instance});
+    end
+    if (capture_ring && item.data[108] && item.data[3:0] == OP_RING_READ && out_data[7:4] == RESULT_OK) begin
+      ring_seen[item.data[25:16]] = out_data[95:32];
+      ring_seen_valid[item.data[25:16]] = 1'b1;
+    end
+  endfunction
+
+  // A case gets its own cycle budget on top of what the run has used
+  function automatic void drain_budget(longint cycles);
+    if (watchdog_limit < cycle + cycles) begin
+      watchdog_limit = cycle + cycles;
+    end
+  endfunction
+
+  task automatic health_of(bit [10:0] instance_id, output bit healthy);
+    bit [63:0] read_data;
+    configure_ok(OP_HEALTH_READ, 16'(instance_id), '0, read_data);
+    healthy = read_data[0];
+  endtask
+
+  task automatic ensure_healthy(bit [10:0] instance_id);
+    bit        healthy;
+    bit [63:0] read_data;
+    health_of(instance_id, healthy);
+    if (!healthy) begin
+      configure_ok(OP_HEALTH_ADD, 16'(instance_id), '0, read_data);
+    end
+  endtask
+
+  task automatic ensure_unhealthy(bit [10:0] instance_id);
+    bit        healthy;
+    bit [63:0] read_data;
+    health_of(instance_id, healthy);
+    if (healthy) begin
+      configure_ok(OP_HEALTH_REMOVE, 16'(instance_id), '0, read_data);
+      wait_walk_end("");
+    end
+  endtask
+
+  // No walk running and nothing outstanding
+  task automatic drain_quiet();
+    drain();
+    wait_walk_end("");
+  endtask
+
+  // All 64 words of a chain, with BUSY retried
+  task automatic write_chain(int chain, bit [10:0] slots[256]);
+    int words[$];
+    for (int w = 0; w < 64; w++) begin
+      words.push_back(w);
+    end
+    while (words.size() > 0) begin
+      int ids[$];
+      int retry[$];
+      foreach (words[i]) begin
+        bit [63:0] data = '0;
+        for (int k = 0; k < 4; k++) begin
+          data[16 * k +: 11] = slots[4 * words[i] + k];
+        end
+        ids.push_back(send(config_descriptor(OP_RING_WRITE, 16'({4'(chain), 6'(words[i])}), data), 1'b1));
+      end
+      foreach (ids[i]) begin
+        wait_for(ids[i]);
+        if (response.exists(ids[i]) && response[ids[i]][7:4] == RESULT_BUSY) begin
+          retry.push_back(words[i]);
+        end else if (!response.exists(ids[i]) || response[ids[i]][7:4] != RESULT_OK) begin
+          fail($sformatf("RING_WRITE of chain %0d word %0d refused", chain, words[i]));
+        end
+      end
+      words = retry;
+      if (words.size() > 0) begin
+        tick(8);
+      end
+    end
+    tick(int'(RING_SETTLE));
+  endtask
+
+  // Reads a chain back; the model checks each word, the caller the slots
+  task automatic read_chain(int chain, output bit [10:0] slots[256]);
+    int ids[$];
+    for (int w = 0; w < 64; w++) begin
+      ids.push_back(send(config_descriptor(OP_RING_READ, 16'({4'(chain), 6'(w)}), '0), 1'b1));
+    end
+    foreach (ids[w]) begin
+      wait_for(ids[w]);
+      for (int k = 0; k < 4; k++) begin
+        slots[4 * w + k] = response.exists(ids[w]) ? slot_instance(response[ids[w]][32 + 16 * k +: 16]) : NO_INSTANCE;
+      end
+    end
+  endtask
+
+  task automatic expect_chain(int chain, bit [10:0] want[256], string what);
+    bit [10:0] got[256];
+    int        wrong = 0;
+    read_chain(chain, got);
+    for (int s = 0; s < 256; s++) begin
+      if (got[s] != want[s]) begin
+        wrong++;
+        if (wrong <= 4) begin
+          fail($sformatf("%s: chain %0d slot %0d names %0d, expected %0d", what, chain, s, got[s], want[s]));
+        end
+      end
+    end
+    if (wrong > 4) begin
+      fail($sformatf("%s: chain %0d has %0d wrong slots", what, chain, wrong));
+    end
+  endtask
+
+  // Chains in which no slot other than the walked instance's counts as
+  // healthy, from the model's ring and health bits before the walk
+  function automatic bit [15:0] chains_kept(bit [10:0] walked);
+    bit [15:0] kept = '1;
+    for (int c = 0; c < 16; c++) begin
+      for (int s = 0; s < 256; s++) begin
+        bit [10:0] named = slot_instance(model.ring[c][s]);
+        if (named != walked && model.healthy(named)) begin
+          kept[c] = 1'b0;
+          break;
+        end
+      end
+    end
+    return kept;
+  endfunction
+
+  // Every ring word read back (the model checks each) and then no slot
+  // outside the kept chains may name the instance
+  task automatic audit_ring_without(bit [10:0] instance_id, bit [15:0] kept, string what);
+    int named = 0;
+    foreach (ring_seen_valid[i]) begin
+      ring_seen_valid[i] = 1'b0;
+    end
+    capture_ring = 1'b1;
+    audit_ring();
+    capture_ring = 1'b0;
+    for (int word = 0; word < 1024; word++) begin
+      if (!ring_seen_valid[word]) begin
+        fail($sformatf("%s: RING_READ of word %0d gave no data", what, word));
+        continue;
+      end
+      if (kept[word / 64]) begin
+        continue;
+      end
+      for (int k = 0; k < 4; k++) begin
+        if (slot_instance(ring_seen[word][16 * k +: 16]) == instance_id) begin
+          named++;
+          if (named <= 4) begin
+            fail($sformatf("%s: chain %0d slot %0d still names %0d after the walk", what, word / 64,
+                           4 * (word % 64) + k, instance_id));
+          end
+        end
+      end
+    end
+  endtask
+
+  // HEALTH_DRAIN that must be OK, and the STATUS_READ right behind it must
+  // show the walk of that instance
+  task automatic start_drain(bit [10:0] instance_id, string what);
+    int drain_id = send(config_descriptor(OP_HEALTH_DRAIN, 16'(instance_id), '0), 1'b1);
+    int status_id = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
+    wait_for(status_id);
+    if (!response.exists(drain_id) || response[drain_id][7:4] != RESULT_OK) begin
+      fail($sformatf("%s: HEALTH_DRAIN %0d answered %0d, expected OK", what, instance_id,
+                     response.exists(drain_id) ? response[drain_id][7:4] : 4'hF));
+    end else if (!response.exists(status_id) || response[status_id][32] !== 1'b1 ||
+                 response[status_id][48 +: 11] != instance_id) begin
+      fail($sformatf("%s: STATUS_READ right behind HEALTH_DRAIN %0d gave %h, expected the walk of %0d", what,
+                     instance_id, response.exists(status_id) ? response[status_id][95:32] : 64'h0, instance_id));
+    end
+  endtask
+
+  // Polls STATUS_READ until it shows no walk; gives the accept cycle of that read
+  task automatic walk_end_seen(int interval, output longint accepted);
+    longint start = cycle;
+    bit     running = 1'b1;
+    accepted = -1;
+    while (running && cycle - start < WALK_MAX_CYCLES + 2000) begin
+      int id;
+      tick(interval);
+      id = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
+      wait_for(id);
+      running = !response.exists(id) || response[id][32];
+      accepted = accepted_at.exists(id) ? accepted_at[id] : -1;
+    end
+    if (running) begin
+      fail($sformatf("ring walk still running after %0d cycles", cycle - start));
+    end
+  endtask
+
+  task automatic expect_counter(int index, longint want, string what);
+    longint value;
+    read_counter(index, value);
+    if (value != want) begin
+      fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, value, want));
+    end
+  endtask
+
+  task automatic expect_health(bit [10:0] instance_id, bit want, string what);
+    bit healthy;
+    health_of(instance_id, healthy);
+    if (healthy != want) begin
+      fail($sformatf("%s: HEALTH_READ %0d gave %0d, expected %0d", what, instance_id, healthy, want));
+    end
+  endtask
+
+  // A healthy instance of the ring other than those given, from the model
+  function automatic bit [10:0] other_healthy(int chain, bit [10:0] not_a, bit [10:0] not_b);
+    for (int s = 0; s < 256; s++) begin
+      bit [10:0] named = slot_instance(model.ring[chain][s]);
+      if (named != not_a && named != not_b && model.healthy(named)) begin
+        return named;
+      end
+    end
+    for (int i = 1; i < int'(model.num_instances); i++) begin
+      if (11'(i) != not_a && 11'(i) != not_b && model.healthy(11'(i))) begin
+        return 11'(i);
+      end
+    end
+    return NO_INSTANCE;
+  endfunction
+
+  // A fresh flow of the chain whose slot lies in slots lo to hi
+  function automatic bit [107:0] flow_on_slots(int chain, int lo, int hi);
+    for (int attempt = 0; attempt < 400000; attempt++) begin
+      bit [107:0] key = random_key(chain);
+      bit [53:0]  h = model.hash(key);
+      bit [9:0]   set_index = {h[1:0], h[9:2]};
+      flow_id_t   id = {h[1:0], h[9:2], h[45:10]};
+      if (int'(h[53:46]) < lo || int'(h[53:46]) > hi || set_load[set_index] >= 3 || id_taken.exists(id)) begin
+        continue;
+      end
+      id_taken[id] = 1'b1;
+      set_load[set_index]++;
+      return key;
+    end
+    fail($sformatf("no flow found on slots %0d to %0d of chain %0d", lo, hi, chain));
+    return '0;
+  endfunction
+
+  function automatic bit key_in(bit [107:0] key, bit [107:0] keys[$]);
+    foreach (keys[i]) begin
+      if (keys[i] == key) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // CASE 1: a drain in mid-traffic. Flows bound to D stay on D during and
+  // after the walk; flows accepted after a STATUS_READ that shows no walk
+  // are never bound to D; every ring word is audited.
+  task automatic drain_mid_traffic();
+    bit [10:0]  d;
+    bit [107:0] bound[$];
+    bit [107:0] others[$];
+    bit [107:0] during[$];
+    bit [107:0] late[$];
+    bit [15:0]  kept;
+    longint     walks_before;
+    longint     no_walk_at;
+    int         late_seen = 0;
+    drain_budget(40000);
+    drain_quiet();
+    d = slot_instance(model.ring[3][17]);
+    ensure_healthy(d);
+    for (int i = 0; i < 12; i++) begin
+      bound.push_back(find_key(-1, -1, -1, d, 1'b1));
+    end
+    for (int i = 0; i < 24; i++) begin
+      bit [107:0] key = find_key(-1, -1, -1, -1, 1'b1);
+      if (model.ring_instance_of(key) != d) begin
+        others.push_back(key);
+      end
+    end
+    learn(bound);
+    learn(others);
+    foreach (bound[i]) begin
+      if (model.residency_of(bound[i]) != LIVE || model.instance_of(bound[i]) != d) begin
+        fail($sformatf("drain case 1: flow %0d not learned on %0d before the drain", i, d));
+      end
+    end
+    for (int i = 0; i < 24; i++) begin
+      during.push_back(find_key(-1, -1, -1, -1, 1'b1));
+    end
+    for (int i = 0; i < 16; i++) begin
+      late.push_back(find_key(-1, -1, -1, d, 1'b1));
+    end
+    kept = chains_kept(d);
+    read_counter(COUNTER_WALKS, walks_before);
+
+    seen_outputs.delete();
+    record_on = 1'b1;
+    pool = bound;
+    foreach (others[i]) begin
+      pool.push_back(others[i]);
+    end
+    traffic_on = 1'b1;
+    tick(60);
+    start_drain(d, "drain case 1");
+    foreach (during[i]) begin
+      void'(send_flow(during[i]));
+      tick(50);
+    end
+    walk_end_seen(150, no_walk_at);
+    foreach (late[i]) begin
+      void'(send_flow(late[i]));
+      tick(20);
+    end
+    tick(200);
+    drain();
+    record_on = 1'b0;
+
+    foreach (seen_outputs[i]) begin
+      seen_t o = seen_outputs[i];
+      if (key_in(o.key, bound)) begin
+        if (!(o.status inside {STATUS_HIT, STATUS_PENDING}) || o.instance_id != d) begin
+          fail($sformatf("drain case 1: flow bound to drained %0d (accepted %0d) left %s on %0d", d,
+                         o.accept_cycle, status_name(o.status), o.instance_id));
+        end
+      end else if (o.accept_cycle > no_walk_at && o.instance_id == d) begin
+        fail($sformatf("drain case 1: flow accepted at %0d, after a STATUS_READ at %0d showed no walk, bound to drained %0d (%s)",
+                       o.accept_cycle, no_walk_at, d, status_name(o.status)));
+      end
+      if (key_in(o.key, late)) begin
+        late_seen++;
+      end
+    end
+    if (late_seen != late.size()) begin
+      fail($sformatf("drain case 1: %0d of %0d late flows seen", late_seen, late.size()));
+    end
+    expect_health(d, 1'b1, "drain case 1, drained instance");
+    expect_counter(COUNTER_WALKS, walks_before + 1, "drain case 1, walks after one drain");
+    audit_ring_without(d, kept, "drain case 1");
+    audit_flows(bound);
+    foreach (bound[i]) begin
+      if (model.residency_of(bound[i]) != LIVE || model.instance_of(bound[i]) != d) begin
+        fail($sformatf("drain case 1: flow %0d lost its entry on %0d", i, d));
+      end
+    end
+  endtask
+
+  // CASE 2: a drain of an unhealthy instance is OK and starts no walk; at or
+  // above NUM_INSTANCES it is ERROR; during a walk it is BUSY (ERROR first).
+  task automatic drain_results();
+    bit [10:0] u;
+    bit [10:0] d;
+    bit [63:0] read_data;
+    bit [3:0]  result;
+    longint    walks;
+    drain_budget(30000);
+    drain_quiet();
+    configure_ok(OP_PARAM_READ, 16'd2, '0, read_data);
+    if (read_data != 64'(model.num_instances)) begin
+      fail($sformatf("drain case 2: PARAM_READ 2 gave %0d", read_data));
+    end
+    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances), '0, RESULT_ERROR);
+    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances + 1), '0, RESULT_ERROR);
+    configure_expect(OP_HEALTH_DRAIN, 16'd1023, '0, RESULT_ERROR);
+    configure_expect(OP_HEALTH_DRAIN, 16'h07FF, '0, RESULT_ERROR);
+    configure_expect(OP_HEALTH_DRAIN, 16'hF800 | 16'(model.num_instances), {$urandom(), $urandom()}, RESULT_ERROR);
+    configure(OP_STATUS_READ, '0, '0, result, read_data);
+    if (read_data[0] !== 1'b0) begin
+      fail("drain case 2: STATUS_READ shows a walk after refused drains");
+    end
+
+    // Unhealthy: OK and no walk
+    u = slot_instance(model.ring[2][40]);
+    ensure_unhealthy(u);
+    read_counter(COUNTER_WALKS, walks);
+    configure_expect(OP_HEALTH_DRAIN, 16'(u), '0, RESULT_OK);
+    configure(OP_STATUS_READ, '0, '0, result, read_data);
+    if (read_data[0] !== 1'b0 || read_data[26:16] != 0) begin
+      fail($sformatf("drain case 2: STATUS_READ after a drain of unhealthy %0d gave %h, expected no walk", u, read_data));
+    end
+    expect_health(u, 1'b0, "drain case 2, drained unhealthy instance");
+    tick(300);
+    expect_counter(COUNTER_WALKS, walks, "drain case 2, drain of an unhealthy instance");
+    configure_ok(OP_HEALTH_ADD, 16'(u), '0, read_data);
+
+    // During a walk: BUSY, and ERROR before BUSY. Unused address bits are ignored.
+    d = slot_instance(model.ring[5][9]);
+    ensure_healthy(d);
+    start_drain(d, "drain case 2");
+    configure_expect(OP_HEALTH_DRAIN, 16'(d), '0, RESULT_BUSY);
+    configure_expect(OP_HEALTH_DRAIN, 16'(u), '0, RESULT_BUSY);
+    configure_expect(OP_HEALTH_DRAIN, 16'hA000 | 16'(u), '0, RESULT_BUSY);
+    configure_expect(OP_HEALTH_DRAIN, 16'(model.num_instances), '0, RESULT_ERROR);
+    configure_expect(OP_HEALTH_REMOVE, 16'(d), '0, RESULT_BUSY);
+    configure_expect(OP_HEALTH_ADD, 16'(u), '0, RESULT_BUSY);
+    configure_expect(OP_RING_WRITE, 16'd7, 64'h0001_0002_0003_0004, RESULT_BUSY);
+    configure(OP_STATUS_READ, '0, '0, result, read_data);
+    if (read_data[0] !== 1'b1 || read_data[26:16] != d) begin
+      fail($sformatf("drain case 2: STATUS_READ during the drain walk gave %h, expected walk of %0d", read_data, d));
+    end
+    expect_health(d, 1'b1, "drain case 2, instance during its drain walk");
+    wait_walk_end("");
+    expect_counter(COUNTER_WALKS, walks + 1, "drain case 2, one drain walk");
+    expect_health(d, 1'b1, "drain case 2, drained instance");
+    configure(OP_STATUS_READ, '0, '0, result, read_data);
+    if (read_data != 0) begin
+      fail($sformatf("drain case 2: STATUS_READ after the walk gave %h", read_data));
+    end
+  endtask
+
+  // CASE 3: D is the only healthy instance of a chain: that chain is left as
+  // it is and D still takes its new flows. Other chains lose D.
+  task automatic drain_only_healthy();
+    int         chain = 6;
+    bit [10:0]  d;
+    bit [10:0]  slots[256];
+    bit [15:0]  kept;
+    int         ids[$];
+    drain_budget(30000);
+    drain_quiet();
+    d = slot_instance(model.ring[0][21]);
+    ensure_healthy(d);
+    for (int s = 0; s < 256; s++) begin
+      slots[s] = (s % 3 == 1) ? d : NO_INSTANCE;
+    end
+    write_chain(chain, slots);
+    kept = chains_kept(d);
+    if (!kept[chain]) begin
+      fail("drain case 3: set-up chain holds another healthy instance");
+    end
+    start_drain(d, "drain case 3");
+    wait_walk_end("");
+    expect_chain(chain, slots, "drain case 3, chain whose only healthy instance was drained");
+    audit_ring_without(d, kept, "drain case 3");
+    for (int i = 0; i < 6; i++) begin
+      bit [107:0] key = find_key(chain, -1, -1, d, 1'b1);
+      ids.push_back(send_flow(key, 1'b1));
+      idle(3);
+    end
+    foreach (ids[i]) begin
+      wait_for(ids[i]);
+      if (!(result_status[ids[i]] inside {STATUS_LEARNED, STATUS_RING_ONLY}) || result_instance[ids[i]] != d) begin
+        fail($sformatf("drain case 3: new flow %0d of a chain kept for drained %0d left %s on %0d", i, d,
+                       status_name(result_status[ids[i]]), result_instance[ids[i]]));
+      end
+    end
+    drain();
+  endtask
+
+  // CASE 4: HEALTH_REMOVE of a drained instance ends the drain: its bit
+  // clears, the ring is walked again and its flows are rebound.
+  task automatic drain_then_remove();
+    bit [10:0]  d;
+    bit [107:0] bound[$];
+    bit [15:0]  kept;
+    int         removal;
+    bit [63:0]  read_data;
+    drain_budget(40000);
+    drain_quiet();
+    d = slot_instance(model.ring[4][50]);
+    ensure_healthy(d);
+    for (int i = 0; i < 8; i++) begin
+      bound.push_back(find_key(-1, -1, -1, d, 1'b1));
+    end
+    learn(bound);
+    start_drain(d, "drain case 4");
+    wait_walk_end("");
+    foreach (bound[i]) begin
+      expect_packet(send_flow(bound[i], 1'b1), STATUS_HIT, d, "drain case 4, flow on drained instance");
+    end
+    kept = chains_kept(d);
+    seen_outputs.delete();
+    record_on = 1'b1;
+    removal = send(config_descriptor(OP_HEALTH_REMOVE, 16'(d), '0), 1'b1);
+    foreach (bound[i]) begin
+      void'(send_flow(bound[i]));
+    end
+    wait_for(removal);
+    if (!response.exists(removal) || response[removal][7:4] != RESULT_OK) begin
+      fail("drain case 4: HEALTH_REMOVE of a drained instance not OK");
+    end
+    drain();
+    record_on = 1'b0;
+    foreach (seen_outputs[i]) begin
+      if (seen_outputs[i].accept_cycle > accepted_at[removal] && seen_outputs[i].instance_id == d) begin
+        fail($sformatf("drain case 4: flow behind the removal of drained %0d left %s on it", d,
+                       status_name(seen_outputs[i].status)));
+      end
+    end
+    expect_health(d, 1'b0, "drain case 4, removed drained instance");
+    wait_walk_end("");
+    audit_flows(bound);
+    foreach (bound[i]) begin
+      if (model.residency_of(bound[i]) == LIVE && model.instance_of(bound[i]) == d) begin
+        fail("drain case 4: flow still bound to the removed drained instance");
+      end
+    end
+    audit_ring_without(d, kept, "drain case 4");
+    configure_ok(OP_HEALTH_ADD, 16'(d), '0, read_data);
+  endtask
+
+  // CASE 5: a removal of another instance X after a drain of D. The removal
+  // walk must not bring D back, and D's flows stay on D.
+  task automatic drain_then_remove_other();
+    int         chain = 9;
+    bit [10:0]  d;
+    bit [10:0]  x;
+    bit [10:0]  e;
+    bit [10:0]  slots[256];
+    bit [10:0]  want[256];
+    bit [107:0] bound[$];
+    bit [15:0]  kept;
+    bit [63:0]  read_data;
+    drain_budget(40000);
+    drain_quiet();
+    d = slot_instance(model.ring[1][33]);
+    ensure_healthy(d);
+    x = other_healthy(2, d, d);
+    e = other_healthy(3, d, x);
+    ensure_healthy(x);
+    // X right below D right below E, several times
+    for (int s = 0; s < 256; s++) begin
+      slots[s] = (s % 4 == 0) ? x : (s % 4 == 1) ? d : e;
+      want[s] = e;
+    end
+    write_chain(chain, slots);
+    for (int i = 0; i < 6; i++) begin
+      bound.push_back(find_key(-1, -1, -1, d, 1'b1));
+    end
+    learn(bound);
+    kept = chains_kept(d);
+    start_drain(d, "drain case 5");
+    wait_walk_end("");
+    configure_ok(OP_HEALTH_REMOVE, 16'(x), '0, read_data);
+    wait_walk_end("");
+    expect_chain(chain, want, "drain case 5, removal after a drain");
+    audit_ring_without(d, kept, "drain case 5, drained instance after a removal of another");
+    foreach (bound[i]) begin
+      expect_packet(send_flow(bound[i], 1'b1), STATUS_HIT, d, "drain case 5, flow on drained instance");
+    end
+    configure_ok(OP_HEALTH_ADD, 16'(x), '0, read_data);
+  endtask
+
+  // CASE 6: a pending-insert entry on D at the drain. The learn waits on a
+  // bank read every cycle; the flow's later packets leave PENDING (or HIT
+  // once written) on D.
+  task automatic drain_pending();
+    bit [10:0]  d;
+    bit [107:0] flow;
+    int         first;
+    int         later[$];
+    drain_budget(30000);
+    drain_quiet();
+    d = slot_instance(model.ring[7][77]);
+    ensure_healthy(d);
+    flow = find_key(-1, -1, -1, d, 1'b1);
+    first = send_flow(flow, 1'b1);
+    void'(send(config_descriptor(OP_HEALTH_DRAIN, 16'(d), '0), 1'b1));
+    for (int i = 0; i < 10; i++) begin
+      later.push_back(send_flow(flow, 1'b1));
+    end
+    expect_packet(first, STATUS_LEARNED, d, "drain case 6, first packet ahead of the drain");
+    expect_packet(later[0], STATUS_PENDING, d, "drain case 6, packet behind the drain matching the pending-insert entry");
+    foreach (later[i]) begin
+      wait_for(later[i]);
+      if (!(result_status[later[i]] inside {STATUS_PENDING, STATUS_HIT}) || result_instance[later[i]] != d) begin
+        fail($sformatf("drain case 6: packet %0d behind the drain left %s on %0d, expected PENDING or HIT on %0d",
+                       i, status_name(result_status[later[i]]), result_instance[later[i]], d));
+      end
+    end
+    wait_walk_end("");
+    expect_packet(send_flow(flow, 1'b1), STATUS_HIT, d, "drain case 6, flow after the walk");
+    drain();
+  endtask
+
+  // CASE 9: D at the lowest healthy slot of a chain, and D above slot 200
+  // of the next chain, below which nothing is healthy. The first pass, the
+  // carry and the test for an empty chain all skip D.
+  task automatic drain_lowest_slot();
+    bit [10:0] d;
+    bit [10:0] e;
+    bit [10:0] f;
+    bit [10:0] a_slots[256];
+    bit [10:0] b_slots[256];
+    bit [10:0] a_want[256];
+    bit [10:0] b_want[256];
+    drain_budget(30000);
+    drain_quiet();
+    d = slot_instance(model.ring[8][3]);
+    ensure_healthy(d);
+    e = other_healthy(10, d, d);
+    f = other_healthy(11, d, e);
+    ensure_healthy(e);
+    ensure_healthy(f);
+    // Chain 12: D in slot 0, 128 and 255, otherwise F and E alternating
+    for (int s = 0; s < 256; s++) begin
+      a_slots[s] = (s % 2 == 1) ? f : e;
+    end
+    a_slots[0] = d;
+    a_slots[128] = d;
+    a_slots[255] = d;
+    a_want = a_slots;
+    a_want[0] = a_slots[1];
+    a_want[128] = a_slots[129];
+    a_want[255] = a_slots[1];
+    // Chain 13: nothing healthy up to slot 200, D in 201 and 240 to 255, E between
+    for (int s = 0; s < 256; s++) begin
+      b_slots[s] = s <= 200 ? NO_INSTANCE : (s == 201 || s >= 240) ? d : e;
+      b_want[s] = s <= 200 ? NO_INSTANCE : e;
+    end
+    write_chain(12, a_slots);
+    write_chain(13, b_slots);
+    start_drain(d, "drain case 9");
+    wait_walk_end("");
+    expect_chain(12, a_want, "drain case 9, D at the lowest healthy slot");
+    expect_chain(13, b_want, "drain case 9, D above slot 200 with nothing healthy below");
+  endtask
+
+  // CASE 10: a chain holding only D and X, X unhealthy at the drain, so the
+  // drain keeps the chain. X re-added and removed: its slots take D.
+  task automatic drain_keep_then_remove();
+    int        chain = 14;
+    bit [10:0] d;
+    bit [10:0] x;
+    bit [10:0] slots[256];
+    bit [10:0] want[256];
+    bit [63:0] read_data;
+    drain_budget(40000);
+    drain_quiet();
+    d = slot_instance(model.ring[9][100]);
+    x = other_healthy(10, d, d);
+    ensure_healthy(d);
+    ensure_unhealthy(x);
+    for (int s = 0; s < 256; s++) begin
+      slots[s] = s < 192 ? d : x;
+      want[s] = d;
+    end
+    write_chain(chain, slots);
+    start_drain(d, "drain case 10");
+    wait_walk_end("");
+    expect_chain(chain, slots, "drain case 10, chain of D and unhealthy X after the drain");
+    configure_ok(OP_HEALTH_ADD, 16'(x), '0, read_data);
+    configure_ok(OP_HEALTH_REMOVE, 16'(x), '0, read_data);
+    wait_walk_end("");
+    expect_chain(chain, want, "drain case 10, removal of X in a chain kept for drained D");
+    configure_ok(OP_HEALTH_ADD, 16'(x), '0, read_data);
+  endtask
+
+  // CASES 8 AND 12: the descriptor right behind a STATUS_READ that shows no
+  // walk reads the walk's last ring write. Chain 15 word 0 names W in all
+  // four slots, so it is the walk's last written word. Once word 63 of
+  // chain 15 has been rewritten, STATUS_READs go back to back with a new
+  // flow on word 0 right behind each, so that the lookups hold the last
+  // write off that SRAM. Case 8 drains W, case 12 removes it.
+  task automatic status_race(bit removal, string what);
+    bit [10:0]  w;
+    bit [10:0]  carry;
+    bit [10:0]  slots[256];
+    bit [107:0] keys[$];
+    bit [63:0]  read_data;
+    bit [3:0]   result;
+    int         s_ids[$];
+    int         n_ids[$];
+    int         next = 0;
+    int         scanned = 0;
+    int         first_clear = -1;
+    int         extra = 0;
+    int         on_w = 0;
+    longint     start;
+    drain_budget(40000);
+    drain_quiet();
+    w = slot_instance(model.ring[11][5]);
+    carry = other_healthy(12, w, w);
+    ensure_healthy(w);
+    ensure_healthy(carry);
+    for (int s = 0; s < 256; s++) begin
+      slots[s] = (s < 4 || s >= 252) ? w : (s == 4) ? carry : other_healthy(s % 16, w, w);
+    end
+    write_chain(15, slots);
+    for (int i = 0; i < 600; i++) begin
+      keys.push_back(flow_on_slots(15, 0, 3));
+    end
+    if (removal) begin
+      configure_ok(OP_HEALTH_REMOVE, 16'(w), '0, read_data);
+    end else begin
+      configure_ok(OP_HEALTH_DRAIN, 16'(w), '0, read_data);
+    end
+
+    // Chain 15 is the last chain walked; word 63 is its first rewrite
+    start = cycle;
+    do begin
+      tick(12);
+      configure(OP_RING_READ, {6'b0, 4'd15, 6'd63}, '0, result, read_data);
+    end while (slot_instance(read_data[15:0]) == w && cycle - start < WALK_MAX_CYCLES);
+
+    while (next < keys.size()) begin
+      while (send_queue.size() < 6 && next < keys.size() && (first_clear < 0 || extra < 4)) begin
+        s_ids.push_back(send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1));
+        n_ids.push_back(send_flow(keys[next++], 1'b1));
+        if (first_clear >= 0) begin
+          extra++;
+        end
+      end
+      tick();
+      while (first_clear < 0 && scanned < s_ids.size() && delivered_at.exists(s_ids[scanned])) begin
+        if (response[s_ids[scanned]][32] == 1'b0) begin
+          first_clear = scanned;
+        end else begin
+          scanned++;
+        end
+      end
+      if (first_clear >= 0 && extra >= 4) begin
+        break;
+      end
+    end
+    drain();
+    if (first_clear < 0) begin
+      fail($sformatf("%s: no STATUS_READ of %0d showed the walk ended", what, s_ids.size()));
+      return;
+    end
+    for (int i = 0; i < first_clear; i++) begin
+      if (result_instance[n_ids[i]] == w || result_status[n_ids[i]] == STATUS_NO_HEALTHY) begin
+        on_w++;
+      end
+    end
+    if (removal) begin
+      $display("FIGURE removal_race_pairs %0d", first_clear);
+    end else begin
+      $display("FIGURE drain_race_pairs %0d", first_clear);
+    end
+    if (on_w == 0) begin
+      fail($sformatf("%s: no new flow read the old ring word during the %0d pairs before the walk ended",
+                     what, first_clear));
+    end
+    if (accepted_at[n_ids[first_clear]] != accepted_at[s_ids[first_clear]] + 1) begin
+      $display("NOTE %s: new flow taken %0d cycles behind the first STATUS_READ that showed no walk", what,
+               accepted_at[n_ids[first_clear]] - accepted_at[s_ids[first_clear]]);
+    end
+    for (int i = first_clear; i < n_ids.size(); i++) begin
+      if (result_instance[n_ids[i]] != carry ||
+          !(result_status[n_ids[i]] inside {STATUS_LEARNED, STATUS_RING_ONLY})) begin
+        fail($sformatf("%s: new flow accepted at %0d, right behind a STATUS_READ at %0d that showed no walk, left %s on %0d; expected %0d from the final ring",
+                       what, accepted_at[n_ids[i]], accepted_at[s_ids[i]], status_name(result_status[n_ids[i]]),
+                       result_instance[n_ids[i]], carry));
+        break;
+      end
+    end
+    if (removal) begin
+      configure_ok(OP_HEALTH_ADD, 16'(w), '0, read_data);
+    end
+  endtask
+
+  // CASE 7: a core reset during a drain walk ends the walk. The first
+  // access after the clear is a drain, which must be taken (OK).
+  task automatic drain_reset();
+    bit [10:0] d;
+    bit [63:0] read_data;
+    bit [3:0]  result;
+    int        first_id;
+    drain_budget(40000);
+    drain_quiet();
+    d = slot_instance(model.ring[0][10]);
+    ensure_healthy(d);
+    start_drain(d, "drain case 7");
+    tick(100);
+    // Nine descriptors fill the output credits and a tenth is offered, so
+    // it waits through the reset and is taken in the first cycle after the
+    // clear, with the drain right behind it
+    out_ready_percent = 0;
+    for (int i = 0; i <= OUTPUT_CREDITS; i++) begin
+      void'(send(config_descriptor(OP_NOP, '0, '0)));
+    end
+    while (send_queue.size() > 0 || expected.size() < OUTPUT_CREDITS) begin
+      tick();
+    end
+    tick(4);
+    core_reset(0.37, 0.81, config_descriptor(OP_HEALTH_DRAIN, 16'(d), '0), 1'b0, first_id);
+    out_ready_percent = 100;
+    wait_for(first_id);
+    if (!access_at_clear_end) begin
+      fail("drain case 7: no descriptor taken in the first cycle after the clear");
+    end
+    if (!response.exists(first_id) || response[first_id][7:4] != RESULT_OK) begin
+      fail($sformatf("drain case 7: HEALTH_DRAIN right after the clear answered %0d, expected OK",
+                     response.exists(first_id) ? response[first_id][7:4] : 4'hF));
+    end
+    configure(OP_STATUS_READ, '0, '0, result, read_data);
+    if (read_data[0] !== 1'b1 || read_data[26:16] != d) begin
+      fail($sformatf("drain case 7: STATUS_READ after the drain behind the reset gave %h", read_data));
+    end
+    expect_counter(COUNTER_WALKS, 0, "drain case 7, walks after a core reset during a walk");
+    wait_walk_end("");
+    expect_counter(COUNTER_WALKS, 1, "drain case 7, the drain walk after the reset");
+    expect_health(d, 1'b1, "drain case 7");
+    audit_ring();
+  endtask
+
+  // CASE 11: a drain while one flow at line rate reads one ring SRAM every
+  // cycle. Descriptors accepted per 1,000 cycles during the walk.
+  task automatic drain_linerate(bit [107:0] flow, bit removal = 1'b0);
+    bit [10:0] d;
+    int        drain_id;
+    int        polls[$];
+    longint    poll_cycle[$];
+    longint    poll_accepts[$];
+    longint    drain_accept;
+    longint    end_accept = -1;
+    longint    lowest = 1000;
+    longint    lowest_bubbles = 0;
+    int        windows = 0;
+    bit        running = 1'b1;
+    drain_budget(60000);
+    drain_quiet();
+    d = slot_instance(model.ring[0][3]);
+    if (d == model.instance_of(flow) || d == NO_INSTANCE) begin
+      d = slot_instance(model.ring[0][4]);
+    end
+    ensure_healthy(d);
+    pool.delete();
+    pool.push_back(flow);
+    traffic_on = 1'b1;
+    tick(100);
+    ready_low_at.delete();
+    drain_id = send(config_descriptor(removal ? OP_HEALTH_REMOVE : OP_HEALTH_DRAIN, 16'(d), '0), 1'b1);
+    wait_for(drain_id);
+    if (!response.exists(drain_id) || response[drain_id][7:4] != RESULT_OK) begin
+      fail($sformatf("drain case 11: HEALTH_DRAIN %0d answered %0d, expected OK", d,
+                     response.exists(drain_id) ? response[drain_id][7:4] : 4'hF));
+      traffic_on = 1'b0;
+      return;
+    end
+    drain_accept = accepted_at[drain_id];
+    // A STATUS_READ every 250 cycles; a window is four of them
+    while (running && cycle - drain_accept < WALK_MAX_CYCLES + 2000) begin
+      int id = send(config_descriptor(OP_STATUS_READ, '0, '0), 1'b1);
+      polls.push_back(id);
+      poll_cycle.push_back(cycle);
+      poll_accepts.push_back(accepts_total);
+      tick(250);
+      if (delivered_at.exists(id)) begin
+        running = response[id][32];
+        if (!running) begin
+          end_accept = accepted_at[id];
+        end
+      end
+    end
+    traffic_on = 1'b0;
+    drain();
+    if (running) begin
+      fail("drain case 11: walk still running");
+      return;
+    end
+    for (int i = 0; i + 4 < polls.size(); i++) begin
+      if (response[polls[i + 4]][32] !== 1'b1) begin
+        break;
+      end
+      windows++;
+      begin
+        longint rate = (poll_accepts[i + 4] - poll_accepts[i]) * 1000 / (poll_cycle[i + 4] - poll_cycle[i]);
+        if (rate < lowest) begin
+          lowest = rate;
+        end
+      end
+    end
+    // Bubbles during the walk
+    begin
+      int     close = 0;
+      longint previous = -1000;
+      longint bubbles = 0;
+      foreach (ready_low_at[i]) begin
+        if (ready_low_at[i] <= drain_accept || ready_low_at[i] > end_accept) begin
+          continue;
+        end
+        bubbles++;
+        if (ready_low_at[i] - previous < 17) begin
+          close++;
+          if (close <= 3) begin
+            $display("NOTE drain case 11: bubbles at cycles %0d and %0d, %0d apart", previous, ready_low_at[i],
+                     ready_low_at[i] - previous);
+          end
+        end
+        previous = ready_low_at[i];
+      end
+      $display("NOTE drain case 11: %0d bubbles in %0d walk cycles, %0d of them under 17 cycles after the last",
+               bubbles, end_accept - drain_accept, close);
+      begin
+        int runs[int];
+        int run = 0;
+        string text = "";
+        previous = -1000;
+        foreach (ready_low_at[i]) begin
+          if (ready_low_at[i] <= drain_accept || ready_low_at[i] > end_accept) begin
+            continue;
+          end
+          if (ready_low_at[i] == previous + 1) begin
+            run++;
+          end else begin
+            if (run > 0) begin
+              runs[run] = runs.exists(run) ? runs[run] + 1 : 1;
+            end
+            run = 1;
+          end
+          previous = ready_low_at[i];
+        end
+        if (run > 0) begin
+          runs[run] = runs.exists(run) ? runs[run] + 1 : 1;
+        end
+        foreach (runs[length]) begin
+          text = {text, $sformatf(" %0d x %0d cycles;", runs[length], length)};
+        end
+        $display("NOTE drain case 11: runs of in_ready low during the walk:%s", text);
+      end
+    end
+    if (removal) begin
+      $display("FIGURE removal_walk_per_kcycle %0d", lowest);
+      $display("FIGURE removal_walk_cycles %0d", end_accept - drain_accept);
+      traffic_on = 1'b0;
+      return;
+    end
+    $display("FIGURE drain_walk_per_kcycle %0d", lowest);
+    $display("FIGURE drain_walk_cycles %0d", end_accept - drain_accept);
+    if (windows == 0) begin
+      fail("drain case 11: no full window of 1000 cycles during the walk");
+    end
+    if (lowest >= 1000) begin
+      fail("drain case 11: the walk against a line-rate flow on one ring SRAM made no bubble");
+    end
+    if (lowest * 100 < 885 * 96 || lowest * 100 > 885 * 104) begin
+      fail($sformatf("drain case 11: %0d descriptors in 1000 cycles during the walk, expected 885 within 4%%", lowest));
+    end
+    if (end_accept - drain_accept > WALK_MAX_CYCLES) begin
+      fail($sformatf("drain case 11: walk took %0d cycles", end_accept - drain_accept));
+    end
+    expect_health(d, 1'b1, "drain case 11");
+  endtask
+
+  // The drain cases of each run, or one alone
+  task automatic drain_cases(string run);
+    case (run)
+      "removal": begin
+        drain_mid_traffic();
+        drain_then_remove();
+        drain_then_remove_other();
+        drain_pending();
+        drain_lowest_slot();
+        drain_keep_then_remove();
+      end
+      "config": begin
+        drain_results();
+        drain_only_healthy();
+        status_race(1'b0, "drain case 8");
+        status_race(1'b1, "drain case 12");
+      end
+      "resets": begin
+        drain_reset();
+      end
+      default: ;
+    endcase
+  endtask
+
+  task automatic test_drain_case(int number);
+    watchdog_limit = 20000;
+    if (number == 1 || (number >= 4 && number <= 6) || number == 9 || number == 10) begin
+      ring_modulus = 48;
+      ring_base = 1;
+    end
+    if (number == 11 || number == 13) begin
+      bit [107:0] flow;
+      start(16'h0001);
+      flow = find_key(0, -1, 0, -1, 1'b1);
+      learn_one(flow);
+      drain_linerate(flow, number == 13);
+      return;
+    end
+    start(number == 7 ? 16'h0003 : 16'hFFFF);
+    case (number)
+      1:  drain_mid_traffic();
+      2:  drain_results();
+      3:  drain_only_healthy();
+      4:  drain_then_remove();
+      5:  drain_then_remove_other();
+      6:  drain_pending();
+      7:  drain_reset();
+      8:  status_race(1'b0, "drain case 8");
+      9:  drain_lowest_slot();
+      10: drain_keep_then_remove();
+      12: status_race(1'b1, "drain case 12");
+      default: fail($sformatf("unknown drain case %0d", number));
+    endcase
   endtask
 
   // RUN SELECTION
@@ -3284,6 +4303,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    void'($value$plusargs("drain_case=%d", drain_case));
+    if (drain_case != 0) begin
+      test_name = $sformatf("drain_case_%0d", drain_case);
+    end
     case (test_name)
       "workload":     test_workload();
       "new10":        test_new10();
@@ -3302,8 +4325,18 @@
       "rawprobe":     test_rawprobe();
       "entries":      test_entries();
       "srams":        test_srams();
-      default:        fail($sformatf("unknown test %s", test_name));
+      default: begin
+        if (drain_case != 0) begin
+          test_drain_case(drain_case);
+        end else begin
+          fail($sformatf("unknown test %s", test_name));
+        end
+      end
     endcase
+    // The drain cases of ECO 1 come after each run's own checks
+    if (drain_case == 0) begin
+      drain_cases(test_name);
+    end
     drain();
     if (expected.size() != 0) begin
       fail("descriptors outstanding at the end");
diff -Nru base/model/slb_model.sv work/model/slb_model.sv
--- a/model/slb_model.sv
+++ b/model/slb_model.sv
@@ -25,6 +25,7 @@
   localparam bit [3:0] OP_COUNTER_READ    = 4'hC;
   localparam bit [3:0] OP_FLUSH           = 4'hD;
   localparam bit [3:0] OP_STATUS_READ     = 4'hE;
+  localparam bit [3:0] OP_HEALTH_DRAIN    = 4'hF;
 
   localparam bit [3:0] RESULT_OK    = 4'h0;
   localparam bit [3:0] RESULT_BUSY  = 4'h1;
@@ -251,6 +252,7 @@
     // WALK
     bit          walk_active;
     bit [10:0]   walk_instance;
+    bit          walk_drain;               // the running walk is a drain's
     longint      walk_start;
     longint      walk_min_cycles;
     longint      walk_cycles;              // last walk, up to the read that saw it end
@@ -306,6 +308,7 @@
       last_ring_write = -1000000;
       walk_active = 1'b0;
       walk_instance = NO_INSTANCE;
+      walk_drain = 1'b0;
       walk_start = 0;
       walk_min_cycles = 0;
       walk_cycles = 0;
@@ -713,17 +716,25 @@
 
     // RING WALK
 
-    function void start_walk(bit [10:0] removed, longint cycle);
+    // A slot counts as healthy for the walk when its instance is healthy and
+    // is not the walked one, in the first pass, in the carry and in the test
+    // for a chain with none. For a removal the walked one is already unhealthy.
+    function bit walk_eligible(bit [10:0] named, bit [10:0] walked);
+      return healthy(named) && named != walked;
+    endfunction
+
+    function void start_walk(bit [10:0] removed, longint cycle, bit drain);
       int chains = 0;
       walk_active = 1'b1;
       walk_instance = removed;
+      walk_drain = drain;
       walk_start = cycle;
       walks_started++;
       for (int c = 0; c < 16; c++) begin
         int first = -1;
         bit [10:0] carry;
         for (int s = 0; s < 256 && first < 0; s++) begin
-          if (healthy(slot_instance(ring[c][s]))) begin
+          if (walk_eligible(slot_instance(ring[c][s]), removed)) begin
             first = s;
           end
         end
@@ -738,7 +749,7 @@
             ring_older[c][s] = ring[c][s];
             ring_older_until[c][s] = 64'h7FFF_FFFF_FFFF_FFFF;
             ring[c][s] = slot_encode(carry);
-          end else if (healthy(named)) begin
+          end else if (walk_eligible(named, removed)) begin
             carry = named;
           end
         end
@@ -1080,7 +1091,7 @@
 
       // Results that may come back
       case (op)
-        OP_HEALTH_ADD, OP_HEALTH_REMOVE: begin
+        OP_HEALTH_ADD, OP_HEALTH_REMOVE, OP_HEALTH_DRAIN: begin
           if (address[10:0] >= num_instances) begin
             allow_ok = 1'b0;
             allow_error = 1'b1;
@@ -1153,7 +1164,7 @@
       // The walk's length is free within its bounds. A write taken while it
       // might run shows that it had ended.
       if (result == RESULT_OK && walk_active &&
-          op inside {OP_HEALTH_ADD, OP_HEALTH_REMOVE, OP_RING_WRITE, OP_RING_WRITE_RAW} &&
+          op inside {OP_HEALTH_ADD, OP_HEALTH_REMOVE, OP_HEALTH_DRAIN, OP_RING_WRITE, OP_RING_WRITE_RAW} &&
           address[10:0] < num_instances) begin
         end_walk(decide_cycle);
       end
@@ -1168,7 +1179,14 @@
         OP_HEALTH_REMOVE: begin
           if (result == RESULT_OK && healthy(address[10:0])) begin
             health[address[10:0]] = 1'b0;
-            start_walk(address[10:0], decide_cycle);
+            start_walk(address[10:0], decide_cycle, 1'b0);
+          end
+        end
+        // A drain keeps the health bit and walks the ring as a removal does.
+        // A drain of an unhealthy instance is OK and starts no walk.
+        OP_HEALTH_DRAIN: begin
+          if (result == RESULT_OK && healthy(address[10:0])) begin
+            start_walk(address[10:0], decide_cycle, 1'b1);
           end
         end
         OP_HEALTH_READ: begin
